# The ECO's top is synthesized with release 1.0's settings from the patched copy of the RTL (ECO_SOURCE).
include $(dir $(DESIGN_CONFIG))../top/config.mk

export VERILOG_FILES = $(addprefix $(ECO_SOURCE)/,$(filter-out rtl/kwle_partition.sv,$(DESIGN_FILES)))
