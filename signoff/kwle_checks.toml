# the top's modes, views and listed exceptions, shared by release 1.0 (kwle.toml) and its ECO (kwle_eco1.toml)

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

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
  "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock",
]
reason = "the register file decodes only ahb_haddr[11:0] of its 4 KB region, and no register has a writable bit above ahb_hwdata[15]. Each transfer is decoded alone from its address, size and direction, so SEQ is taken as NONSEQ and the burst, protection and lock signals are ignored (interface specification, AHB-Lite)"

# Every load writes a 1 to these code bits and no reset clears them, so synthesis ties them to 1.
[[retimed]]
registers = ["u_grouping.decision_data[125]", "u_grouping.move_data[28]", "u_grouping.move_data[29]"]
reason = "the result and move codes load the same constant 1 into these bits on every write and have no reset, so synthesis replaces the flops by that constant"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "xb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled only by two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_reset", "u_control_crossing.fab_running"]
to = ["u_control_crossing.u_core_running_sync.stage[0]", "u_control_crossing.u_fab_running_sync.stage[0]"]
reason = "the synchronized core reset and the registered fabric reset, each seen in the other domain through a two-stage synchronizer that no reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.request", "u_control_crossing.status_seen"]
to = ["u_control_crossing.u_request_sync.stage[0]", "u_control_crossing.u_status_acknowledge_sync.stage[0]"]
reason = "toggles of the configuration request and of the status acknowledge, each a level held until the other side answers. The core side's synchronizers clear while the core is in reset or sees the fabric in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.last_seen", "u_control_crossing.need_configuration", "u_control_crossing.status_request"]
to = ["u_control_crossing.u_acknowledge_sync.stage[0]", "u_control_crossing.u_core_needs_sync.stage[0]",
      "u_control_crossing.u_status_request_sync.stage[0]"]
reason = "the configuration acknowledge (the core's last-seen request), the core's request for configuration after its reset, and the status request toggle, each a level held until the other side answers. The fabric side's synchronizers clear while fab_rst_n is low or the core is seen in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.hold_enable", "u_control_crossing.hold_tiles"]
to = ["u_control_crossing.core_enable", "u_control_crossing.core_tiles"]
reason = "holding copy of CONTROL and TILES, loaded in the edge that toggles the request and left unchanged until the acknowledge returns. The core copy loads only when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.status_hold"]
to = ["u_control_crossing.dropped", "u_control_crossing.results"]
reason = "status snapshot, loaded in the edge that toggles the status request and left unchanged until the acknowledge returns. The fabric's status words load only when the synchronized status request changes"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_partition_0.scan_in", "u_partition_1.scan_in", "u_partition_2.scan_in", "u_partition_3.scan_in",
      "u_partition_4.scan_in", "u_partition_5.scan_in", "u_partition_6.scan_in", "u_partition_7.scan_in"]
modes = ["func"]
reason = "partition chain inputs, asynchronous in func only because their paths are cut there. In func scan_en holds every scan flop on its functional D, so no scan_in value reaches a flop. In shift these ports are timed against core_clk"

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
