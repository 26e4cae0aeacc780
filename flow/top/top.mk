.PHONY: abstract-partition synth-top floorplan-top place-top cts-top route-top eco-top gds-top bumps-top early-top image-top image-routed-top \
  check-channels check-counts

# partition abstract
# The views come from the placed, unrouted partition, so its clock is ideal and its wires are estimates.
PARTITION_PLACED ?= $(PARTITION)/place.odb
PARTITION_ABSTRACT ?= $(PARTITION)/abstract
ABSTRACT_CORNERS := SS TT FF

abstract-partition: $(PARTITION_ABSTRACT)/kwle_partition.lef

# Every top stage, as every partition stage, is redone when the content of its inputs changes
# (content_stamp in the Makefile).
$(eval $(call content_stamp,$(PARTITION_ABSTRACT)/kwle_partition.lef,$(PARTITION_PLACED) flow/top/abstract.tcl \
  flow/common/lefs.tcl $(PARTITION_SDC) flow/common/power_pin_segments.tcl))
$(PARTITION_ABSTRACT)/kwle_partition.lef: $(PARTITION_ABSTRACT)/kwle_partition.lef.inputs
	mkdir -p $(PARTITION_ABSTRACT)
	for corner in $(ABSTRACT_CORNERS); do \
	  KIT=$(KIT) INPUT=$(PARTITION_PLACED) OUTPUT=$(PARTITION_ABSTRACT) CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(THREADS.views) flow/top/abstract.tcl \
	    > $(PARTITION_ABSTRACT)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# The timing models come with the LEF from the same rule, and count among a stage's inputs with it.
PARTITION_ABSTRACT_FILES := $(PARTITION_ABSTRACT)/kwle_partition.lef $(PARTITION_ABSTRACT)/kwle_partition_SS.lib \
  $(PARTITION_ABSTRACT)/kwle_partition_FF.lib
$(wordlist 2,3,$(PARTITION_ABSTRACT_FILES)): $(PARTITION_ABSTRACT)/kwle_partition.lef ;
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/kwle_partition.lef $(PARTITION_VIEWS)/kwle_partition_SS.lib \
  $(PARTITION_VIEWS)/kwle_partition_FF.lib
$(wordlist 2,3,$(PARTITION_VIEW_FILES)): $(PARTITION_VIEWS)/kwle_partition.lef ;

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

# The stamp stands outside the results folder, which clean_synth empties.
$(eval $(call content_stamp,$(TOP_ORFS)/netlist,$(TOP_RTL) designs/kwle.json flow/top/config.mk flow/top/canonicalize.tcl \
  $(TOP_SDC) $(KIT)/config.mk $(PARTITION_ABSTRACT_FILES)))
$(TOP_NETLIST): $(TOP_ORFS)/netlist.inputs
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) synth
	KIT=$(KIT) NETLIST=$@ PARTITION_ABSTRACT=$(PARTITION_ABSTRACT) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/top/cell_count.tcl | tee $(TOP)/cell_count.txt

# top thread counts, fixed as for the partition (Makefile, thread counts)
THREADS.$(TOP)/floorplan.odb := 4
THREADS.$(TOP)/macros.odb := 4
THREADS.$(TOP)/pins.odb := 4
THREADS.$(TOP)/taps.odb := 4
THREADS.$(TOP)/pdn.odb := 4
THREADS.$(TOP)/scan.odb := 4
THREADS.$(TOP)/place.odb := 4
THREADS.$(TOP)/stitch.odb := 4
THREADS.$(TOP)/cts.odb := 8
THREADS.$(TOP)/groute.odb := 8
THREADS.$(TOP)/route.odb := 12
THREADS.$(TOP)/final.odb := 12
THREADS.top_eco := 12

# top floorplan to placement
TOP_STAGE_ENV := KIT=$(KIT) DONT_USE="$(DONT_USE)" NETLIST=$(TOP_NETLIST) REPORTS=$(TOP)/reports \
  PARTITION_ABSTRACT=$(PARTITION_ABSTRACT)

# $(call top_stage,result,input,script,other inputs,abstract)
# From the clock tree on, the top reads the routed partition's views (abstract $(PARTITION_VIEWS)), whose
# insertion delay and port timing the tree and the repairs are balanced to. The two abstracts share one
# floorplan, so their LEFs are the same.
define top_stage
$(eval $(call content_stamp,$(1),$(2) $(3) $(4)))
$(1): $(1).inputs
	@mkdir -p $(TOP)/logs
	$$(TOP_STAGE_ENV) $(if $(5),PARTITION_ABSTRACT=$(5)) INPUT=$(2) OUTPUT=$$@ \
	  $$(OPENROAD) -exit -no_init -threads $(call threads,$(1)) $(3) \
	  2>&1 | tee $(TOP)/logs/$$(basename $$(notdir $$@)).log; test $$$${PIPESTATUS[0]} -eq 0
