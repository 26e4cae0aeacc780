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

![placed top](runs/images/top_placed.png)

The block is not signed off. This revision is the trial netlist: full-size RTL
that matches the reference model at both levels, with both levels placed.
Routing, clock trees, scan stitching and the full sign-off run are open.

## Targets and measured results

Figures come from the runs on commit 3b51a13 (flow and RTL; the RTL has not
changed since a488899) and the bench and mutant runs on commit ae39bb2. Every
timing figure is at placement, at SS with ideal clocks, 5% OCV and the
specification's uncertainties; none is a sign-off figure.

| Target | Goal | Measured | Source |
|---|---|---|---|
| core clock, partition | 943 ps | worst slack +1.3 ps, TNS 0 | partition placement 5 |
| core clock, top | 943 ps | worst slack +10.6 ps | top placement 2 |
| through-bus clock | 1,000 ps | worst slack +41.0 ps | top placement 2 |
| fabric clock | 2,500 ps | worst slack +1,093 ps | top placement 2 |
| tile time | at most 3,200 cycles | 2,503 | partition bench, `+test=workload` |
| bin-update latency | at most 4 cycles | 4 | partition bench, `+test=latency` |
| search rate | at least 640 pixels per 1,000 cycles | 795 | top bench, `+test=workload` |
| partition utilization | 54% (52% to 56%) | 53.5% | `scripts/check_floorplan.tcl`, placement 5 |
| plain top channels | at most 12 um | 9.4 to 9.5 um | `scripts/check_channels.tcl`, top placement 2 |
| SLVT share | at most 35% of cells | partition 16.2%, top 23.8% after placement (35.2% after top synthesis) | placement logs |
| size, partition | about 26,000 cells | 76,113 placed (80,150 after synthesis) | partition placement 5 |
| size, top | about 16,000 cells | 32,108 placed | top placement 2 |
| size, block | about 224,000 cells, 232 macros | about 641,000 cells, 232 macros | both placements |
| static IR drop | 2.5% (0.5% + 2.0%) | not run | |
| withdrawn 128x64 macros | none read | none in the 314 files read | `scripts/check_kit.py` |

## Closed and open

Closed in this revision: the specification, interface specification and design
review table; the reference model with its checks; the full RTL at both
levels; the benches, which match the model and pass `signoff run --only
lock,design,bench` at both levels; the partition mutant draw (27 of 31, 16 of
21 in control logic); the reduced kit and its check; constraints for both
levels and modes; both levels placed with the worst setup slack positive;
`signoff run --early` at both levels (SIGNOFF PARTIAL); the top mutant draw
(26 of 30, 16 of 20 in control logic).

Open:

- The size. The first synthesis gave about 2.9 times the plan's estimate
  (`runs/partition-first-synthesis.rst`). `BANKS` stays 14, since 10 banks
  would still leave a partition near 64,000 cells and would cut the search
  rate to 0.43 pixel a cycle. `scripts/check_counts.py` fails against the
  plan's estimates. The synthesized partition is within the size check's
  bound (72,068 logic cells against 78,000).
- Scan chains. 12,504 flops in 24 partition chains give 521 a chain, and the
  pairs joined at the top would hold 1,042, over the 1,000-flop limit.
- Clock trees, hold, routing, GDS, IR drop, equivalence and the full sign-off
  run at both levels.
- The top's IR check has no power figure for the partitions in its locked
  limits (design review R19).
- A multicycle path on `scan_en` used by the flow only, in
  `constraints/kwle_partition.sdc`, has no proof yet.

## Using the repository

The project needs the installed ASAP7 kit and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 and the `signoff` command,
which is the project's sign-off tool.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every change (the test command), about 28 minutes on 4 threads |
| `make kit` | the reduced kit under `build/kit`, without the 128x64 macros |
| `make place-partition` | partition synthesis, floorplan and placement |
| `make place-top` | partition abstract, top synthesis, floorplan and placement |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases` |

`build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/sim/` holds the simulation models of the kit's macros and clock gate |
| `tb/` | the partition and top testbenches; `tb/unit/` holds unit benches |
| `model/` | the bit-exact reference model and its checks |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | synthesis configuration and the Tcl stages from floorplan to placement |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run records, the runs table and layout pictures |
