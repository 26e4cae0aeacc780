include = ["signoff/kwle.limits.toml", "signoff/kwle_power.toml", "signoff/kwle_checks.toml"]
# the patched copy of the RTL and the top bench (make eco1-source)
design = "$source/designs/kwle.json"

[vars]
source = "build/eco1/source"
top = "build/eco1"
abstract = "build/partition/views"

[files]
synth = "$top/orfs/results/asap7/kwle/base/1_2_yosys.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# The ECO starts from release 1.0's final top and changes only the fan-in cone of u_distributor.dropped.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the cells of the old cone that drive nothing once the new cone is in (reports/eco1_removed.txt of the ECO stage)
except = [
  "u_distributor._5158_", "u_distributor._5159_", "u_distributor._5160_", "u_distributor._5161_",
  "u_distributor._5162_", "u_distributor._5163_", "u_distributor._5166_", "u_distributor._5167_",
  "u_distributor._5168_", "u_distributor._5169_", "u_distributor._5170_", "u_distributor._5171_",
  "u_distributor._5172_", "u_distributor._5173_", "u_distributor._5174_", "u_distributor._5175_",
  "u_distributor._5176_", "u_distributor._5177_", "u_distributor._5178_", "u_distributor._5179_",
  "u_distributor._5180_", "u_distributor._8023_", "u_distributor._8024_", "u_distributor._8025_",
  "u_distributor.place17258", "u_distributor.place17259", "u_distributor.place17260",
  "u_distributor.place17370", "u_distributor.place17371", "u_distributor.place17372"
]
reason = "ECO 1 adds the resynthesized cone of the dropped count in free sites and removes the cells of the old cone that no longer drive anything, so every cell of release 1.0 that stays keeps its place, and ports, pins, outline and clock tree are unchanged"

# targets of the ECO, set from the resynthesized cone: 78 cells between 34 ends and the 8 registers, and 75
# cells behind the registers in the released database. The stage adds the cone and the repairs of its
# nets, at most 22 cells, and may remove only cells of the old cone.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 78
max = 100

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "nets_rerouted"
max = 400
