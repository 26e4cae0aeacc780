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

![routed top](runs/images/top_routed.png)

The block is not signed off. Both levels are routed to GDS and each has had
one full sign-off run, with every failed item listed in `signoff/pending`.
The partition's run (route 2) gives SIGNOFF OPEN: 25 checks pass and only the
VSS drop (0.511%), three data slews and one clock-pin slew stay open. The
top's run (route 8, on the route 2 partition) gives SIGNOFF FAIL with the
misses listed below.

RTL freeze is declared at this commit: the RTL is frozen as it stands (last
changed in commit 0d0c52e). At the specification's 54% the frozen netlist of
partition route 2 (12,056 um2 of cells and taps, 6,905 um2 of macros) needs
a core of 221.94 x 158.22 um, which gives a partition outline of
224.10 x 160.38 um. Route 2 itself is still built in the 213.246 x 160.38 um
slot of the top's current floorplan, at 56.79% (the own check fails, listed
below), so the next pass rebuilds both levels at the frozen outline. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Partition figures come from the full sign-off run of partition route 2
(`runs/partition-route-2.rst`, flow of commit 24e1cf2, judged and recorded
with the pending list of commit 8659770). Top figures come from the full
sign-off run of top route 8 (`runs/top-route-8.rst`, the top's flow of
commit e1fccf8 through detailed routing and of commit 24e1cf2 for its final
stage). Timing is extracted, with propagated clocks, 5% OCV and the
specification's uncertainties. Bench figures are from commit 85b2b83.

| Target | Goal | Measured | Source |
|---|---|---|---|
| core clock, partition | 943 ps, SS and FF | setup +3.2 ps (SS), hold +10.6 ps, both modes | partition route 2, signoff `slack` |
| through-bus clock, top | 1,000 ps | setup -55.6 ps (68 endpoints, `xbw_rd_ready` into the west read slice) | top route 8, signoff `slack` |
| core and fabric clocks, top | 943 ps, 2,500 ps | met at every corner | top route 8, signoff `slack` |
| through-bus stage groups | within 30 ps of their mean | 5.6 ps at global route | top route 8, `groute_balance.rpt` |
| tile time | at most 3,200 cycles | 2,503 | partition bench, `+test=workload` |
| bin-update latency | at most 4 cycles | 4 | partition bench, `+test=latency` |
| search rate | at least 640 pixels per 1,000 cycles | 795 | top bench, `+test=workload` |
| partition utilization | 54% (52% to 56%) | 56.79% (fails) | `make check-utilization`, partition route 2 |
| plain top channels | at most 12 um | 9.4 to 9.5 um | `scripts/check_channels.tcl`, top placement 2 |
| SLVT share | at most 35% of cells | partition 15.41% (route 2) | `make check-vt-partition` |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.29%, VSS 0.511%; top VDD 0.68%, VSS 0.64% at the bump feed points | signoff `ir` |
| slew | Liberty's limits | partition 3 data pins at up to 339 ps (320), 1 clock pin at 85.1 ps at TT (60); top 189 pins at up to 445 ps | signoff `electrical`, `clocks` |
| coverage | 90% lines and branches | partition 100% and 99.8%, top 99.6% and 99.3% | signoff `coverage` |
| size, partition | about 26,000 cells | 80,143 after synthesis | partition route 2 |
| size, top | about 16,000 cells | 39,544 placed and routed | top route 8 |
| withdrawn 128x64 macros | none read | none in the 314 files read | `scripts/check_kit.py` |

## Closed and open

Closed: the specification, interface specification and design review; the
reference model; the RTL (frozen); the benches, coverage and the mutant draws
at both levels, all run in CI; the partition through scan stitching, clock
tree, routing (0 violations), fill, GDS and hand-off views, and in its full
sign-off run every check but the four open items; the top through scan
stitching, clock trees, routing, fill and GDS assembled with the partition's,
and in its full sign-off run DRC, IR drop at the bump feed points, power,
grid, clocks, corners, equivalence, coverage, mutants and the bench.

Open, with figures in `signoff/pending`:

- Partition: VSS drop 0.511% at a clock root buffer, three data slews and
  one clock-pin slew, and the utilization of 56.79% in the top's slot.
- Top: the gate-level runs on the synthesized netlist stop on the
  partition's link-to-S1 assertion (not yet diagnosed); 232 register next
  states unproved by the `rtl` check (the top synthesis lacks the partition's
  one-flop-per-word setting); 45 unread AHB inputs and 240 crossings not yet
  listed; two nets shorted to a partition's VDD pin on M6 (4 router
  violations left by route 8); `xbw_rd_ready` setup (-55.6 ps) and 189 slews
  in the through-bus slices; the `levels` check, since the partition's run
  judged its GDS only after the top's run had started; no recorded figures.
- Not run on the routed top: flat timing across the hierarchy and the top's
  scan shift simulation. The top power counts the partitions only by their
  Liberty views, so its IR figure is an estimate.
- The size against the plan's estimates (`scripts/check_counts.py` fails).
- The flow-only multicycle path on `scan_en` and the top's false paths on the
  scan ports in function mode have written reasons but no proof.

## Using the repository

The project needs the installed ASAP7 kit and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command,
which is the project's sign-off tool.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every change (the test command), about 30 minutes on 4 threads |
| `make kit` | the reduced kit under `build/kit`, without the 128x64 macros |
| `make place-partition` | partition synthesis, floorplan and placement |
| `make gds-partition` | the partition through scan stitching, clock tree, routing, fill and GDS |
| `make views-partition` | the partition's hand-off views |
| `make signoff` | both levels to GDS, the `signoff` command at both levels and the project's own checks (hours) |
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
| `flow/` | synthesis configuration and the Tcl stages from floorplan to GDS and views |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run records, the runs table and layout pictures |
