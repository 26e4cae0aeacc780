# full sign-off
# Both levels are rebuilt to GDS, each is judged by the signoff command, and the project's own checks run
# after them. A failing check does not stop the others: the list of failures is printed at the end.
SIGNOFF_OUT := build/signoff
# cores of each signoff run (the command's own default when empty)
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
# further arguments of every signoff run: SIGNOFF_ARGS=--release judges the release bars, where nothing may
# be open
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-partition signoff-top own-checks check-utilization check-vt-partition check-vt-top \
  check-scan-partition check-scan-top check-xcheck check-flat-timing check-crossing

signoff: signoff-partition signoff-top
	@$(MAKE) --no-print-directory own-checks

# The own checks run one after another, and a failing one does not stop the others. report-top holds the
# through-bus stage groups to their balance on the sign-off extraction.
own-checks:
	@failed=""; \
	for check in check-kit check-utilization check-vt-partition check-vt-top check-channels check-counts \
	    check-scan-partition check-scan-top check-xcheck check-crossing check-flat-timing report-top; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: every check passed"

# The partition's run is always made by signoff-partition. The top's run reads the partition's verdict
# (its levels check), so signoff-top needs a partition run newer than the partition's GDS, and makes one
# only when there is none; in make signoff the partition's run comes first.
signoff-partition: $(PARTITION)/final.gds
	signoff run signoff/kwle_partition.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/kwle_partition

$(SIGNOFF_OUT)/kwle_partition/report.json: $(PARTITION)/final.gds
	signoff run signoff/kwle_partition.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/kwle_partition

signoff-top: $(TOP)/final.gds $(PARTITION_VIEWS)/kwle_partition.lef $(SIGNOFF_OUT)/kwle_partition/report.json
	signoff run signoff/kwle.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/kwle

# utilization and threshold flavours
check-utilization: $(PARTITION)/final.odb
	ODB=$< $(OPENROAD) -exit -no_init scripts/check_utilization.tcl

check-vt-partition: $(PARTITION)/final.odb
	ODB=$< $(OPENROAD) -exit -no_init scripts/check_vt.tcl

check-vt-top: $(TOP)/final.odb
	ODB=$< $(OPENROAD) -exit -no_init scripts/check_vt.tcl

# scan shift through every chain
SCAN_CHECK := build/scan

check-scan-partition: $(PARTITION)/final.odb
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/scan_shift.py --odb $< --chains $(PARTITION)/stitch_chains.txt \
	  --top kwle_partition --expect 24 --work $(SCAN_CHECK)/partition

check-scan-top: $(TOP)/final.odb
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/scan_shift.py --odb $< --chains $(TOP)/stitch_chains.txt \
	  --top kwle --expect 16 --block kwle_partition:24 --work $(SCAN_CHECK)/top

# four-state reset simulation at both levels
check-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work build/xcheck

# flat timing across the hierarchy
# Both levels come from their sign-off runs. ASAP7 has one extraction rule set, so the slow parasitics
# serve the fast corner too. Each mode and corner takes a session of its own, about 10 GB each.
STA ?= sta
FLAT := build/flat
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/kwle/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/kwle/parasitics/SS.spef
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/kwle_partition/layout/final.v
FLAT_PARTITION_SPEF ?= $(SIGNOFF_OUT)/kwle_partition/parasitics/SS.spef

check-flat-timing: scripts/flat_timing.tcl $(TOP_SDC)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    mkdir -p $(FLAT)/$$mode/$$corner; \
	    SIGNOFF_MODE=$$mode CORNER=$$corner KIT=$(KIT) OUTPUT=$(FLAT)/$$mode/$$corner \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	      PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	      $(STA) -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/$$mode/$$corner/flat.log; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  done; \
	done; \
	exit $$status

# drop maps of the sign-off IR runs, at each level's share of the limit as full scale
# The analysis runs at 0.7 V, the supply named in its own scripts.
.PHONY: ir-images
ir-images:
	for net in VDD VSS; do \
	  ground=$$([ $$net = VSS ] && echo --ground); \
	  $(PYTHON) scripts/ir_map.py --voltage $(SIGNOFF_OUT)/kwle_partition/ir/$$net.voltage.csv --supply 0.7 $$ground \
	    --bin 1.0 --scale 0.5 --zoom 3 --output runs/images/partition_ir_$$net.png || exit 1; \
	  $(PYTHON) scripts/ir_map.py --voltage $(SIGNOFF_OUT)/kwle/ir/$$net.voltage.csv --supply 0.7 $$ground \
	    --bin 4.0 --scale 2.0 --zoom 3 --output runs/images/top_ir_$$net.png || exit 1; \
	done
