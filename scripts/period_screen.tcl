source flow/settings/common.tcl
source [settings_file corners.tcl]

set layout $::env(SCREEN_LAYOUT)
set parasitics $::env(SCREEN_SPEF)
set output $::env(SCREEN_OUT)
set slack_max $::env(SCREEN_SLACK_MAX)
set corner ss

# one corner a session, as sign-off times it
foreach path [concat $layout $parasitics $sdc_file] {
  if {![file exists $path]} { error "period screen: no file $path" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach liberty [corner_liberty [dict get $corners $corner]] { read_liberty $liberty }
read_db $layout

# The wires come before the constraints, whose port delays count from the registers' mean clock arrival.
if {$parasitics eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $sdc_file

# every setup end below the slack limit, with its path's start, clocks and logic depth
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "none" }
  return [get_name $clock]
}

set handle [open $output w]
puts $handle [join {end start source_clock target_clock slack_ps arrival_ps levels} \t]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack] {
  set levels 0
  set start [get_full_name [$path_end startpoint]]
  set launched 0
  foreach pin [[$path_end path] pins] {
    if {!$launched} {
      set launched [expr {[get_full_name $pin] eq $start}]
      continue
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {[get_property [$pin instance] is_sequential] || [get_property [$pin instance] is_memory]} continue
    incr levels
  }
  puts $handle [join [list [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]] \
    [clock_name [$path_end source_clk]] [clock_name [$path_end target_clk]] \
    [format %.1f [expr {[$path_end slack] * 1e12}]] [format %.1f [expr {[$path_end data_arrival_time] * 1e12}]] $levels] \t]
  incr count
}
close $handle
puts "period screen: $count ends below $slack_max ps at SS in $output, worst [sta::format_time [sta::worst_slack_cmd max] 1]"

# full reports of chosen ends, for their budgets
if {[info exists ::env(SCREEN_ENDS)] && $::env(SCREEN_ENDS) ne ""} {
  set report $::env(SCREEN_REPORT)
  file delete $report
  set handle [open $::env(SCREEN_ENDS)]
  set ends [split [string trim [read $handle]] \n]
  close $handle
  proc path_point {name} {
    set point [get_ports -quiet $name]
    if {![llength $point]} { set point [get_cells -quiet [file dirname $name]] }
    if {![llength $point]} { error "period screen: no port or cell for $name" }
    return $point
  }
  foreach line $ends {
    lassign $line start end
    set to [get_pins -quiet $end]
    if {![llength $to]} { set to [path_point $end] }
    report_checks -path_delay max -from [path_point $start] -to $to -format full_clock_expanded -fields {input_pins} \
      -digits 1 >> $report
  }
  puts "period screen: [llength $ends] paths reported in $report"
}
