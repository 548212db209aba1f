source flow/settings/common.tcl
source [settings_file corners.tcl]

set corner $::env(CROSSBAR_CORNER)
set layout $::env(CROSSBAR_LAYOUT)
set output $::env(CROSSBAR_OUT)
set spef $::env(CROSSBAR_SPEF)
set source_pattern {*u_bundle_memory.u_regfile.u_macro}
set end_pattern {u_fit_crossbar.engine_entry_*}

# one corner a session, as sign-off times it
if {![dict exists $corners $corner]} { error "corner $corner is none of [dict keys $corners]" }
foreach path [list $layout $spef] {
  if {![file exists $path]} { error "no file $path" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach liberty [corner_liberty [dict get $corners $corner]] { read_liberty $liberty }
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

set report [open $output w]
proc line {text} {
  puts $::report $text
  puts $text
}

# the bundle memories' read outputs
set memories [get_cells $source_pattern]
if {![llength $memories]} { error "no bundle memory matches $source_pattern" }
set reads [get_pins -of_objects $memories -filter "direction == output"]
set ends [get_pins -hierarchical $end_pattern/D]
if {![llength $ends]} { error "no crossbar register matches $end_pattern" }

# Half-perimeter of each read net, and the buffers that repair put on it.
set block [ord::get_db_block]
set lengths {}
set buffered 0
foreach pin $reads {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set buffer 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set buffer 1 }
  }
  incr buffered $buffer
  set um [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  lappend lengths [list [get_full_name $pin] $um]
}
if {![llength $lengths]} { error "no connected read output" }
set lengths [lsort -real -decreasing -index 1 $lengths]
set total [tcl::mathop::+ {*}[lmap entry $lengths { lindex $entry 1 }]]

# worst paths from the reads into the crossbar registers
proc worst {delay} {
  set paths [find_timing_paths -from $::reads -to $::ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no $delay path from the bundle memories to the crossbar" }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
lassign [worst max] setup setup_from setup_to
lassign [worst min] hold hold_from hold_to

line "corner $corner, layout $layout"
line [format "read_nets %d buffered %d hpwl_max_um %.1f hpwl_mean_um %.1f longest %s" [llength $lengths] $buffered \
  [lindex $lengths 0 1] [expr {$total / [llength $lengths]}] [lindex $lengths 0 0]]
line [format "setup_ps %.1f from %s to %s" $setup $setup_from $setup_to]
line [format "hold_ps %.1f from %s to %s" $hold $hold_from $hold_to]
report_checks -from $reads -to $ends -path_delay max -digits 1 -fields {fanout cap}
close $report
