# Sourced by route.tcl after detailed routing, with the design timed on extracted wires. LVT cells
# off the clock network take their RVT twin, those with the most setup slack first, in passes at
# falling slack levels. A batch that takes the worst setup slack below the margin goes back, and
# its halves are tried alone.
set block [ord::get_db_block]
set approved [read_list $approved_file]

proc vt_twin {master} { regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R }
proc vt_setup_wns {} { expr {[sta::worst_slack_cmd max] * 1e12} }
# worst setup slack at the cell's pins, in ps as the constraints give times
proc vt_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# cells of the clock network are left as the tree was balanced
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { dict set clock_cells [$inst getName] 1 }
}

proc vt_swap {names to_twin} {
  foreach name $names {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set target [expr {$to_twin ? [vt_twin $master] : [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L]}]
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
}
proc vt_try {names} {
  if {![llength $names]} { return 0 }
  vt_swap $names 1
  if {[vt_setup_wns] >= $::vt_margin} { return [llength $names] }
  vt_swap $names 0
  if {[llength $names] <= $::vt_smallest_batch} { return 0 }
  set half [expr {[llength $names] / 2}]
  expr {[vt_try [lrange $names 0 [expr {$half - 1}]]] + [vt_try [lrange $names $half end]]}
}

set vt_margin [expr {min($route_recover_margin, [vt_setup_wns])}]
set vt_smallest_batch 25
set swapped 0
foreach level $route_recover_levels {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [dict exists $clock_cells $name] || [string match $spare_prefix* $name]} continue
    if {[vt_twin $master] ni $approved} continue
    if {[vt_slack [get_cells $name]] >= $level} { lappend names $name }
  }
  set count [vt_try $names]
  incr swapped $count
  puts [format "route: threshold swaps at %d ps of slack: %d of %d cells, setup %.1f ps" $level $count [llength $names] [vt_setup_wns]]
}
puts "route: power recovery swapped $swapped cells to RVT"
