.PHONY: abstract-partition synth-top floorplan-top place-top early-top image-top check-channels check-counts

# partition abstract
# The views come from the placed, unrouted partition, so its clock is ideal and its wires are estimates.
PARTITION_PLACED ?= $(PARTITION)/place.odb
PARTITION_ABSTRACT ?= $(PARTITION)/abstract
ABSTRACT_CORNERS := SS TT FF

abstract-partition: $(PARTITION_ABSTRACT)/kwle_partition.lef

$(PARTITION_ABSTRACT)/kwle_partition.lef: $(PARTITION_PLACED) flow/top/abstract.tcl flow/common/lefs.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION_ABSTRACT)
	for corner in $(ABSTRACT_CORNERS); do \
	  KIT=$(KIT) INPUT=$< OUTPUT=$(PARTITION_ABSTRACT) CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/top/abstract.tcl \
	    > $(PARTITION_ABSTRACT)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# top synthesis
# The partition is a black box read through its abstract, with the partition's libraries and cell restrictions.
TOP := build/top
TOP_ORFS := $(TOP)/orfs
TOP_NETLIST := $(TOP_ORFS)/results/asap7/kwle/base/1_2_yosys.v
TOP_SDC := constraints/kwle.sdc
ORFS_TOP := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  PARTITION_ABSTRACT=$(abspath $(PARTITION_ABSTRACT))

synth-top: $(TOP_NETLIST)

TOP_RTL := $(shell $(PYTHON) -c "import json; print(*json.load(open('designs/kwle.json'))['files'])")

$(TOP_NETLIST): $(TOP_RTL) designs/kwle.json flow/top/config.mk $(TOP_SDC) $(KIT)/config.mk \
  $(PARTITION_ABSTRACT)/kwle_partition.lef
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) synth
	KIT=$(KIT) NETLIST=$@ PARTITION_ABSTRACT=$(PARTITION_ABSTRACT) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/top/cell_count.tcl | tee $(TOP)/cell_count.txt

# top floorplan to placement
TOP_STAGE_ENV := KIT=$(KIT) DONT_USE="$(DONT_USE)" NETLIST=$(TOP_NETLIST) REPORTS=$(TOP)/reports \
  PARTITION_ABSTRACT=$(PARTITION_ABSTRACT)
OPENROAD_TOP_STAGE = $(TOP_STAGE_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(word 2,$^) \
  2>&1 | tee $(TOP)/logs/$(basename $(notdir $@)).log; test $${PIPESTATUS[0]} -eq 0

floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

$(TOP)/floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl flow/common/lefs.tcl
	mkdir -p $(TOP)/logs
	$(OPENROAD_TOP_STAGE)

$(TOP)/macros.odb: $(TOP)/floorplan.odb flow/top/macros.tcl
	$(OPENROAD_TOP_STAGE)

$(TOP)/pins.odb: $(TOP)/macros.odb flow/top/pins.tcl
	$(OPENROAD_TOP_STAGE)

$(TOP)/taps.odb: $(TOP)/pins.odb flow/partition/taps.tcl
	$(OPENROAD_TOP_STAGE)

$(TOP)/pdn.odb: $(TOP)/taps.odb flow/top/pdn.tcl
	$(OPENROAD_TOP_STAGE)

$(TOP)/scan.odb: $(TOP)/pdn.odb flow/partition/scan.tcl
	$(OPENROAD_TOP_STAGE)

$(TOP)/place.odb: $(TOP)/scan.odb flow/top/place.tcl flow/common/libraries.tcl $(TOP_SDC)
	$(OPENROAD_TOP_STAGE)

# checks on the placed top
check-channels: $(TOP)/place.odb
	KIT=$(KIT) INPUT=$< $(OPENROAD) -exit -no_init scripts/check_channels.tcl

check-counts: $(PARTITION)/place.odb $(TOP)/place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_counts.py --partition $(PARTITION)/place.odb --top $(TOP)/place.odb

# early signoff and picture
# CI places only the partition, so its early run of the top reads the synthesized netlist.
TOP_EARLY_INPUT := $(TOP_NETLIST)

early-top: $(TOP)/place.odb
	signoff run signoff/kwle.toml --early $<

image-top: $(TOP)/placed.png

$(TOP)/placed.png: $(TOP)/place.odb flow/top/image.tcl
	INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/top/image.tcl
