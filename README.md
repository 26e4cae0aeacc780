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

![routed top, route 15 (rebuild 2), final stage on its second repair round](runs/images/top_routed_rebuild2.png)

Both levels are laid out again since release 1.0 (rebuild 2,
`runs/rebuild-2.rst`) and signed off with the release bars:

- partition: `signoff run signoff/kwle_partition.toml --release` at commit
  2a18e85 (`make signoff-partition`), SIGNOFF PASS, 29 checks passed;
  setup +7.7 ps at SS (a write into a register file of bank 5, against
  the memory's derated 55 ps setup), hold +8.0 ps at FF;
- top: `make SIGNOFF_ARGS=--release signoff-top` at commit 13b445b,
  SIGNOFF PASS, 30 checks passed; setup +1.6 ps at SS (the through-bus
  input `xbw_wr_valid` into the west write slice), hold +14.9 ps at FF.

Both levels' figures were recorded into `runs/signoff.csv` by `--only
... --record` runs on the same databases (the command refuses `--record`
with `--release`). Release 1.0 (`runs/release-1.0.rst`, rebuild 1, commit
18242f9) is superseded by this layout; its hand-off views have not been
written again from rebuild 2 (`make handoff` has not run on it).

What changed since release 1.0:

- STATUS reads exactly 0x00000001 while the core is in reset, where one
  read as a core reset began could show bit 0 with the old counts or a
  stale commit-pending bit (commit be1bd51);
- an asynchronous assertion of `fab_rst_n` reaches the configuration's
  holding copy, and CONTROL and TILES, only through one register each, so
  the holding copy loads whole or not at all; the top SDC times only the
  release of `fab_rst_n` as synchronous, and the power-up minimum of
  `fab_rst_n` is 5 `fab_clk` cycles (commit be1bd51);
- the memories' setup and hold checks take the specification's 10% derate
  at the partition and in flat timing, as their delays already did
  (commit bbf0f30). Release 1.0's partition was closed with 50 ps of setup
  at the memories; with 55 ps its worst path reads -2.2 ps.

The top bench checks the first of these in its reset runs, and the control
crossing's unit bench (`make check-crossing`) the second. Both fail on
release 1.0's RTL and pass now.

The partition's tree stage now levels the flop groups' clock latencies
after the tree (each bank's clock gate, the register tree's root and the
early register files get delay buffers), and its global-route stage
repairs hold on placement estimates inside an incremental route (commits
1aa218f and 2a18e85). The top's final stage reads its second repair
round, since the third stopped in its setup repair (commit 13b445b).

ECO 1, which makes `STATUS.dropped` hold at 255 (`runs/eco-1.rst`), was
made on release 1.0's top and is not signed off. Its patch, flow and
configuration (`eco/`, `eco.mk`, `flow/eco/`, `signoff/kwle_eco1.toml`)
stay in the tree outside the build and CI, and run at commit 76e0384 on
release 1.0's databases. The release 1.1 record (`runs/release-1.1.rst`)
keeps its findings on release 1.0.

RTL freeze was declared at commit 63c916c. The RTL changed afterwards in
assertion code (commit ec87075) and in the two reset mends above.

## Targets and measured results

Every figure comes from rebuild 2 (`runs/rebuild-2.rst`): the release
sign-off runs of the partition (commit 2a18e85) and of the top (commit
13b445b), both SIGNOFF PASS, and the project's own checks on the same
databases, unless the row names another run. Timing is extracted, with
propagated clocks, 5% OCV and the specification's uncertainties; the
memories' delays and checks are derated by 10%. Bench figures are from
the same sign-off runs. The memories have a typical view only, so every
figure that rests on it is an estimate and is marked "(estimate)".

| Target | Goal | Measured | Source |
|---|---|---|---|
| core clock, partition | 943 ps, SS and FF | setup +7.7 ps (SS, a register-file write against the derated 55 ps setup), hold +8.0 ps (FF), both modes (estimate) | partition sign-off, `slack` |
| core clock, top | 943 ps | setup +1.6 ps (SS, through-bus input `xbw_wr_valid` into the west write slice; between top registers +28.0 ps); hold +14.9 ps (FF), both modes; shift-mode scan inputs +21.7 ps at SS | top sign-off, `slack` |
| flat timing across the hierarchy | no negative slack between registers, macros and ports | every mode and corner passes: between registers setup +7.7 ps (SS), hold +2.7 ps (FF, inside a partition; the partition alone reads +8.0 ps); port paths setup +1.6 ps (SS), hold +0.1 ps (FF, shift mode, `scan_in[99]` into `u_partition_4`) (estimate) | `make check-flat-timing` on both sign-off runs' netlists and extractions |
| through-bus and fabric clocks, top | 1,000 ps, 2,500 ps | met at every corner | top sign-off, `slack` |
| through-bus stage groups | within 30 ps of their mean | 24.6 ps at SS, 19.1 ps at FF | `make report-top` on the sign-off extraction |
| tile time | at most 3,200 cycles | 2,503 | partition bench, `+test=workload` |
| bin-update latency | at most 4 cycles | 4 | partition bench, `+test=latency` |
| search rate | at least 640 pixels per 1,000 cycles | 795 | top bench, `+test=workload` |
| partition utilization | 54% (52% to 56%) | 54.32% | `scripts/check_utilization.tcl` |
| plain top channels | at most 12 um | 9.2 to 9.6 um | `scripts/check_channels.tcl`, placed top |
| SLVT share | at most 35% of cells | partition 14.37%, top 20.17% | `scripts/check_vt.tcl` |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.291%, VSS 0.312%; top VDD 1.238%, VSS 1.076% (estimates: the memories' power comes from their typical view) | signoff `ir` |
| slew | Liberty's limits | partition: no pin over (worst data 290.4 ps at FF against 320 ps, worst clock pin 48.3 ps at TT against 60 ps); top: no pin over (nearest its limit `u_partition_6/scan_in[22]`, 95.6 ps at SS against the partition pins' 120 ps; worst clock pin 37.8 ps at TT) | signoff `electrical`, `clocks` |
| coverage | 90% lines and branches | met at both levels | signoff `coverage` |
| size | about 224,000 cells (requirement's estimate) | 639,538 placed (corrected plan 648,000), 232 macros | `scripts/check_counts.py`, placed databases |
| withdrawn 128x64 macros | none read | none in the 318 files that both levels' flows, sign-off configurations, netlists (the sign-off runs' included) and views read (190 of them in the reduced kit), `make check-kit` after the top's sign-off; CI's form (`make ci-kit`) reads 304 | `scripts/check_kit.py` |

## Closed and open

Closed: the specification, interface specification and design review; the
reference model; the RTL with the two reset mends; the benches, coverage
and the mutant draws at both levels, and the control crossing's unit bench,
all run in CI; rebuild 2 (both levels through GDS, repair on their
extracted routed databases, signed off with the release bars, and the
project's own checks listed in the targets table); release 1.0 and the
shift-mode models of its hand-off. `doc/integration.rst` takes its figures
from the release 1.0 run and its hand-off views.

Open:

- The hand-off views (`make handoff`) and the pin tables have not been
  written again from rebuild 2; `doc/integration.rst` still quotes
  release 1.0.
- Flat timing passes with little hold margin at FF: +0.1 ps at the scan
  input `scan_in[99]` into `u_partition_4` in shift mode (the top's sign-off
  reads its scan inputs at +14.9 ps or more), and +2.7 ps inside a
  partition, which the partition's own sign-off reads at +8.0 ps. The
  partition view gives each scan input one hold arc without the 5% derate
  of the delays inside the partition.
- The top's third repair round stops in its setup repair with RSZ-0074:
  the buffering move finds that the incremental global route of a net
  rerouted by the second round reaches one of its 10 pins. The final stage
  reads the second round, which met setup (+1.6 ps) and hold on its own
  extraction; the cause in the router's state is not analysed, and a
  layout that needs a third round would stop there.
- ECO 1 is not signed off and is outside the build (`runs/eco-1.rst`).
- The mirroring step (`optimize_mirroring`) does not repeat exactly: in
  rebuild 1 two cells of the partition's placement and two hold buffers of
  its tree stage were mirrored the other way. The later detailed placements
  put them back, so the partition's routed database was the same; a stage
  that keeps such a difference would not repeat.
- The repair stage's timing and the sign-off run's differ by a few ps on
  the port paths, since the port delays refer to a clock pin picked when
  the SDC is read: on route 14 the fifth round read +11.9 ps of hold at
  `scan_in[119]`, the sign-off run +10.5 ps. The rounds keep a 5 ps guard
  for it.
- The partition's view read about 8 ps more setup slack than flat timing
  on the link into `u_partition_3` on route 12 (+25.3 against +17.0 ps at
  `link_data[13]`); not analysed.
- In shift mode the timer gives the register-file macros' clock pins no
  rising edge, so the shift models' latest `core_clk` tree paths end at the
  flops; not analysed.
- The incremental detailed routes of the repair stages still walk the
  whole die in their first two passes (30 to 32 minutes each on 12 threads
  for the top in rebuild 2, whose two rounds took 78 and 66 minutes). A
  top round with nothing to repair, and 5 ps of setup and hold in hand,
  skips its route.
- The top's `core_clk` flops sit at a mean latency of 722.7 ps at SS
  (rebuild 1: about 600 ps), since the partition's insertion delay rose to
  488 ps with the levelled tree; the longer common path adds OCV to every
  top path. Not changed.
- The top's sign-off at commit 13b445b ran the bench before its probe run
  began with the poll case (commit 84c9167, `runs/mutants.rst`), which
  catches a collector that waits on partition 0 after a reset; the top's
  sign-off has not run again since. CI runs the new bench with its coverage
  and mutant draw.
- The top bench's twelve runs take 45 to 60 s together (45 s in `signoff
  run signoff/kwle.toml --only design,bench` at commit 84c9167, 54 to 60 s
  on a loaded machine in rebuild 2's sign-off runs), over the 40 s that the
  sign-off tool asks for.
- The top bench holds no bound on how soon the collector serves a waiting
  partition (the specification says about 64 cycles): the probe run's poll
  case shows that every partition is reached after a reset without
  partition 0 sending, but a fault that only slows the polling passes every
  run.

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
| `make signoff` | both levels to GDS, the `signoff` command on each and the project's own checks (hours; `SIGNOFF_CORES=N` sets each sign-off run's cores, `SIGNOFF_ARGS=--release` judges the release bars) |
| `make signoff-partition`, `make signoff-top`, `make own-checks` | the parts of `make signoff`; `signoff-top` reads a partition run newer than the partition's GDS and runs one only when there is none |
| `make check-crossing` | the control crossing's unit bench, with `fab_rst_n` asserted between two `fab_clk` edges |
| `make report-top` | timing and clock balance of the final top on its sign-off extraction, with the through-bus stage groups held to 30 ps |
| `make place-top` | partition abstract, top synthesis, floorplan and placement |
| `make gds-top` | the top through scan stitching, clock tree, routing, fill and GDS |
| `make eco-top` | the first repair round on the top's extracted routed database; the final stage reads the second round (`TOP_LAST_ROUND` in `flow/top/top.mk`), and `make build/top/eco5.odb` runs all five rounds, each on the extraction of the one before |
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
| `eco/` | ECO 1's patch on the RTL and the top bench and the script that writes the patched copy; its flow is in `flow/eco/` and `eco.mk`, outside the build, and runs at commit 76e0384 |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run records, the runs table and layout pictures |
