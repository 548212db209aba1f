# Sourced by place.tcl after timing repair, with the design loaded and timed.
set block [ord::get_db_block]
set physical [read_list [file join [file dirname $approved_file] physical.txt]]
set approved [read_list $approved_file]

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return $flavour }
  return ""
}
proc twin {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour
}
proc setup_wns {} { sta::worst_slack_cmd max }
proc setup_tns {} { sta::total_negative_slack_cmd max }

# The share counts standard cells other than taps, fillers and decaps, as the cell list check does.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master in $physical} continue
  incr counted
  if {[flavour_of $master] eq "SL"} { incr slvt }
}
set budget [expr {int(floor($slvt_limit * $counted)) - $slvt}]
puts "slvt swap: $slvt of $counted cells are SLVT, room for $budget more"

# After the tree, failing paths run through the clock network, whose cells stay as built. A clock
# gate's output net is not marked as a clock, so the gates are kept by their master.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set kept [[$iterm getInst] getName] 1 }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]]} { dict set kept [$inst getName] 1 }
}

# Cells on failing paths move to SLVT, those on the most and worst paths first.
set original {}
set passes 0
set best_wns [setup_wns]
set best_tns [setup_tns]
while {$budget > 0} {
  set scores {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $slvt_paths -endpoint_path_count 1 -sort_by_slack] {
    set weight [expr {-[$path_end slack]}]
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {$name eq "" || [dict exists $kept [[sta::sta_to_db_inst $inst] getName]] || [string match $spare_prefix* $name]} continue
      set master [get_property $inst ref_name]
      if {[flavour_of $master] ni {R L} || [twin $master SL] ni $approved} continue
      dict incr scores $name [expr {max(1, round($weight * 1e12))}]
    }
  }
  if {![dict size $scores]} break
  set chosen [lrange [lsort -integer -decreasing -stride 2 -index 1 $scores] 0 [expr {2 * min($slvt_batch, $budget) - 1}]]
  foreach {name score} $chosen {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    dict set original $name $master
    replace_cell $inst [lindex [get_lib_cells */[twin $master SL]] 0]
    incr budget -1
  }
  incr passes
  set wns [setup_wns]
  set tns [setup_tns]
  puts "slvt swap: pass $passes, [expr {[llength $chosen] / 2}] cells, WNS [sta::format_time $wns 1] TNS [sta::format_time $tns 1]"
  if {$wns <= $best_wns && $tns <= $best_tns} break
  set best_wns [expr {max($wns, $best_wns)}]
  set best_tns [expr {max($tns, $best_tns)}]
}

# Recovery: swapped cells with slack to spare on every pin go back, in batches that must not cost slack.
set spare {}
dict for {name master} $original {
  set inst [get_cells $name]
  set slack {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend slack [get_property $pin slack_max]
  }
  set slack [tcl::mathfunc::min {*}[lmap value $slack { expr {$value eq "INF" || $value eq "" ? 1e9 : $value} }]]
  if {$slack > $recovery_slack} { lappend spare [list $slack $name $master] }
}
set recovered 0
set spare [lsort -real -decreasing -index 0 $spare]
for {set begin 0} {$begin < [llength $spare]} {incr begin $slvt_batch} {
  set batch [lrange $spare $begin [expr {$begin + $slvt_batch - 1}]]
  set before [setup_wns]
  foreach entry $batch {
    lassign $entry - name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  if {[setup_wns] < $before - 1e-12} {
    foreach entry $batch {
      lassign $entry - name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */[twin $master SL]] 0]
    }
    break
  }
  incr recovered [llength $batch]
}
puts "slvt swap: [dict size $original] cells moved to SLVT, $recovered moved back"
