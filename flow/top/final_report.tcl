source flow/common/libraries.tcl
read_liberty -corner slow $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib
read_liberty -corner fast $::env(PARTITION_ABSTRACT)/kwle_partition_FF.lib
read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# sign-off parasitics
proc read_signoff_parasitics {corner spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  if {![info exists divider]} {
    error "$spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
read_signoff_parasitics slow $::env(SPEF_SLOW)
read_signoff_parasitics fast $::env(SPEF_FAST)

# constraints, function mode
# The SDC is read after the parasitics, as in the repair stage, because the port delays refer to a
# register clock pin that it picks at the mean arrival. The parasitics are read once more so that the
# SDC's port loads are timed.
set ::clock_tree_built 1
read_sdc constraints/kwle.sdc
set_propagated_clock [all_clocks]
read_signoff_parasitics slow $::env(SPEF_SLOW)
read_signoff_parasitics fast $::env(SPEF_FAST)

# annotation
# A driver may lack parasitics only where no other pin is on its net: on route 14 these are 45 unused
# input ports and the outputs of the tree's 60 dummy loads. Any other unannotated driver ends the report.
report_parasitic_annotation -report_unannotated > $reports/final_annotation.rpt
set file [open $reports/final_annotation.rpt]
set lines [split [string trim [read $file]] \n]
close $file
set counts [regexp -all -inline {Found (\d+) (?:unannotated|partially unannotated) drivers} [join $lines \n]]
if {[llength $counts] != 4} {
  error "cannot read $reports/final_annotation.rpt"
}
set unannotated [lindex $counts 1]
set partial [lindex $counts 3]
set loaded {}
set bare 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  } elseif {[regexp {^(.+)/([^/]+)$} $name -> instance terminal] && [set inst [$block findInst $instance]] ne "NULL"
      && [set pin [$inst findITerm $terminal]] ne "NULL"} {
    set net [$pin getNet]
  } else {
    error "unannotated driver $name is no pin or port of the design"
  }
  incr bare
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
if {$bare != $unannotated + $partial} {
  error "$reports/final_annotation.rpt lists $bare drivers against $unannotated unannotated and $partial partial"
}
puts "annotation: $unannotated unannotated drivers, $partial partially, [llength $loaded] of them with loads"
if {$partial || [llength $loaded]} {
  error "parasitics missing on loaded nets: [lrange $loaded 0 9]"
}

# clock latency
# Each latency is taken midway between the early and the late arrival of the rising clock at one corner,
# as the sign-off clock check takes it, because the 5% derate moves the late arrival alone about 36 ps.
proc clock_latency {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at name] && $at eq $corner && $name eq $clock} {
        dict set found $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    error "no propagated $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [list [dict get $found min] [dict get $found max]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc summary {values} {
  format "mean %.1f ps, from %.1f to %.1f ps" [mean $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]
}

proc report_clock_balance {file_name} {
  set file [open $file_name w]

  # core clock
  set top {slow {} fast {}}
  set late {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_partition_* [get_full_name $pin]]} continue
    foreach corner {slow fast} {
      lassign [clock_latency $pin core_clk $corner] early arrival
      dict lappend top $corner [expr {($early + $arrival) / 2}]
      if {$corner eq "slow"} {
        lappend late $arrival
      }
    }
  }
  puts $file [format "core_clk top flops: %d, latency at SS %s" [llength $late] [summary [dict get $top slow]]]
  puts $file [format "core_clk top flops, latency at FF %s" [summary [dict get $top fast]]]

  # partitions against the top's flops, on late arrivals at SS
  set view [open $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in the partition view"
  }
  set late_mean [mean $late]
  puts $file [format "core_clk top flops, late arrival at SS mean %.1f ps; partition view insertion delay %.1f ps" \
    $late_mean $insertion]
  foreach pin [get_pins u_partition_*/core_clk] {
    set arrival [lindex [clock_latency $pin core_clk slow] 1]
    puts $file [format "  %-24s pin %.1f ps, flops %.1f ps, against top flops %+.1f ps" [get_full_name $pin] \
      $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $late_mean}]]
  }

  # through-bus stage groups
  foreach corner {slow fast} {
    set groups {west {} middle {} east {}}
    foreach pin [all_registers -clock xb_clk -clock_pins] {
      if {[regexp {^u_through_bus/u_\w+_(west|middle|east)/} [get_full_name $pin] -> position]} {
        dict lappend groups $position [tcl::mathop::+ {*}[clock_latency $pin xb_clk $corner]]
      }
    }
    set means {}
    dict for {position latencies} $groups {
      set latencies [lmap latency $latencies {expr {$latency / 2}}]
      dict set means $position [mean $latencies]
      puts $file [format "xb_clk %-6s at %s: %d flops, latency %s" $position [dict get {slow SS fast FF} $corner] \
        [llength $latencies] [summary $latencies]]
    }
    set all [mean [dict values $means]]
    set offset 0.0
    dict for {position group} $means {
      set offset [expr {max($offset, abs($group - $all))}]
    }
    puts $file [format "xb_clk groups at %s: mean %.1f ps, largest offset from it %.1f ps" \
      [dict get {slow SS fast FF} $corner] $all $offset]
    lappend ::through_bus_offsets $offset
  }
  close $file
}

# Worst and total negative slack and failing endpoints of each clock, setup and hold, at each corner.
proc report_clock_slack {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s %-6s %10s %10s %8s %10s %10s %8s" clock corner setup_wns setup_tns failing \
    hold_wns hold_tns failing]
  foreach clock {core_clk xb_clk fab_clk} {
    foreach corner {slow fast} {
      set line [list $clock $corner]
      foreach delay {max min} {
        set worst 1e9
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [get_property $path slack]
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst == 1e9} {
          error "no $delay paths of $clock at the $corner corner"
        }
        lappend line $worst $total $failing
      }
      puts $file [format "%-8s %-6s %10.1f %10.1f %8d %10.1f %10.1f %8d" {*}$line]
    }
  }
  close $file
}

# reports
# The balance reads arrivals that only a full timing update has found, so it comes after the slacks.
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 > $reports/final_hold.rpt
report_tns -digits 1 > $reports/final_tns.rpt
report_clock_slack $reports/final_clocks.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
set through_bus_offsets {}
report_clock_balance $reports/final_balance.rpt
foreach report {final_wns final_tns final_hold final_clocks final_skew final_balance} {
  set file [open $reports/$report.rpt]
  puts [string trim [read $file]]
  close $file
}

# through-bus stage groups
# The specification holds each stage group's mean latency within 30 ps of the mean of the three. A miss
# leaves no balance report, so make does not take the step as made.
set limit 30.0
foreach offset $through_bus_offsets corner {SS FF} {
  if {$offset > $limit} {
    file delete $reports/final_balance.rpt
    error [format "through-bus: FAIL, a stage group lies %.1f ps from the mean at %s, over %.0f ps" $offset $corner $limit]
  }
}
puts [format "through-bus: stage groups within %.1f ps (SS) and %.1f ps (FF) of their mean, limit %.0f ps" \
  {*}$through_bus_offsets $limit]