endef

floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

$(eval $(call top_stage,$(TOP)/floorplan.odb,$(TOP_NETLIST),flow/top/floorplan.tcl,flow/common/lefs.tcl))
$(eval $(call top_stage,$(TOP)/macros.odb,$(TOP)/floorplan.odb,flow/top/macros.tcl))
$(eval $(call top_stage,$(TOP)/pins.odb,$(TOP)/macros.odb,flow/top/pins.tcl))
$(eval $(call top_stage,$(TOP)/taps.odb,$(TOP)/pins.odb,flow/partition/taps.tcl))
$(eval $(call top_stage,$(TOP)/pdn.odb,$(TOP)/taps.odb,flow/top/pdn.tcl))
$(eval $(call top_stage,$(TOP)/scan.odb,$(TOP)/pdn.odb,flow/partition/scan.tcl))
$(eval $(call top_stage,$(TOP)/place.odb,$(TOP)/scan.odb,flow/top/place.tcl,flow/common/libraries.tcl $(TOP_SDC)))

# top scan chains to GDS
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
gds-top: $(TOP)/final.gds

$(eval $(call top_stage,$(TOP)/stitch.odb,$(TOP)/place.odb,flow/top/stitch.tcl,$(TOP_SDC)))
$(eval $(call top_stage,$(TOP)/cts.odb,$(TOP)/stitch.odb,flow/top/cts.tcl,flow/top/clock_report.tcl flow/top/eco_edits.tcl \
  flow/common/libraries.tcl $(TOP_SDC) $(PARTITION_VIEW_FILES),$(PARTITION_VIEWS)))
$(eval $(call top_stage,$(TOP)/groute.odb,$(TOP)/cts.odb,flow/top/groute.tcl,flow/top/clock_report.tcl \
  flow/common/clock_leaves.tcl $(TOP_SDC) $(PARTITION_VIEW_FILES),$(PARTITION_VIEWS)))
$(eval $(call top_stage,$(TOP)/route.odb,$(TOP)/groute.odb,flow/top/route.tcl))

# repair on the sign-off extraction of the routed database
# The global route's estimates of the long channel nets read far lighter than the extraction, so the
# last slew, setup, hold and clock-pin misses are repaired on it and only the changed nets are routed
# again.
# Each round reads the sign-off extraction of the database before it. A round's own new nets are
# estimated, so a later round repairs what the extraction then shows: on route 12 the first round's
# setup repair, estimated at 0.0 ps, read -69.1 ps once extracted, and the second round's -1.9 ps read
# -15.2 ps, with four data slews over the limit on nets that it had routed again.
# The round's edits are written to a file of their own, rewritten only when they change, so that they
# count among its inputs.
define top_eco_round
$(TOP)/$(2).edits: FORCE
	@mkdir -p $(TOP)
	@new=$$@.new.$$$$$$$$; echo '$(3)' > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
$(eval $(call content_stamp,$(TOP)/$(2).odb,$(TOP)/$(1).odb $(TOP)/$(2).edits flow/top/eco.tcl flow/top/eco_edits.tcl \
  flow/common/libraries.tcl flow/common/clock_drivers.tcl $(TOP_SDC) flow/top/partition_master.tcl \
  flow/top/clock_split.tcl $(PARTITION_VIEW_FILES)))
$(TOP)/$(2).odb: $(TOP)/$(2).odb.inputs
	signoff run signoff/kwle.toml --only parasitics -D odb=$(TOP)/$(1).odb --out $(TOP)/$(2)-parasitics
	$(TOP_STAGE_ENV) PARTITION_ABSTRACT=$(PARTITION_VIEWS) INPUT=$(TOP)/$(1).odb OUTPUT=$$@ \
	  SPEF_SLOW=$(TOP)/$(2)-parasitics/parasitics/SS.spef SPEF_FAST=$(TOP)/$(2)-parasitics/parasitics/FF.spef \
	  ECO_EDITS='$(3)' $(OPENROAD) -exit -no_init -threads $(THREADS.top_eco) flow/top/eco.tcl \
	  2>&1 | tee $(TOP)/logs/$(2).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call top_eco_round,route,eco,))
$(eval $(call top_eco_round,eco,eco2,))
$(eval $(call top_eco_round,eco2,eco3,))

# A fourth round may edit the tree and the hold buffers ahead of its repairs (flow/top/eco_edits.tcl),
# where the extraction shows a skew that the repairs cannot absorb. The edits name instances of the
# route that make builds, which repeats at the fixed thread counts, and each needs its reason here. The
# edits of route 12, made by an earlier flow, are in runs/top-eco-12-round4.rst; the tree stage's link
# balance now does the first of them. A round with nothing to repair writes its database as it came.
TOP_ECO4_EDITS :=
$(eval $(call top_eco_round,eco3,eco4,$(TOP_ECO4_EDITS)))
# A fifth round reads the extraction of the fourth round's repairs, which were estimated, and repairs
# once more what that still shows; it writes its database as it came when nothing is left.
$(eval $(call top_eco_round,eco4,eco5,))

