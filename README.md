# Kairouan-WLE

Kairouan-WLE is the tile transform-search and entropy-coding block of the WebP
lossless encoder in a server image-transcode accelerator. Eight hardened search
partitions each run the 14 WebP lossless predictors and 56 cross-color
candidates on a 16x16 ARGB tile, with 14 histogram banks of two 64x64
register-file macros each. The top holds the NoC and AHB-Lite ports, the tile
distributor, the result collector, the grouping controller that clusters an
image's tiles into 48 prefix-code groups, and the through-bus of the JPEG
decode cluster. It is implemented on ASAP7 at 943 ps (1.06 GHz, SS, 0.63 V,
100 C) on a reduced kit without the withdrawn 128x64 macros.

![routed top, route 12 after its repair stage (commit 3eec2cf)](runs/images/top_routed_12_repaired.png)

The block is not signed off. The partition is: route 5, repaired on its
extracted routed database, gave SIGNOFF PASS in its full sign-off run
(`runs/partition-eco-5.rst`, scripts of commit db7a95a) at the outline fixed
at RTL freeze (224.10 x 160.38 um).

The top is not. Route 12, repaired on its extracted routed database
(`runs/top-eco-12.rst`, commit 3eec2cf), routes to 0 violations with no data
slew over the limit and no hold miss in function mode. In the sign-off
command's timing, electrical and clock groups it misses setup by 69.1 ps on
315 endpoints, hold in shift mode by 5.0 ps on 3 scan inputs, and the 60 ps
clock-pin slew at TT on 38 pins of one center-channel tree buffer. Its full
sign-off run failed routing too: 159 shorts and spacing misses between top
nets and the north-row partitions at their pin edge, which the flow's router
did not report. DRC, LVS, IR (1.18% VDD, 0.79% VSS) and the gate-level runs
passed. Every open item is
listed below and in `signoff/pending`.

RTL freeze was declared at commit 63c916c. Since then the RTL has changed only
in assertion code, so that each module's checks wait for its reset (commit
ec87075, for the top's gate-level runs); the synthesized cells are the same.

## Targets and measured results

