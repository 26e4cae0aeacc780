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

ci-side-by-side: ci-flow ci-function-partition ci-model

# ECO 1: the top bench on the patched copy of the RTL and bench (eco.mk), beside the others. Its runs
# take about a minute; coverage and mutants on the copy stay with the ECO's own runs.
.PHONY: ci-eco1-bench
ci-side-by-side: ci-eco1-bench

ci-eco1-bench: eco1-source
	signoff run signoff/kwle_eco1.toml --only design,bench --out $(CI)/eco1-bench

# Under a parallel make, ORFS synthesis runs two Yosys jobs that write one memory report, so each
# synthesis is made by a serial make.
ci-flow:
	$(MAKE) --no-print-directory -j1 synth-partition
	$(MAKE) --no-print-directory ci-flow-partition ci-early-partition ci-early-top ci-kit

ci-model:
	$(PYTHON) model/test_model.py

ci-function-partition:
	signoff run signoff/kwle_partition.toml --only lock,design,bench,coverage,mutants --out $(CI)/partition-function

ci-function-top:
	signoff run signoff/kwle.toml --only lock,design,bench,coverage,mutants --out $(CI)/top-function

ci-kit: check-kit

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
