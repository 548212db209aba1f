# Sourced by route.tcl after detailed routing, with the design timed on extracted wires. Hold cells
# whose paths keep the margin without them come out, their nets are routed again, and hold is timed
# again on the new extraction. Where an end then misses, hold repair mends it and routing runs once more.
set block [ord::get_db_block]

proc eco_extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::pnr_dir/8_route_eco.spef
  foreach corner [dict keys $::corners] { read_spef -corner $corner $::pnr_dir/8_route_eco.spef }
  expr {[sta::worst_slack_cmd min] * 1e12}
}
eco_extract

proc eco_ps {value} { expr {$value eq "" || $value eq "INF" ? 1e9 : $value} }
proc eco_arrival {pin} {
  set early 1e9
  foreach edge {rise fall} { set early [expr {min($early, [eco_ps [get_property $pin arrival_min_$edge]])}] }
  return $early
}

# A cell's hold slack less its own delay, the early arrival gained from input to output, is what its
# paths would keep without it. Cells on one path share it, so each batch is timed in a trial with its
# cells gone, and a batch that takes hold below the margin is taken back and its halves tried alone.
set candidates {}
set drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  if {[[[$inst findITerm A] getNet] getFirstOutput] eq "NULL"} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  dict set drivers $name [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  set output [get_pins $name/Y]
  set kept [expr {[eco_ps [get_property $output slack_min]] - ([eco_arrival $output] - [eco_arrival [get_pins $name/A]])}]
  if {$kept >= $hold_eco_margin} { lappend candidates [list $kept $name] }
}
set floor [expr {min($hold_eco_margin, [sta::worst_slack_cmd min] * 1e12)}]
proc eco_try {names} {
  if {![llength $names]} { return {} }
  begin_trial
  if {![catch {remove_buffers $names}] && [sta::worst_slack_cmd min] * 1e12 >= $::floor} {
    end_trial -keep
    return $names
  }
  end_trial -undo
  if {[llength $names] <= $::hold_eco_smallest_batch} { return {} }
  set half [expr {[llength $names] / 2}]
  concat [eco_try [lrange $names 0 [expr {$half - 1}]]] [eco_try [lrange $names $half end]]
}
global_route -start_incremental
set ordered [lmap entry [lsort -real -decreasing -index 0 $candidates] { lindex $entry 1 }]
set removed {}
for {set begin 0} {$begin < [llength $ordered]} {incr begin $hold_eco_batch} {
  set batch {}
  foreach name [lrange $ordered $begin [expr {$begin + $hold_eco_batch - 1}]] {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { lappend batch $name }
  }
  lappend removed {*}[eco_try $batch]
}
puts "hold eco: [llength $candidates] hold cells would keep $hold_eco_margin ps without them, [llength $removed] taken out"
if {![llength $removed]} { error "hold eco: no hold cell could be taken out" }

# the merged nets are routed again
set merged {}
set gone [dict create {*}[concat {*}[lmap name $removed { list $name 1 }]]]
foreach name $removed {
  lassign [dict get $drivers $name] driver pin
  while {[dict exists $gone $driver]} { lassign [dict get $drivers $driver] driver pin }
  set net [[[$block findInst $driver] findITerm $pin] getNet]
  if {[dict exists $merged $net]} continue
  dict set merged $net 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# The adjusted capacities served the first routing. The few edges that the merged nets take over them
# have free tracks, and detailed routing reports any violation.
global_route -end_incremental
detailed_route -output_drc $pnr_dir/8_route_eco_drc.rpt -verbose 1
set hold [eco_extract]
puts [format "hold eco: hold %.1f ps, setup %.1f ps after routing again" $hold [expr {[sta::worst_slack_cmd max] * 1e12}]]
if {$hold < 0} {
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_eco_mend_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/8_route_eco_drc.rpt -verbose 1
  set hold [eco_extract]
  puts [format "hold eco: %d cells mended hold to %.1f ps" [expr {[llength [$block getInsts]] - $before}] $hold]
}
