SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 4

.PHONY: kit check-kit synth-partition floorplan-partition place-partition cts-partition route-partition eco-partition gds-partition views-partition \
  image-partition check-partition early-partition

# content stamps
# A stage is redone when the content of its inputs changes, not their dates, so that a new checkout
# over a kept build folder repeats only what changed. The stamp beside each result holds the inputs'
# hashes and is rewritten only when they differ.
.PHONY: FORCE
FORCE:

# Two makes side by side (one level's flow while the other's runs) may check one stamp at once, so
# each writes its own temporary file and the stamp is replaced in one rename.
define content_stamp
$(1).inputs: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@set -o pipefail; new=$$@.new.$$$$$$$$; sha256sum $$(filter-out FORCE,$$^) | cut -c1-64 > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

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

# The bench runs listed in designs/kwle_partition.json do not reach synthesis, so only the RTL files count.
# The stamp stands outside the results folder, which clean_synth empties.
$(eval $(call content_stamp,$(PARTITION_ORFS)/netlist,$(PARTITION_RTL) flow/partition/config.mk flow/partition/canonicalize.tcl $(KIT)/config.mk))
$(PARTITION_NETLIST): $(PARTITION_ORFS)/netlist.inputs
	$(ORFS_PARTITION) clean_synth
	$(ORFS_PARTITION) synth
	KIT=$(KIT) NETLIST=$@ $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/cell_count.tcl \
	  | tee $(PARTITION_ORFS)/cell_count.txt

# partition floorplan to GDS
# Each stage reads the database of the one before and writes its own, so a changed script restarts the flow there.
PARTITION := build/partition
STAGE_ENV := KIT=$(KIT) DONT_USE="$(DONT_USE)" NETLIST=$(PARTITION_NETLIST) REPORTS=$(PARTITION)/reports
COMMON_TCL := flow/common/lefs.tcl flow/common/libraries.tcl

# thread counts
# The placers, the clock tree builder and the detailed router repeat a result exactly only at the same
# thread count, so every stage that makes a database runs at a fixed count whatever NUM_CORES says: the
# count of the run that made the signed-off partition, and for the top the count its stages need to end
# in time. The detailed routes peak at about 32 GB (partition) and 18 GB (top), so the two do not run
# side by side.
THREADS.$(PARTITION)/floorplan.odb := 11
THREADS.$(PARTITION)/macros.odb := 11
THREADS.$(PARTITION)/pins.odb := 11
THREADS.$(PARTITION)/taps.odb := 11
THREADS.$(PARTITION)/pdn.odb := 11
THREADS.$(PARTITION)/scan.odb := 11
THREADS.$(PARTITION)/place.odb := 11
THREADS.$(PARTITION)/stitch.odb := 11
THREADS.$(PARTITION)/cts.odb := 11
THREADS.$(PARTITION)/groute.odb := 8
THREADS.$(PARTITION)/route.odb := 11
THREADS.$(PARTITION)/eco.odb := 10
THREADS.$(PARTITION)/final.odb := 8
THREADS.views := 4
# $(call threads,result)
threads = $(or $(THREADS.$(1)),$(NUM_CORES))

# $(call partition_stage,result,input,script,other inputs)
define partition_stage
$(eval $(call content_stamp,$(1),$(2) $(3) $(4)))
$(1): $(1).inputs
	@mkdir -p $(PARTITION)/logs
	$$(STAGE_ENV) INPUT=$(2) OUTPUT=$$@ $$(OPENROAD) -exit -no_init -threads $(call threads,$(1)) $(3) \
	  2>&1 | tee $(PARTITION)/logs/$$(basename $$(notdir $$@)).log; test $$$${PIPESTATUS[0]} -eq 0
endef

floorplan-partition: $(PARTITION)/pdn.odb
place-partition: $(PARTITION)/place.odb
cts-partition: $(PARTITION)/cts.odb
route-partition: $(PARTITION)/route.odb
gds-partition: $(PARTITION)/final.gds
image-partition: $(PARTITION)/place.png $(PARTITION)/final.png