# The final stage reads the second round. In rebuild 2 the third round stopped in its setup repair
# (RSZ-0074: the buffering move found that the global route of u_distributor/_0650_, a net of 10 pins
# that the second round had routed again, reached one pin), while the second round's database already met
# setup (+1.6 ps at SS) and hold (+13.5 ps at FF) on its own sign-off extraction, with no slew,
# capacitance or fanout miss; it missed only the rounds' 5 ps guard. The later rounds stay defined
# (make build/top/eco5.odb) for a layout that needs them once that fault of the third round is mended.
TOP_LAST_ROUND := eco2
$(eval $(call top_stage,$(TOP)/final.odb,$(TOP)/$(TOP_LAST_ROUND).odb,flow/top/final.tcl,flow/top/partition_master.tcl \
  $(PARTITION_VIEW_FILES),$(PARTITION_VIEWS)))

# top GDS
# KLayout reads the DEF with the LEFs named in its technology file, relative to the DEF's folder, so a copy of the
# platform's file is written there. The partition's layout is merged while it exists, and its cell is left empty
# until then. The memories inside it have no layout in the kit.
PARTITION_GDS ?= $(PARTITION)/final.gds
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef $(PARTITION_VIEWS)/kwle_partition.lef
TOP_GDS_FILES = $(wildcard $(KIT)/gds/*.gds) $(wildcard $(PARTITION_GDS))
TOP_GDS_EMPTY = fake.*$(if $(wildcard $(PARTITION_GDS)),,|kwle_partition)

$(TOP)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(PARTITION_VIEWS)/kwle_partition.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(wildcard $(PARTITION_GDS))
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=kwle -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# timing and clock balance of the final database
# They are read on the sign-off extraction of the final database, as the repair rounds read theirs. The
# final stage's own timer had read no parasitics: it put the core_clk flops at a mean of 513.6 ps and
# the through-bus groups at 308.7 ps (route 14 round 5), against 600.4 and 633.4 ps on the sign-off
# extraction.
# The balance report is written last, so a failed session leaves no report to count as made.
.PHONY: report-top
report-top: $(TOP)/reports/final_balance.rpt

$(eval $(call content_stamp,$(TOP)/reports/final_balance.rpt,$(TOP)/final.odb flow/top/final_report.tcl \
  flow/common/libraries.tcl $(TOP_SDC) $(PARTITION_VIEW_FILES)))
$(TOP)/reports/final_balance.rpt: $(TOP)/reports/final_balance.rpt.inputs | $(TOP)/final.gds
	@mkdir -p $(TOP)/logs
	rm -f $@
	signoff run signoff/kwle.toml --only parasitics -D odb=$(TOP)/final.odb --out $(TOP)/final-parasitics
	$(TOP_STAGE_ENV) PARTITION_ABSTRACT=$(PARTITION_VIEWS) INPUT=$(TOP)/final.odb \
	  SPEF_SLOW=$(TOP)/final-parasitics/parasitics/SS.spef SPEF_FAST=$(TOP)/final-parasitics/parasitics/FF.spef \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/top/final_report.tcl \
	  2>&1 | tee $(TOP)/logs/final_report.log; test $${PIPESTATUS[0]} -eq 0

# supply feed points for the IR check, one bump grid over the M9 straps of the built mesh
# The sign-off configuration of the top includes the committed copy, which this target writes again
# whenever the grid moves.
bumps-top: $(TOP)/pdn.odb flow/top/bumps.tcl
	INPUT=$< OUTPUT=signoff/kwle_power.toml $(OPENROAD) -exit -no_init flow/top/bumps.tcl

# checks on the placed top
check-channels: $(TOP)/place.odb
	KIT=$(KIT) INPUT=$< $(OPENROAD) -exit -no_init scripts/check_channels.tcl

check-counts: $(PARTITION)/place.odb $(TOP)/place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_counts.py --partition $(PARTITION)/place.odb --top $(TOP)/place.odb

# early signoff and picture
# CI places only the partition, so its early run of the top reads the synthesized netlist and the
# placed partition's estimated views.
TOP_EARLY_INPUT := $(TOP_NETLIST)

early-top: $(TOP)/place.odb
	signoff run signoff/kwle.toml --early $<

image-top: $(TOP)/placed.png
image-routed-top: $(TOP)/routed.png

$(TOP)/placed.png: $(TOP)/place.odb flow/top/image.tcl
	INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/top/image.tcl

$(TOP)/routed.png: $(TOP)/final.odb flow/top/layout_image.tcl
	INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/top/layout_image.tcl