Partition figures come from the full sign-off run of partition route 5
after its repair stage (`runs/partition-eco-5.rst`, scripts of commit
db7a95a, SIGNOFF PASS). Top figures come from the full sign-off run of top route 10
(`runs/top-route-10.rst`, flow of commit d24da73, bench of commit ec3642e).
Timing is extracted, with propagated clocks, 5% OCV and the specification's
uncertainties. The project's own checks were run on the same databases. Bench
figures are from the same sign-off runs. Figures of top route 12 after its
repair stage (`runs/top-eco-12.rst`, commit 3eec2cf, timed on the signed-off
partition's views), where they stand beside, come from the sign-off command's
timing, electrical and clock groups alone (`--only timing,electrical,clocks`).

| Target | Goal | Measured | Source |
|---|---|---|---|
| core clock, partition | 943 ps, SS and FF | setup +2.8 ps (SS), hold +9.1 ps, both modes | partition route 5 repaired, signoff `slack` |
| core clock, top | 943 ps | setup -103.5 ps (189 endpoints, link branch 0 to the collector's FIFO); hold -8.3 ps at FF (6 scan paths). Route 12 repaired: setup -69.1 ps (315 endpoints), hold +14.0 ps at FF in function mode, -5.0 ps in shift mode (3 scan inputs) | top route 10, signoff `slack`; top route 12 repaired (commit 3eec2cf), `--only timing,electrical,clocks` |
| through-bus and fabric clocks, top | 1,000 ps, 2,500 ps | met at every corner | top route 10, signoff `slack` |
| through-bus stage groups | within 30 ps of their mean | 5.4 ps at global route | top route 10, `groute.log` |
| tile time | at most 3,200 cycles | 2,503 | partition bench, `+test=workload` |
| bin-update latency | at most 4 cycles | 4 | partition bench, `+test=latency` |
| search rate | at least 640 pixels per 1,000 cycles | 795 | top bench, `+test=workload` |
| partition utilization | 54% (52% to 56%) | 54.65% | `scripts/check_utilization.tcl`, partition route 5 repaired |
| plain top channels | at most 12 um | 9.4 to 9.5 um | `scripts/check_channels.tcl`, top route 10 |
| SLVT share | at most 35% of cells | partition 14.09%, top 20.91% | `scripts/check_vt.tcl`, partition route 5 repaired, top route 10 |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.291%, VSS 0.345%; top VDD 1.18%, VSS 0.79% with 170 mW a partition | signoff `ir`, partition route 5 repaired, top route 12 repaired (full run, commit 3eec2cf); maps in `runs/images/*_ir_*.png` |
| slew | Liberty's limits | partition: no pin over (worst data 307.5 ps, worst clock pin 44.1 ps at TT); top: 67 data pins up to 481 ps, 21 clock pins up to 114 ps (TT); route 12 repaired: no data pin over (worst 278 ps), 38 clock pins up to 72.2 ps | signoff `electrical`, `clocks` |
| coverage | 90% lines and branches | met at both levels | signoff `coverage` |
| size | about 224,000 cells (requirement's estimate) | 639,455 placed (corrected plan 648,000), 232 macros | `scripts/check_counts.py` |
| withdrawn 128x64 macros | none read | none in the 314 files read | `scripts/check_kit.py` |

## Closed and open

Closed: the specification, interface specification and design review; the
reference model; the RTL; the benches, coverage and the mutant draws at both
levels, all run in CI; the partition through GDS and hand-off views, with
SIGNOFF PASS on route 5 after its repair stage; the project's own checks
(utilization, SLVT share at both levels, channels, counts, the reduced kit,
scan shift through the 24 partition chains and the top's 208 with the
`scan_en` stability check, and the four-state reset simulation); the top's
gate-level runs (24 of 24 on route 12 repaired); the top through routing (0 violations), fill and GDS, and
in route 10's sign-off run the RTL and equivalence proofs, structure,
crossings, constraints, exceptions, LVS, grid, power and placement.

Open, with figures in `signoff/pending`:

- Top: on route 12 after its repair stage (`runs/top-eco-12.rst`), setup
  -69.1 ps on 315 endpoints, on paths from the grouping controller across
  the center channel to the distributor through long-wire buffers that the
  repair estimated from their Steiner trees; hold -5.0 ps at FF in shift mode
  on 3 scan inputs into the west read slice, which the repair does not time
  since it reads function mode only; and 38 clock pins over 60 ps at TT under
  one center-channel buffer that is already the kit's strongest, whose 24
  loads need another leaf buffer. The top's global-route stage still reads
  its SDC before any parasitics, which misplaces the port delays' reference
  (`runs/top-eco-12.rst`).
- Top routing: 159 shorts and spacing misses on M1 to M6 at the north-row
  partitions' pin edge (y 367.3 to 367.4 um) in the sign-off routing check of
  route 12 repaired; not analysed.
- Flat timing across the hierarchy (`make check-flat-timing`, run on route 12
  repaired and partition route 5 repaired) fails setup by the same -69.1 ps
  and hold at the NoC input ports (-86.2 ps at SS, -25.3 ps at FF, -82.2 ps
  in shift mode at SS). The hold misses come from the
  script, not the design: in the flat session the SDC's port delays count
  from the mean clock arrival over every `core_clk` register, the partitions'
  99,896 flops included, which is 637.3 ps at SS, while the top's own timing
  counts from its 518 port registers at 807.7 ps. The script must take the
  top's reference, or judge only paths between registers, before its port
  paths mean anything.
- The repair stages on the extracted routed databases (`make eco-partition`,
  `make eco-top`) are part of the chain: each level's final database is made
  from the repaired one. Their incremental detailed routes still walk the
  whole die in the first iterations (23 minutes on 10 threads at 32.5 GB for
  the partition).

## Using the repository

The project needs the installed ASAP7 kit and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command,
which is the project's sign-off tool.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every change (the test command), about 19 minutes on 4 threads |
| `make kit` | the reduced kit under `build/kit`, without the 128x64 macros |
| `make place-partition` | partition synthesis, floorplan and placement |
| `make gds-partition` | the partition through scan stitching, clock tree, routing, fill and GDS |
| `make eco-partition` | the repair on the partition's extracted routed database |
| `make views-partition` | the partition's hand-off views |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make pin-tables` | the pin tables of both levels in `doc/` |
| `make signoff` | both levels to GDS, the `signoff` command at both levels and the project's own checks (hours) |
| `make place-top` | partition abstract, top synthesis, floorplan and placement |
| `make gds-top` | the top through scan stitching, clock tree, routing, fill and GDS |
| `make eco-top` | the repair on the top's extracted routed database |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases` |

`build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/sim/` holds the simulation models of the kit's macros and clock gate |
| `tb/` | the partition and top testbenches; `tb/unit/` holds unit benches |
| `model/` | the bit-exact reference model and its checks |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | synthesis configuration and the Tcl stages from floorplan to GDS and views |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run records, the runs table and layout pictures |
