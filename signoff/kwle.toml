include = "signoff/kwle.limits.toml"
design = "designs/kwle.json"

[vars]
top = "build/top"
abstract = "build/partition/abstract"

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

# views of the placed, unrouted partition: estimates until the routed partition replaces them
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
