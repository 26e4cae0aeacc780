# Writes the latency balance of the top's trees at the slow corner: the core clock's flops against the
# partitions' flops (pin arrival plus the insertion delay of the partition view), and the through-bus
# stage groups against their mean.
proc report_clock_balance {file_name} {
  set file [open $file_name w]

  # insertion delay that the partition view gives its clock pin
  set view [open $::env(PARTITION_ABSTRACT)/kwle_partition_SS.lib]
  set text [read $view]
  close $view
  set insertion 0.0
  if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> rise]} {
    set insertion $rise
  }

  # core clock
  set top {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_partition_* [get_full_name $pin]]} continue
    lappend top [get_property $pin arrival_max_rise]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts $file [format "core_clk: %d top flops, latency mean %.1f ps, from %.1f to %.1f ps" [llength $top] $top_mean \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  set top_fast [lmap pin [all_registers -clock core_clk -clock_pins] {
    expr {[string match u_partition_* [get_full_name $pin]] ? [continue] : [get_property $pin arrival_min_rise]}
  }]
  puts $file [format "core_clk top flops, early arrival at the fast corner: mean %.1f ps, from %.1f to %.1f ps" \
    [expr {[tcl::mathop::+ {*}$top_fast] / [llength $top_fast]}] [tcl::mathfunc::min {*}$top_fast] \
    [tcl::mathfunc::max {*}$top_fast]]
  puts $file [format "partition insertion delay %.1f ps" $insertion]
  foreach pin [get_pins u_partition_*/core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    puts $file [format "  %-24s pin %.1f ps, flops %.1f ps, against top flops %+.1f ps" [get_full_name $pin] $arrival \
      [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $top_mean}]]
  }

  # through-bus stage groups
  set groups [dict create west {} middle {} east {}]
  set fast [dict create west {} middle {} east {}]
  foreach pin [all_registers -clock xb_clk -clock_pins] {
    if {[regexp {^u_through_bus/u_\w+_(west|middle|east)/} [get_full_name $pin] -> position]} {
      dict lappend groups $position [get_property $pin arrival_max_rise]
      dict lappend fast $position [get_property $pin arrival_min_rise]
    }
  }
  set means {}
  dict for {position arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $position $mean
    puts $file [format "xb_clk %-6s: %d flops, latency mean %.1f ps, from %.1f to %.1f ps" $position \
      [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set all [expr {[tcl::mathop::+ {*}[dict values $means]] / 3.0}]
  set spread 0.0
  dict for {position mean} $means {
    set spread [expr {max($spread, abs($mean - $all))}]
  }
  puts $file [format "xb_clk groups: mean %.1f ps, largest offset from it %.1f ps" $all $spread]
  set fast_means [dict map {position arrivals} $fast {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
  puts $file [format "xb_clk groups, early arrival at the fast corner: %s ps" \
    [join [dict values [dict map {position mean} $fast_means {format "%s %.1f" $position $mean}]] ", "]]
  close $file
}

# Writes worst and total negative slack of each clock, setup and hold, over all loaded corners.
proc report_clock_slack {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s %10s %10s %8s %10s %10s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach clock {core_clk xb_clk fab_clk} {
    set line [list $clock]
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
      set worst 1e9
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend line $worst $total $failing
    }
    puts $file [format "%-8s %10.1f %10.1f %8d %10.1f %10.1f %8d" {*}$line]
  }
  close $file
}
