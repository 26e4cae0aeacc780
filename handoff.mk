.PHONY: handoff pin-tables

# hand-off views of both levels
# The target reads the final databases of PARTITION and TOP and names none of them as a prerequisite,
# since their rules would rebuild a kept run folder. Every view is written again on each call.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_PYTHON = $(PYTHON) flow/handoff/views.py

# the top's IR feed points, which must belong to the grid of TOP
HANDOFF_FEEDS ?= signoff/kwle_power.toml

# $(call handoff_openroad,log,script), after the session's own environment
handoff_openroad = KIT=$(KIT) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(2) failed, log in $(HANDOFF_WORK)/$(1).log"; exit 1; }

# $(call handoff_readback,log,model,design): the model read back in OpenSTA, with its scan arcs
handoff_readback = LIB=$(2) DESIGN=$(3) $(STA) -no_init -exit -threads $(NUM_CORES) flow/handoff/readback.tcl \
  > $(HANDOFF_WORK)/$(1).log 2>&1 && grep "^readback:" $(HANDOFF_WORK)/$(1).log \
  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(2) failed to read back, log in $(HANDOFF_WORK)/$(1).log"; exit 1; }

# $(call handoff_top,name,odb,gds): the views of a top in $(HANDOFF)/name, on the partition's views
define handoff_top
	# $(1) abstract, netlist, pin order and supply feed points
	mkdir -p $(HANDOFF)/$(1)
	$(HANDOFF_PYTHON) feeds --power $(HANDOFF_FEEDS) --design kwle --output $(HANDOFF)/$(1)/kwle_feeds.txt
	INPUT=$(2) DESIGN=kwle OUTPUT=$(HANDOFF)/$(1) FEEDS=$(HANDOFF)/$(1)/kwle_feeds.txt \
	  $(call handoff_openroad,$(1)_abstract,flow/handoff/abstract.tcl)
	INPUT=$(2) OUTPUT=$(HANDOFF)/$(1)/kwle.pins $(call handoff_openroad,$(1)_pins,flow/handoff/pins.tcl)
	$(HANDOFF_PYTHON) lef --lef $(HANDOFF)/$(1)/kwle.lef --pins $(HANDOFF)/$(1)/kwle.pins \
	  --obstruct "M1 M2 M3 M4 M5 M6 M7 M8 M9" --power-layer M9

	# $(1) parasitics and timing models on the partition's views, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  INPUT=$(2) DESIGN=kwle CORNER=$$corner OUTPUT=$(HANDOFF)/$(1) WORK=$(HANDOFF_WORK)/$(1) \
	    PARTITION_VIEWS=$(HANDOFF)/partition MODEL_SDC=$(TOP_SDC) \
	    $(call handoff_openroad,$(1)_corner_$$corner,flow/handoff/corner.tcl); \
	  $(HANDOFF_PYTHON) liberty --lib $(HANDOFF)/$(1)/kwle_$$corner.lib --corner $$corner \
	    --pins $(HANDOFF)/$(1)/kwle.pins --clocks "core_clk fab_clk xb_clk" || exit 1; \
	done

	# $(1) shift models on the partition's shift models
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	  INPUT=$(2) DESIGN=kwle CORNER=$$corner MODE=shift OUTPUT=$(HANDOFF)/$(1) WORK=$(HANDOFF_WORK)/$(1) \
	    PARTITION_VIEWS=$(HANDOFF)/partition MODEL_SDC=$(TOP_SDC) \
	    $(call handoff_openroad,$(1)_shift_$$corner,flow/handoff/corner.tcl); \
	  $(HANDOFF_PYTHON) liberty --lib $(HANDOFF)/$(1)/kwle_shift_$$corner.lib --corner $$corner --mode shift \
	    --pins $(HANDOFF)/$(1)/kwle.pins --clocks "core_clk fab_clk xb_clk" || exit 1; \
	  $(call handoff_readback,$(1)_readback_$$corner,$(HANDOFF)/$(1)/kwle_shift_$$corner.lib,kwle); \
	done

	# $(1) constraints, one mode a session
	for mode in $(HANDOFF_MODES); do \
	  INPUT=$(2) SDC=$(TOP_SDC) SIGNOFF_MODE=$$mode SPEF=$(HANDOFF)/$(1)/kwle_SS.spef \
	    PARTITION_VIEWS=$(HANDOFF)/partition OUTPUT=$(HANDOFF)/$(1)/kwle_$$mode.sdc \
	    $(call handoff_openroad,$(1)_constraints_$$mode,flow/handoff/constraints.tcl); \
	done

	# $(1) layout, which must hold the partition's
	cp $(3) $(HANDOFF)/$(1)/kwle.gds
	$(HANDOFF_PYTHON) gds --gds $(HANDOFF)/$(1)/kwle.gds --pins $(HANDOFF)/$(1)/kwle.pins \
	  --block kwle_partition=$(HANDOFF)/partition/kwle_partition.gds
endef

