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

![routed top, route 12 after its fourth repair round (flow of commit 8a18bf7)](runs/images/top_routed_12_round4.png)

Both levels have signed off, but not yet from one clean rebuild of both, so
release 1.0 is not made. The partition: route 5, repaired on its extracted
routed database, gave SIGNOFF PASS in its full sign-off run
(`runs/partition-eco-5.rst`, scripts of commit db7a95a) at the outline fixed
at RTL freeze (224.10 x 160.38 um). Rebuilt by `make` from a clean clone at
fixed thread counts (`runs/rebuild-1.rst`), it came out the same (DEF,
netlist and views identical, SPEF and GDS identical but for their dates),
and in the rebuild its sign-off run with the release bars
(`make signoff-partition SIGNOFF_ARGS=--release`, commit 770bdf0) gave
SIGNOFF PASS (29 passed, setup +2.8 ps, hold +9.1 ps).

The top: route 12 after four repair rounds on its extracted routed databases
(`runs/top-eco-12.rst`, `runs/top-eco-12-rounds.rst`,
`runs/top-eco-12-round4.rst`, flow of commit 8a18bf7) gave SIGNOFF PASS in its
full sign-off run (`signoff run --record` at commit e1dfb21, 29 checks
passed), and the project's own checks passed on it, flat timing across the
hierarchy included. Route 12 was made by a chain of flow versions. The
rebuild made the top again with the current flow: route 14, placed without
the placer's routability pass (commit bb1fd47), which had split the grouping
controller over two plain channels in route 13, routed with 0 violations
and repaired in four rounds. Its sign-off run with the release bars (commit
770bdf0) passed 28 checks and failed two: hold in shift mode at FF, -1.8 ps
on one path (`scan_in[119]` into `u_partition_4`), which the repair rounds
had read at +0.1 ps and left, and the record check, since the new layout's
cell area (5,333.9 um2) lies 2.4% under route 12's recorded figure. Setup
was +19.7 ps at SS, IR 1.253% (VDD) and 0.866% (VSS), DRC and LVS clean.
The repair rounds now skip only with 5 ps of setup and hold in hand, and a
fifth round checks the fourth one's repairs (commit 26077ea); route 14's
rounds have not yet been run through with them. The project's own checks
passed on route 14 and the rebuilt partition, flat timing included. So the
top is not yet signed off from a clean rebuild.

RTL freeze was declared at commit 63c916c. Since then the RTL has changed only
in assertion code, so that each module's checks wait for its reset (commit
ec87075, for the top's gate-level runs); the synthesized cells are the same.

## Targets and measured results

Partition figures come from the full sign-off run of partition route 5
after its repair stage (`runs/partition-eco-5.rst`, scripts of commit
db7a95a, SIGNOFF PASS). Top figures come from the full sign-off run of top
route 12 after its fourth repair round (`runs/top-eco-12-round4.rst`, flow of
commit 8a18bf7, run at commit e1dfb21, SIGNOFF PASS), timed on the signed-off
partition's views as written at commit 8a18bf7, unless the row names top route 10
(`runs/top-route-10.rst`, flow of commit d24da73). Timing is extracted, with
propagated clocks, 5% OCV and the specification's uncertainties. The
project's own checks were run on the same databases. Bench figures are from
the same sign-off runs.

| Target | Goal | Measured | Source |
|---|---|---|---|
| core clock, partition | 943 ps, SS and FF | setup +2.8 ps (SS), hold +9.1 ps, both modes | partition route 5 repaired, signoff `slack` |
| core clock, top | 943 ps | setup +10.3 ps (SS), hold +15.0 ps (FF), both modes | top route 12 round 4, signoff `slack` |
| flat timing across the hierarchy | no negative slack between registers and macros | setup +2.8 ps (SS, inside a partition; +17.0 ps on the link into the partitions), hold +8.5 ps (FF), both modes | `make check-flat-timing`, top route 12 round 4 and partition route 5 repaired |
| through-bus and fabric clocks, top | 1,000 ps, 2,500 ps | met at every corner | top route 12 round 4, signoff `slack` |
| through-bus stage groups | within 30 ps of their mean | 14.5 ps (mean 309.6 ps) | top route 12 round 4, `final.log` of the final stage |
| tile time | at most 3,200 cycles | 2,503 | partition bench, `+test=workload` |
| bin-update latency | at most 4 cycles | 4 | partition bench, `+test=latency` |
| search rate | at least 640 pixels per 1,000 cycles | 795 | top bench, `+test=workload` |
| partition utilization | 54% (52% to 56%) | 54.65% | `scripts/check_utilization.tcl`, partition route 5 repaired |
| plain top channels | at most 12 um | 9.4 to 9.5 um | `scripts/check_channels.tcl`, top route 10 |
| SLVT share | at most 35% of cells | partition 14.09%, top 20.85% | `scripts/check_vt.tcl`, partition route 5 repaired, top route 12 round 4 |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.291%, VSS 0.345%; top VDD 1.181%, VSS 0.803% with 170 mW a partition | signoff `ir`, partition route 5 repaired, top route 12 round 4; maps in `runs/images/*_ir_*.png` |
| slew | Liberty's limits | partition: no pin over (worst data 307.5 ps, worst clock pin 44.1 ps at TT); top: no pin over (nearest its limit `u_partition_3/scan_in[0]`, 108.8 ps at SS against the partition pins' 120 ps; worst clock pin 45.8 ps at TT) | signoff `electrical`, `clocks` |
| coverage | 90% lines and branches | met at both levels | signoff `coverage` |
| size | about 224,000 cells (requirement's estimate) | 639,455 placed (corrected plan 648,000), 232 macros | `scripts/check_counts.py` |
| withdrawn 128x64 macros | none read | none in the 314 files read | `scripts/check_kit.py` |

## Closed and open

Closed: the specification, interface specification and design review; the
reference model; the RTL; the benches, coverage and the mutant draws at both
levels, all run in CI; the partition through GDS and hand-off views, with
SIGNOFF PASS on route 5 after its repair stage; the top through routing, fill
and GDS, with SIGNOFF PASS on route 12 after its fourth repair round; the
project's own checks (utilization, SLVT share at both levels, channels,
counts, the reduced kit, scan shift through the 24 partition chains and the
top's 208 scan ports with the `scan_en` stability check, the four-state reset
simulation, and flat timing across the hierarchy in both modes at both
corners). The partition's Liberty views were written again at commit 8a18bf7:
their setup checks take every data port at 120 ps and each data pin carries a
120 ps slew limit (flat timing had read the link into the partitions 41 ps
later than the views did); their LEF, netlist and SPEF are the same. `make
handoff` wrote the hand-off views of both signed-off databases at commit
c58ee0b (25 files, every check of the target passed), and
`doc/integration.rst` takes its figures from them and from the two sign-off
runs.

