SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 4

.PHONY: kit check-kit synth-partition floorplan-partition place-partition image-partition check-partition early-partition

# reduced kit
# The 128x64 shapes are withdrawn from the SRAM release, so every later stage reads this copy of the platform.
KIT := build/kit
WITHDRAWN := fakeregfile_128x64 fakeram7_128x64

kit: $(KIT)/config.mk

$(KIT)/config.mk: $(FLOW_HOME)/platforms/asap7/config.mk
	rm -rf $(KIT)
	mkdir -p $(dir $(KIT))
	cp -r $(FLOW_HOME)/platforms/asap7 $(KIT).tmp
	chmod -R u+w $(KIT).tmp
	for macro in $(WITHDRAWN); do \
	  find $(KIT).tmp -name "$$macro.*" -delete; \
	  grep -rl --null "$$macro" $(KIT).tmp | xargs -0 -r sed -i "/$$macro/d"; \
	done
	mv $(KIT).tmp $(KIT)
	$(PYTHON) scripts/check_kit.py --platform $(KIT)

# partition synthesis
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here.
PARTITION_ORFS := build/partition-orfs
PARTITION_NETLIST := $(PARTITION_ORFS)/results/asap7/kwle_partition/base/1_2_yosys.v
PARTITION_SDC := constraints/kwle_partition.sdc
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_PARTITION := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/partition/config.mk WORK_HOME=$(CURDIR)/$(PARTITION_ORFS) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
PARTITION_RTL := $(shell python3 -c "import json; print(*json.load(open('designs/kwle_partition.json'))['files'])")

synth-partition: $(PARTITION_NETLIST)

$(PARTITION_NETLIST): $(PARTITION_RTL) designs/kwle_partition.json flow/partition/config.mk $(KIT)/config.mk
	$(ORFS_PARTITION) clean_synth
	$(ORFS_PARTITION) synth
	KIT=$(KIT) NETLIST=$@ $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/cell_count.tcl \
	  | tee $(PARTITION_ORFS)/cell_count.txt

# partition floorplan to placement
# Each stage reads the database of the one before and writes its own, so a changed script restarts the flow there.
PARTITION := build/partition
STAGE_ENV := KIT=$(KIT) DONT_USE="$(DONT_USE)" NETLIST=$(PARTITION_NETLIST) REPORTS=$(PARTITION)/reports
OPENROAD_STAGE = $(STAGE_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(word 2,$^) \
  2>&1 | tee $(PARTITION)/logs/$(basename $(notdir $@)).log; test $${PIPESTATUS[0]} -eq 0
COMMON_TCL := flow/common/lefs.tcl flow/common/libraries.tcl

floorplan-partition: $(PARTITION)/pdn.odb
place-partition: $(PARTITION)/place.odb
image-partition: $(PARTITION)/place.png

$(PARTITION)/floorplan.odb: $(PARTITION_NETLIST) flow/partition/floorplan.tcl flow/common/lefs.tcl
	mkdir -p $(PARTITION)/logs
	$(OPENROAD_STAGE)

$(PARTITION)/macros.odb: $(PARTITION)/floorplan.odb flow/partition/macros.tcl
	$(OPENROAD_STAGE)

$(PARTITION)/pins.odb: $(PARTITION)/macros.odb flow/partition/pins.tcl
	$(OPENROAD_STAGE)

$(PARTITION)/taps.odb: $(PARTITION)/pins.odb flow/partition/taps.tcl
	$(OPENROAD_STAGE)

$(PARTITION)/pdn.odb: $(PARTITION)/taps.odb flow/partition/pdn.tcl
	$(OPENROAD_STAGE)

$(PARTITION)/scan.odb: $(PARTITION)/pdn.odb flow/partition/scan.tcl
	$(OPENROAD_STAGE)

$(PARTITION)/place.odb: $(PARTITION)/scan.odb flow/partition/place.tcl $(COMMON_TCL) $(PARTITION_SDC)
	$(OPENROAD_STAGE)

# kit check over everything the partition flow and its signoff read
check-kit: $(KIT)/config.mk $(PARTITION_NETLIST)
	$(PYTHON) scripts/check_kit.py --platform $(KIT) --flow flow/partition/config.mk \
	  --signoff signoff/kwle_partition.toml --netlist $(PARTITION_NETLIST)

# placed partition checks
check-partition: $(PARTITION)/place.odb
	ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

early-partition: $(PARTITION)/place.odb
	signoff run signoff/kwle_partition.toml --early $<

$(PARTITION)/place.png: $(PARTITION)/place.odb flow/partition/image.tcl
	QT_QPA_PLATFORM=offscreen INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init flow/partition/image.tcl

include flow/top/top.mk
include ci.mk
