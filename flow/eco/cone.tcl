source flow/common/lefs.tcl
read_lef $::env(PARTITION_ABSTRACT)/kwle_partition.lef
read_verilog $::env(NETLIST)
link_design kwle
set block [ord::get_db_block]

# fan-in cone of the changed registers
# The cone runs back from each register's D pin through combinational cells and ends at a register, a
# block or a port. Those ends keep their names in the released database, so the cone is written against
# them: a net of the cone is either new or the output of such an end.
proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

set registers [lsort [lmap inst [$block getInsts] {
  expr {[regexp $::env(REGISTERS) [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $registers] == 0} {
  error "cone: no register matches $::env(REGISTERS)"
}

set cells [dict create]
set ends [dict create]
set visited [dict create]
set roots {}
set pending {}
foreach register $registers {
  set net [[$register findITerm D] getNet]
  lappend roots [$register getName] [$net getName]
  lappend pending $net
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set bterms [$net getBTerms]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" && [llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
    dict set ends [$net getName] [list port [[lindex $bterms 0] getName]]
    continue
  }
  if {$driver eq ""} {
    error "cone: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  if {[is_end $inst]} {
    dict set ends [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cells [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend pending $pin_net
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# cone file, read by the ECO stage
set file [open $::env(OUTPUT) w]
puts $file "# written by flow/eco/cone.tcl from $::env(NETLIST)"
puts $file [list set cone_roots $roots]
puts $file [list set cone_ends $ends]
puts $file "set cone_cells {"
foreach name [lsort [dict keys $cells]] {
  puts $file "  [list $name {*}[dict get $cells $name]]"
}
puts $file "}"
close $file
puts "cone: [llength $registers] registers, [dict size $cells] cells, [dict size $ends] ends"