$(eval $(call partition_stage,$(PARTITION)/floorplan.odb,$(PARTITION_NETLIST),flow/partition/floorplan.tcl,flow/common/lefs.tcl))
$(eval $(call partition_stage,$(PARTITION)/macros.odb,$(PARTITION)/floorplan.odb,flow/partition/macros.tcl))
$(eval $(call partition_stage,$(PARTITION)/pins.odb,$(PARTITION)/macros.odb,flow/partition/pins.tcl))
$(eval $(call partition_stage,$(PARTITION)/taps.odb,$(PARTITION)/pins.odb,flow/partition/taps.tcl))
$(eval $(call partition_stage,$(PARTITION)/pdn.odb,$(PARTITION)/taps.odb,flow/partition/pdn.tcl))
$(eval $(call partition_stage,$(PARTITION)/scan.odb,$(PARTITION)/pdn.odb,flow/partition/scan.tcl))
$(eval $(call partition_stage,$(PARTITION)/place.odb,$(PARTITION)/scan.odb,flow/partition/place.tcl,$(COMMON_TCL) $(PARTITION_SDC)))
$(eval $(call partition_stage,$(PARTITION)/stitch.odb,$(PARTITION)/place.odb,flow/partition/stitch.tcl,$(COMMON_TCL)))
$(eval $(call partition_stage,$(PARTITION)/cts.odb,$(PARTITION)/stitch.odb,flow/partition/cts.tcl,$(COMMON_TCL) $(PARTITION_SDC)))
$(eval $(call partition_stage,$(PARTITION)/groute.odb,$(PARTITION)/cts.odb,flow/partition/groute.tcl,$(COMMON_TCL) $(PARTITION_SDC) flow/common/clock_drivers.tcl))
$(eval $(call partition_stage,$(PARTITION)/route.odb,$(PARTITION)/groute.odb,flow/partition/route.tcl,$(COMMON_TCL)))
# repair on the extracted routed database
# The repair reads the sign-off command's extraction of the routed database, whose slews the flow's
# own extraction reads lower. Its detailed route walks the whole partition again at about 30 GB.
eco-partition: $(PARTITION)/eco.odb

ECO_PARASITICS := $(PARTITION)/eco-parasitics
$(eval $(call content_stamp,$(PARTITION)/eco.odb,$(PARTITION)/route.odb flow/partition/eco.tcl $(COMMON_TCL) $(PARTITION_SDC) flow/common/clock_drivers.tcl))
$(PARTITION)/eco.odb: $(PARTITION)/eco.odb.inputs
	signoff run signoff/kwle_partition.toml --only parasitics -D odb=$(PARTITION)/route.odb --out $(ECO_PARASITICS)
	$(STAGE_ENV) INPUT=$(PARTITION)/route.odb OUTPUT=$@ SPEF_SLOW=$(ECO_PARASITICS)/parasitics/SS.spef \
	  SPEF_FAST=$(ECO_PARASITICS)/parasitics/FF.spef $(OPENROAD) -exit -no_init -threads $(call threads,$@) flow/partition/eco.tcl \
	  2>&1 | tee $(PARTITION)/logs/eco.log; test $${PIPESTATUS[0]} -eq 0
$(eval $(call partition_stage,$(PARTITION)/final.odb,$(PARTITION)/eco.odb,flow/partition/final.tcl,$(COMMON_TCL)))

# GDS streamed by KLayout from the final DEF, with the reduced kit's cell layouts
# The register-file and tile macros ship without a layout, so their cells stay empty.
KLAYOUT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef
CELL_GDS = $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE ?= python3

$(eval $(call content_stamp,$(PARTITION)/final.gds,$(PARTITION)/final.odb $(KIT)/config.mk))
$(PARTITION)/final.gds: $(PARTITION)/final.gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(PARTITION)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(PARTITION)
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=kwle_partition -rd in_def=$(PARTITION)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PARTITION)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PARTITION)/logs/gds.log
	test -s $@