Open:

- A clean rebuild and release 1.0. The signed-off top, route 12, was made by
  a chain of flow versions. Rebuild 1 (`runs/rebuild-1.rst`) rebuilt the
  partition exactly and signed it off with the release bars. Its top, route
  14, failed the release run on one shift-mode hold path (-1.8 ps at FF,
  `scan_in[119]` into `u_partition_4`) and on the record check (cell area
  2.4% under route 12's recorded figure). The repair rounds' 5 ps guard and
  fifth round (commit 26077ea) are not yet through a sign-off run. What
  remains: route 14's rounds with the guard, the final stage, a recorded
  passing sign-off run of the top (`--record`, which moves the recorded
  figures to the new layout), then `make signoff SIGNOFF_ARGS=--release`
  and `runs/release-1.0.rst`. Both misses stand in `signoff/pending` with
  their figures. `doc/integration.rst` still gives the figures of route 12
  and route 5 repaired.
- The tree stage's link balance (commit b4e2980) went through route 14: it
  moved 8 of 19 shared delay buffers out (setup into the partitions -97.2
  to +109.0 ps, out of them +339.7 to +154.7 ps, on estimated wires), and
  the release run read +19.7 ps of setup at SS with the worst path between
  top flops, from the link branch `g_branch[1]` into the collector.
- The mirroring step (`optimize_mirroring`) does not repeat exactly: in the
  rebuild two cells of the partition's placement and two hold buffers of its
  tree stage were mirrored the other way. The later detailed placements put
  them back, so the partition's routed database was the same; a stage that
  keeps such a difference would not repeat.
- The fourth repair round's record found the repair stage's hold view of the
  xb_clk port paths 38 ps above the sign-off run's at
  `u_through_bus/u_write_west/skid_data[0]` (79.9 against 42.0 ps at FF). On
  route 12's final database with its own extraction the stage's session
  reads the sign-off run's figure (29.6 ps); the cause of the earlier
  difference was not found.
- The partition's view still reads about 8 ps more setup slack than flat
  timing on the link into `u_partition_3` (+25.3 against +17.0 ps at
  `link_data[13]`); not analysed.
- The repair stages on the extracted routed databases (`make eco-partition`,
  and the top's five rounds up to `build/top/eco5.odb`) are part of the
  chain: each level's final database is made from the repaired one. Their
  incremental detailed routes still walk the whole die in the first
  iteration (23 minutes on 10 threads at 32.5 GB for the partition; 36 of the
  52 minutes on 12 threads of the top's fourth round). A top round with
  nothing to repair, and 5 ps of setup and hold in hand, skips its route.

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
| `make signoff` | both levels to GDS, the `signoff` command at both levels and the project's own checks (hours; `SIGNOFF_CORES=N` sets each sign-off run's cores, `SIGNOFF_ARGS=--release` judges the release bars) |
| `make signoff-partition`, `make signoff-top`, `make own-checks` | the three parts of `make signoff`; `signoff-top` reads a partition run newer than the partition's GDS and runs one only when there is none |
| `make place-top` | partition abstract, top synthesis, floorplan and placement |
| `make gds-top` | the top through scan stitching, clock tree, routing, fill and GDS |
| `make eco-top` | the first repair round on the top's extracted routed database; `make build/top/eco5.odb` runs all five rounds, each on the extraction of the one before |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases` |

`build/` holds every result and is not committed. A stage is redone when the
content of its inputs changes (a content stamp beside each result), and each
stage that makes a database runs at a fixed thread count (`THREADS.*` in the
`Makefile` and `flow/top/top.mk`) whatever `NUM_CORES` says, so that a rebuild
repeats it. The partition's detailed route and repair need about 32 GB, the
top's about 18 GB.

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
