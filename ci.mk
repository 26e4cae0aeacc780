# checks of every landing
# Each signoff run gets its own folder, since a run empties the folder that it writes.
CI := build/ci

.PHONY: ci ci-side-by-side ci-flow ci-model ci-function-partition ci-function-top ci-kit ci-flow-partition \
  ci-early-partition ci-early-top ci-early-top-netlist

# The top's function run comes last and alone, because its mutant proofs hold two Yosys sessions of
# 7 to 8 GB each.
ci:
	$(MAKE) --no-print-directory ci-side-by-side
	$(MAKE) --no-print-directory ci-function-top
	@echo "ci: every check passed"

ci-side-by-side: ci-flow ci-function-partition ci-model check-crossing

# Under a parallel make, ORFS synthesis runs two Yosys jobs that write one memory report, so each
# synthesis is made by a serial make.
ci-flow:
	$(MAKE) --no-print-directory -j1 synth-partition
	$(MAKE) --no-print-directory ci-flow-partition ci-early-partition ci-early-top ci-kit

ci-model:
	$(PYTHON) model/test_model.py

# control crossing and register file with fab_rst_n falling between two fab_clk edges
# The bench mixes the flops of two copies by force and release, which Icarus handles. CROSSING_RTL names
# another copy of the crossing to run the bench on.
CROSSING_CHECK ?= build/crossing
CROSSING_RTL ?= rtl/kwle_control_crossing.sv

.PHONY: check-crossing
check-crossing:
	@mkdir -p $(CROSSING_CHECK)
	iverilog -g2012 -s kwle_control_crossing_tb -o $(CROSSING_CHECK)/bench.vvp rtl/kwle_pkg.sv \
	  rtl/kwle_synchronizer.sv rtl/kwle_register_file.sv $(CROSSING_RTL) tb/unit/kwle_control_crossing_tb.sv
	timeout 600 vvp -n $(CROSSING_CHECK)/bench.vvp | tee $(CROSSING_CHECK)/bench.log
	test "$$(tail -n 1 $(CROSSING_CHECK)/bench.log)" = "BENCH PASS"

ci-function-partition:
	signoff run signoff/kwle_partition.toml --only lock,design,bench,coverage,mutants --out $(CI)/partition-function

ci-function-top:
	signoff run signoff/kwle.toml --only lock,design,bench,coverage,mutants --out $(CI)/top-function

# kit check on what CI builds, each signoff configuration as its early run reads it
# The top's netlist and the abstract are made by the make that ci-early-top starts with CI's folders, so
# the check waits for that target rather than naming the files.
ci-kit: $(KIT)/config.mk $(PARTITION_NETLIST) ci-early-top
	$(PYTHON) scripts/check_kit.py --platform $(KIT) --flow flow/partition/config.mk \
	  --flow flow/top/config.mk -D PARTITION_ABSTRACT=$(abspath $(CI)/abstract) \
	  --signoff signoff/kwle_partition.toml --early $(CI_PLACED) \
	  --signoff signoff/kwle.toml -D abstract=$(CI)/abstract --early $(patsubst $(TOP)/%,$(CI)/top/%,$(TOP_NETLIST)) \
	  --netlist $(PARTITION_NETLIST)

# partition through global placement
# Timing-driven global placement took about 15 minutes on four threads and routability-driven alone
# under two, and none of the checks below reads slack, so CI places without the timing-driven passes.
# The place stage itself stays with make signoff. The thread count is fixed so that every landing
# places alike.
CI_PLACED := $(PARTITION)/ci_place.odb
CI_THREADS := 4

$(eval $(call content_stamp,$(CI_PLACED),$(PARTITION)/scan.odb flow/partition/ci_place.tcl $(COMMON_TCL) $(PARTITION_SDC)))
$(CI_PLACED): $(CI_PLACED).inputs
	@mkdir -p $(PARTITION)/logs
	$(STAGE_ENV) INPUT=$(PARTITION)/scan.odb OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(CI_THREADS) \
	  flow/partition/ci_place.tcl 2>&1 | tee $(PARTITION)/logs/ci_place.log; test $${PIPESTATUS[0]} -eq 0

# held to the floorplan and scan targets, its constraints, macros and supplies
ci-flow-partition: $(CI_PLACED)
	ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	ODB=$< SDC=$(PARTITION_SDC) KIT=$(KIT) \
	  $(OPENROAD) -exit -no_init -threads $(CI_THREADS) scripts/check_constraints.tcl

ci-early-partition: $(CI_PLACED)
	signoff run signoff/kwle_partition.toml --early $< --out $(CI)/partition-early

# top early run
# The top is not placed in CI, so it reads the synthesized netlist with the abstract of the partition
# placed above. Both are built in CI's own folder, apart from the flow's top.
CI_TOP := TOP=$(CI)/top PARTITION_PLACED=$(CI_PLACED) PARTITION_ABSTRACT=$(CI)/abstract

ci-early-top: $(CI_PLACED)
	$(MAKE) --no-print-directory -j1 $(CI_TOP) ci-early-top-netlist

ci-early-top-netlist: $(TOP_EARLY_INPUT)
	signoff run signoff/kwle.toml --early $< -D abstract=$(PARTITION_ABSTRACT) --out $(CI)/top-early
