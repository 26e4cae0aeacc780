read_db $::env(INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# ASAP7's mux-scan flops have other pins than the plain ones, so odb can't swap the master in place:
# each flop is rebuilt on its scan twin under the same name. The scan input takes the flop's own D
# until the chains are stitched, which leaves the flop's function unchanged in both modes.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] "${name}_scan"]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped"

global_connect

write_db $::env(OUTPUT)
