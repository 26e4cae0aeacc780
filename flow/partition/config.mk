PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
KIT := $(PROJECT_ROOT)/build/kit

export DESIGN_NAME = kwle_partition
export PLATFORM = asap7
export PLATFORM_DIR = $(KIT)

# sources
export SYNTH_HDL_FRONTEND = slang
DESIGN_FILES := $(shell python3 -c "import json; print(*json.load(open('$(PROJECT_ROOT)/designs/kwle_partition.json'))['files'])")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/kwle_partition.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# memories
export ADDITIONAL_LEFS = $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib

# libraries: the first threshold flavour maps the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/partition/canonicalize.tcl