# kit check over everything both levels' flows and signoff read
# The top's files are named in flow/top/top.mk, which make reads after this rule, so they are made by a
# second make rather than named as prerequisites. Flat timing reads the netlists that the signoff runs write.
CHECK_KIT_BUILT = $(PARTITION)/stitch.odb $(PARTITION)/final.gds $(PARTITION_ABSTRACT_FILES) $(PARTITION_VIEW_FILES) \
  $(TOP_NETLIST) $(TOP)/stitch.odb $(TOP)/final.gds
CHECK_KIT_NETLISTS = $(PARTITION)/stitch.odb $(PARTITION)/final.v $(PARTITION)/final.def $(TOP)/stitch.odb \
  $(TOP)/final.v $(TOP)/final.def $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)

check-kit: $(KIT)/config.mk $(PARTITION_NETLIST)
	$(MAKE) --no-print-directory $(CHECK_KIT_BUILT)
	$(PYTHON) scripts/check_kit.py --platform $(KIT) --flow flow/partition/config.mk \
	  --flow flow/top/config.mk -D PARTITION_ABSTRACT=$(abspath $(PARTITION_ABSTRACT)) \
	  --signoff signoff/kwle_partition.toml --signoff signoff/kwle.toml \
	  $(foreach netlist,$(CHECK_KIT_NETLISTS),--netlist $(netlist)) $(foreach view,$(PARTITION_ABSTRACT_FILES),--view $(view))

# placed partition checks
check-partition: $(PARTITION)/place.odb
	ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

early-partition: $(PARTITION)/place.odb
	signoff run signoff/kwle_partition.toml --early $<

$(PARTITION)/final.png: $(PARTITION)/final.odb flow/partition/image.tcl
	QT_QPA_PLATFORM=offscreen INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init flow/partition/image.tcl

$(PARTITION)/place.png: $(PARTITION)/place.odb flow/partition/image.tcl
	QT_QPA_PLATFORM=offscreen INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init flow/partition/image.tcl

# hand-off views of the routed partition
# Each timing model is written in a session of its own, since with several corners loaded every
# model would get the slow corner's clock-to-output.
PARTITION_VIEWS := $(PARTITION)/views
VIEW_CORNERS := SS TT FF

views-partition: $(PARTITION_VIEWS)/kwle_partition.lef

$(eval $(call content_stamp,$(PARTITION_VIEWS)/kwle_partition.lef,$(PARTITION)/final.odb flow/partition/views.tcl $(PARTITION_SDC) flow/common/lefs.tcl \
  flow/common/power_pin_segments.tcl))
$(PARTITION_VIEWS)/kwle_partition.lef: $(PARTITION_VIEWS)/kwle_partition.lef.inputs
	mkdir -p $(PARTITION_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  KIT=$(KIT) INPUT=$(PARTITION)/final.odb OUTPUT=$(PARTITION_VIEWS) CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(THREADS.views) flow/partition/views.tcl \
	    > $(PARTITION_VIEWS)/views_$$corner.log 2>&1 & \
	done; \
	KIT=$(KIT) INPUT=$(PARTITION)/final.odb OUTPUT=$(PARTITION_VIEWS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS.views) flow/partition/views.tcl > $(PARTITION_VIEWS)/views.log 2>&1; \
	status=$$?; wait; \
	for corner in $(VIEW_CORNERS); do grep -q "views: $$corner model" $(PARTITION_VIEWS)/views_$$corner.log || status=1; done; \
	test $$status -eq 0 && test -s $(PARTITION_VIEWS)/kwle_partition_SS.lib && test -s $(PARTITION_VIEWS)/kwle_partition_FF.lib
include flow/top/top.mk
include ci.mk
include signoff.mk
include handoff.mk