handoff:
	for result in $(PARTITION)/final.odb $(PARTITION)/final.gds $(TOP)/final.odb $(TOP)/final.gds; do \
	  test -s $$result || { echo "handoff: no $$result"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/partition $(HANDOFF)/top $(HANDOFF_WORK) $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)/partition $(HANDOFF)/top $(HANDOFF_WORK)

	# partition abstract, netlist and pin order
	INPUT=$(PARTITION)/final.odb OUTPUT=$(HANDOFF_WORK)/partition $(call handoff_openroad,partition_views,flow/partition/views.tcl)
	grep -q "^views: .* pins, extracted parasitics" $(HANDOFF_WORK)/partition_views.log \
	  || { echo "handoff: $(PARTITION)/final.odb gave no extracted parasitics, so it is not routed"; exit 1; }
	rm $(HANDOFF_WORK)/partition/kwle_partition.spef
	cp $(HANDOFF_WORK)/partition/kwle_partition.lef $(HANDOFF_WORK)/partition/kwle_partition.v $(HANDOFF)/partition
	INPUT=$(PARTITION)/final.odb OUTPUT=$(HANDOFF)/partition/kwle_partition.pins \
	  $(call handoff_openroad,partition_pins,flow/handoff/pins.tcl)
	$(HANDOFF_PYTHON) lef --lef $(HANDOFF)/partition/kwle_partition.lef --pins $(HANDOFF)/partition/kwle_partition.pins \
	  --obstruct "M1 M2 M3 M4 M5 M6" --power-layer M6

	# partition parasitics and timing models, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  INPUT=$(PARTITION)/final.odb DESIGN=kwle_partition CORNER=$$corner OUTPUT=$(HANDOFF)/partition \
	    $(call handoff_openroad,partition_parasitics_$$corner,flow/handoff/corner.tcl); \
	  INPUT=$(PARTITION)/final.odb OUTPUT=$(HANDOFF_WORK)/partition CORNER=$$corner \
	    SPEF=$(HANDOFF)/partition/kwle_partition_$$corner.spef \
	    $(call handoff_openroad,partition_views_$$corner,flow/partition/views.tcl); \
	  grep -q "^views: $$corner model from $(HANDOFF)" $(HANDOFF_WORK)/partition_views_$$corner.log \
	    || { echo "handoff: the $$corner model was not written from the hand-off parasitics"; exit 1; }; \
	  cp $(HANDOFF_WORK)/partition/kwle_partition_$$corner.lib $(HANDOFF)/partition || exit 1; \
	  $(HANDOFF_PYTHON) liberty --lib $(HANDOFF)/partition/kwle_partition_$$corner.lib --corner $$corner \
	    --pins $(HANDOFF)/partition/kwle_partition.pins --clocks core_clk || exit 1; \
	done

	# partition shift models, from the corner's parasitics
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	  INPUT=$(PARTITION)/final.odb DESIGN=kwle_partition CORNER=$$corner MODE=shift OUTPUT=$(HANDOFF)/partition \
	    WORK=$(HANDOFF_WORK)/partition MODEL_SDC=$(PARTITION_SDC) \
	    $(call handoff_openroad,partition_shift_$$corner,flow/handoff/corner.tcl); \
	  $(HANDOFF_PYTHON) liberty --lib $(HANDOFF)/partition/kwle_partition_shift_$$corner.lib --corner $$corner \
	    --mode shift --pins $(HANDOFF)/partition/kwle_partition.pins --clocks core_clk || exit 1; \
	  $(call handoff_readback,partition_readback_$$corner,$(HANDOFF)/partition/kwle_partition_shift_$$corner.lib,kwle_partition); \
	done

	# partition constraints, one mode a session
	for mode in $(HANDOFF_MODES); do \
	  INPUT=$(PARTITION)/final.odb SDC=$(PARTITION_SDC) SIGNOFF_MODE=$$mode SPEF=$(HANDOFF)/partition/kwle_partition_SS.spef \
	    OUTPUT=$(HANDOFF)/partition/kwle_partition_$$mode.sdc \
	    $(call handoff_openroad,partition_constraints_$$mode,flow/handoff/constraints.tcl); \
	done

	# partition layout
	cp $(PARTITION)/final.gds $(HANDOFF)/partition/kwle_partition.gds
	$(HANDOFF_PYTHON) gds --gds $(HANDOFF)/partition/kwle_partition.gds --pins $(HANDOFF)/partition/kwle_partition.pins

	$(call handoff_top,top,$(TOP)/final.odb,$(TOP)/final.gds)

	$(HANDOFF_PYTHON) manifest --handoff $(HANDOFF) --partition $(PARTITION) --top $(TOP)

# pin tables of both levels under doc/, from the final databases
PIN_TABLES_WORK ?= build/pin-tables

pin-tables:
	for result in $(PARTITION)/final.odb $(TOP)/final.odb; do \
	  test -s $$result || { echo "pin-tables: no $$result"; exit 1; }; \
	done
	mkdir -p $(PIN_TABLES_WORK)
	INPUT=$(PARTITION)/final.odb OUTPUT=$(PIN_TABLES_WORK)/kwle_partition.pins \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/handoff/pins.tcl > $(PIN_TABLES_WORK)/kwle_partition.log 2>&1
	INPUT=$(TOP)/final.odb OUTPUT=$(PIN_TABLES_WORK)/kwle.pins \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/handoff/pins.tcl > $(PIN_TABLES_WORK)/kwle.log 2>&1
	$(PYTHON) scripts/pin_table.py --pins $(PIN_TABLES_WORK)/kwle_partition.pins --output doc/pins_partition.rst
	$(PYTHON) scripts/pin_table.py --pins $(PIN_TABLES_WORK)/kwle.pins --output doc/pins_top.rst
