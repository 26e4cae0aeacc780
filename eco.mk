.PHONY: eco1-source synth-eco1 eco1

# ECO 1: STATUS.dropped holds at 255
# The change is a patch on the RTL, the top bench and its run list (eco/eco1.patch). Release 1.0's RTL and
# scripts stay as they are, so make still builds its databases, and the patch is applied to a copy.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_DESIGN := $(ECO1_SOURCE)/designs/kwle.json

eco1-source: $(ECO1_DESIGN)

# The stamp stands beside the copy, which is written anew each time.
$(eval $(call content_stamp,$(ECO1)/source,eco/eco1.patch eco/source.py designs/kwle.json $(TOP_RTL) tb/kwle_tb.sv \
  $(wildcard rtl/sim/*.sv)))
$(ECO1_DESIGN): $(ECO1)/source.inputs
	$(PYTHON) eco/source.py --patch eco/eco1.patch --output $(ECO1_SOURCE)

# synthesis of the patched copy
# The top's settings, abstract and constraints are release 1.0's, so the netlist differs from the frozen one
# only where the patch changes the RTL.
ECO1_ORFS := $(ECO1)/orfs
ECO1_NETLIST := $(ECO1_ORFS)/results/asap7/kwle/base/1_2_yosys.v
ORFS_ECO1 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk WORK_HOME=$(CURDIR)/$(ECO1_ORFS) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  PARTITION_ABSTRACT=$(abspath $(PARTITION_ABSTRACT)) ECO_SOURCE=$(abspath $(ECO1_SOURCE))

synth-eco1: $(ECO1_NETLIST)

$(eval $(call content_stamp,$(ECO1_ORFS)/netlist,$(ECO1)/source.inputs flow/eco/config.mk flow/top/config.mk \
  flow/top/canonicalize.tcl $(TOP_SDC) $(KIT)/config.mk $(PARTITION_ABSTRACT_FILES)))
# Synthesis runs in the copy, so that the netlist names its sources as release 1.0's does (rtl/NAME.sv). The
# copy without the patch then gives release 1.0's netlist exactly.
$(ECO1_NETLIST): $(ECO1_ORFS)/netlist.inputs $(ECO1_DESIGN)
	cd $(ECO1_SOURCE) && $(ORFS_ECO1) clean_synth
	cd $(ECO1_SOURCE) && $(ORFS_ECO1) synth

# cone of the changed registers in the resynthesized netlist
ECO1_REGISTERS := ^u_distributor/dropped\\\[[0-9]+\\\]

$(eval $(call content_stamp,$(ECO1)/cone.tcl,$(ECO1_NETLIST) flow/eco/cone.tcl flow/common/lefs.tcl $(PARTITION_ABSTRACT_FILES)))
$(ECO1)/cone.tcl: $(ECO1)/cone.tcl.inputs
	KIT=$(KIT) PARTITION_ABSTRACT=$(PARTITION_ABSTRACT) NETLIST=$(ECO1_NETLIST) REGISTERS='$(ECO1_REGISTERS)' OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/eco/cone.tcl 2>&1 | tee $(ECO1)/cone.log; test $${PIPESTATUS[0]} -eq 0

# ECO stage on release 1.0's final top
# The stage reads the sign-off extraction of the released database for every net that it leaves alone.
# Its detailed route repeats exactly only at a fixed thread count, as every stage that makes a database.
THREADS.eco1 := 12
eco1: $(ECO1)/final.gds

$(eval $(call content_stamp,$(ECO1)/final.odb,$(TOP)/final.odb $(ECO1)/cone.tcl flow/eco/eco1.tcl flow/common/libraries.tcl \
  $(TOP_SDC) $(PARTITION_VIEW_FILES)))
$(ECO1)/final.odb: $(ECO1)/final.odb.inputs
	signoff run signoff/kwle.toml --only parasitics -D odb=$(TOP)/final.odb --out $(ECO1)/start-parasitics
	@mkdir -p $(ECO1)/logs
	KIT=$(KIT) DONT_USE="$(DONT_USE)" REPORTS=$(ECO1)/reports PARTITION_ABSTRACT=$(PARTITION_VIEWS) INPUT=$(TOP)/final.odb \
	  CONE=$(ECO1)/cone.tcl SPEF_SLOW=$(ECO1)/start-parasitics/parasitics/SS.spef \
	  SPEF_FAST=$(ECO1)/start-parasitics/parasitics/FF.spef OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS.eco1) flow/eco/eco1.tcl 2>&1 | tee $(ECO1)/logs/eco1.log; \
	  test $${PIPESTATUS[0]} -eq 0

# GDS, assembled with the unchanged partition's layout as the top's
$(ECO1)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(PARTITION_VIEWS)/kwle_partition.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(ECO1)

$(ECO1)/final.gds: $(ECO1)/final.odb $(ECO1)/klayout.lyt $(wildcard $(PARTITION_GDS))
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=kwle -rd in_def=$(ECO1)/final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/gds.log; test $${PIPESTATUS[0]} -eq 0
