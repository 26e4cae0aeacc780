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

![routed top, route 12 after its third repair round (flow of commit b84cfdc)](runs/images/top_routed_12_round3.png)

The block is not signed off. The partition is: route 5, repaired on its
extracted routed database, gave SIGNOFF PASS in its full sign-off run
(`runs/partition-eco-5.rst`, scripts of commit db7a95a) at the outline fixed
at RTL freeze (224.10 x 160.38 um).

The top is not. Route 12 after three repair rounds on its extracted routed
databases (`runs/top-eco-12.rst`, `runs/top-eco-12-rounds.rst`, flow of
commit b84cfdc) misses setup by 14.3 ps on 9 of 11,074 endpoints, on a path
from the distributor to the grouping controller along the north channel. In
its full sign-off run (commit 202a0cc, `signoff run --record`) that is the
only miss: SIGNOFF OPEN, with every other check passed, among them routing,
DRC, LVS, IR (1.181% VDD, 0.805% VSS at 1,372.7 mW), clocks, electrical and
the 24 gate-level runs. The routing shorts, the clock-pin slews and the shift-mode hold of the first
round are gone. Every open item is listed below and in `signoff/pending`.

RTL freeze was declared at commit 63c916c. Since then the RTL has changed only
in assertion code, so that each module's checks wait for its reset (commit
ec87075, for the top's gate-level runs); the synthesized cells are the same.

## Targets and measured results

Partition figures come from the full sign-off run of partition route 5
after its repair stage (`runs/partition-eco-5.rst`, scripts of commit
db7a95a, SIGNOFF PASS). Top figures come from the full sign-off run of top
route 12 after its third repair round (`runs/top-eco-12-rounds.rst`, flow of
commit b84cfdc, run at commit 202a0cc, SIGNOFF OPEN on setup), timed on the
signed-off partition's views, unless the row names top route 10
(`runs/top-route-10.rst`, flow of commit d24da73). Timing is extracted, with
propagated clocks, 5% OCV and the specification's uncertainties. The
project's own checks were run on the same databases. Bench figures are from
the same sign-off runs.

| Target | Goal | Measured | Source |
|---|---|---|---|
| core clock, partition | 943 ps, SS and FF | setup +2.8 ps (SS), hold +9.1 ps, both modes | partition route 5 repaired, signoff `slack` |
| core clock, top | 943 ps | setup -14.3 ps (9 of 11,074 endpoints, distributor to grouping controller), hold +14.6 ps at FF, both modes | top route 12 round 3, signoff `slack` |
| through-bus and fabric clocks, top | 1,000 ps, 2,500 ps | met at every corner | top route 12 round 3, signoff `slack` |
| through-bus stage groups | within 30 ps of their mean | 14.5 ps (mean 309.6 ps) | top route 12 round 3, `final.log` of the final stage |
| tile time | at most 3,200 cycles | 2,503 | partition bench, `+test=workload` |
| bin-update latency | at most 4 cycles | 4 | partition bench, `+test=latency` |
| search rate | at least 640 pixels per 1,000 cycles | 795 | top bench, `+test=workload` |
| partition utilization | 54% (52% to 56%) | 54.65% | `scripts/check_utilization.tcl`, partition route 5 repaired |
| plain top channels | at most 12 um | 9.4 to 9.5 um | `scripts/check_channels.tcl`, top route 10 |
| SLVT share | at most 35% of cells | partition 14.09%, top 20.71% | `scripts/check_vt.tcl`, partition route 5 repaired, top route 12 round 3 |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.291%, VSS 0.345%; top VDD 1.181%, VSS 0.805% with 170 mW a partition | signoff `ir`, partition route 5 repaired, top route 12 round 3; maps in `runs/images/*_ir_*.png` |
| slew | Liberty's limits | partition: no pin over (worst data 307.5 ps, worst clock pin 44.1 ps at TT); top: no pin over (worst data 264.2 ps at SS, worst clock pin 45.7 ps at TT) | signoff `electrical`, `clocks` |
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
gate-level runs; and the top through routing, fill and GDS, where the full
sign-off run of route 12 after its third repair round passed every check but
setup (routing, DRC, LVS, IR, clocks, electrical, gate-level runs, RTL and
equivalence proofs, structure, crossings, constraints, exceptions, grid,
power and placement). The partition's views were written again at commit
b84cfdc with obstructions over the outline's height; only their LEF changed.

Open, with figures in `signoff/pending`:

- Top setup: after the third repair round (`runs/top-eco-12-rounds.rst`),
  -14.3 ps on 9 endpoints, from the distributor's `working_count` through
  long wires along the north channel to the grouping controller's
  `best_cost` register. Each round repairs to its own estimate of the nets it
  changes, and each estimate read 13 to 17 ps lighter than the extraction
  even with the resistance raised to M2's; the path's length comes from the
  placement of the two modules, which the repair rounds do not move. The
  top's global-route stage still reads its SDC before any parasitics, which
  misplaces the port delays' reference (`runs/top-eco-12.rst`); it was not
  run again this time.
- Flat timing across the hierarchy (`make check-flat-timing`): run on the third round's
  extraction and partition route 5 repaired, both netlists and SPEFs in
  `sta`, it judges the paths between registers and macros and only reports
  the port paths, whose reference differs in a flat session (the SDC's
  `at_mean_arrival` there averages over the partitions' flops too, 637.3 ps
  at SS against the top's 807.7 ps). Hold passes in both modes at both
  corners (+8.6 ps SS, +5.7 ps FF); setup passes in shift mode and at FF and
  fails at SS by 25.0 ps on the link data from the top's link branch 1 into
  partitions 3 and 7 (`pin_data` registers behind three of the partition's
  hold buffers), paths that the top's timing on the partition's Liberty view
  did not show among its misses. Why the view and the flat netlist differ
  there was not analysed. Paths in `build/flat/`, excerpt in
  `runs/excerpts/flat_round3_worst_path.txt`.
- A clean rebuild of the top has not been run with the current flow: the
  abstracts' full-height obstructions (commit b84cfdc) change the top's
  floorplan abstract, so `make` would place and route the top again, and
  its route would never have used the gap that the second round cleared.
- The repair stages on the extracted routed databases (`make eco-partition`,
  and the top's three rounds up to `build/top/eco3.odb`) are part of the
  chain: each level's final database is made from the repaired one. Their
  incremental detailed routes still walk the whole die in the first
  iterations (23 minutes on 10 threads at 32.5 GB for the partition, 71
  minutes on 12 threads for the top's second round).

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
| `make eco-top` | the first repair round on the top's extracted routed database; `make build/top/eco3.odb` runs all three rounds, each on the extraction of the one before |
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
