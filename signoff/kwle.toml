include = ["signoff/kwle.limits.toml", "signoff/kwle_power.toml"]
design = "designs/kwle.json"

[vars]
top = "build/top"
abstract = "build/partition/views"

[files]
synth = "$top/orfs/results/asap7/kwle/base/1_2_yosys.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kwle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kwle.sdc"]

# the flow reads the reduced kit; signoff reads the same files
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]
gds = ["build/kit/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/gds/asap7sc7p5t_28_SL_220121a.gds", "build/kit/gds/asap7sc7p5t_28_SRAM_220121a.gds"]

[[macro]]
name = "kwle_partition"
lef = "$abstract/kwle_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "$abstract/kwle_partition_SS.lib", typical = "$abstract/kwle_partition_TT.lib", fast = "$abstract/kwle_partition_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/kit/lef/fakeram7_256x32.lef"
lib = { typical = "build/kit/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the top's own chains are stitched by location"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "xb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled only by two-stage synchronizers"

# coverage exclusions, each a decision that is constant in this design

[[coverage.exclude]]
module = "kwle_code_builder"
text = ["if (slot_free) begin"]
reason = "the partition drives access_ready from its building flag, which stays high from the builder's start until the builder is idle again, so the access slot is always free"

[[coverage.exclude]]
module = "kwle_cost"
text = ["end else if (s2_group < 4'(CANDIDATES / 4)) begin"]
reason = "at BANKS = 14 one candidate sub-pass covers all 56 candidates and s2_group is a bank index below 14, so the test only matters below 14 banks"

[[coverage.exclude]]
module = "kwle_partition_control"
text = ["if (!last_sub_pass) begin"]
reason = "at BANKS = 14 each search pass has one sub-pass, so last_sub_pass is always set and the branch only matters below 14 banks"

[[coverage.exclude]]
module = "kwle_partition_control"
text = ["default: state <= IDLE;"]
reason = "the state register names 16 of its 32 codes, and the reset and every transition load a named state"

[[coverage.exclude]]
module = "kwle_partition_control"
text = ["end else if (word_last) begin", "if (words_final) begin"]
reason = "the distributor forwards a GROUP packet only with 1 to 256 symbol words and drops any other, so a GROUP header is never the last word of its packet"

[[coverage.exclude]]
module = "kwle_partition_control"
text = ["if (header_owner) begin"]
reason = "the grouping controller sends a MOVE only to the owner of the chosen group, and a MOVE to any other partition is undefined at the link"
