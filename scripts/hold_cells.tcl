source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file cts.tcl]
set_thread_count $threads

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set layout [setting HOLD_REPORT_LAYOUT $pnr_dir/9_final.odb]
set parasitics [setting HOLD_REPORT_SPEF $pnr_dir/final.spef]
set placed_def [setting HOLD_REPORT_PLACED $pnr_dir/6_place.def]
set tree_def [setting HOLD_REPORT_TREES $pnr_dir/7_cts.def]
set output [setting HOLD_REPORT_OUT $pnr_dir/hold_cells.rpt]
set corner ff
file delete $output
foreach input [concat $layout $parasitics $placed_def $tree_def] {
  if {![file readable $input]} { error "hold report: cannot read $input" }
}

# Repair names each hold cell hold<n> and gives it a buffer. A name of that form on any other
# master, or one already present at placement, means the pattern no longer tells them apart.
set hold_name {^hold\d+$}
set hold_master {^(BUF|HB|DLY)}

# end groups in order of precedence, matched against instance/pin
set end_groups {
  {bundle memories, slots 0 and 1} {^g_slot\[[01]\]\.u_bundle_memory\..*u_macro/}
  {bundle memories, slots 2 and 3} {^g_slot\[[23]\]\.u_bundle_memory\..*u_macro/}
  {bundle memories, slots 4 and 5} {^g_slot\[[45]\]\.u_bundle_memory\..*u_macro/}
  {bundle memories, slots 6 and 7} {^g_slot\[[67]\]\.u_bundle_memory\..*u_macro/}
  {track buffer memories, bank 0} {^u_track_buffer\.g_bank\[0\]\..*u_macro/}
  {track buffer memories, bank 1} {^u_track_buffer\.g_bank\[1\]\..*u_macro/}
  {track buffer memories, bank 2} {^u_track_buffer\.g_bank\[2\]\..*u_macro/}
  {track buffer memories, bank 3} {^u_track_buffer\.g_bank\[3\]\..*u_macro/}
  {lane tables} {^g_lane\[\d+\]\..*u_macro/}
  {scan shift-in} {/SI$}
  {clock gate enables} {\.u_cell/(ENA|SE)$}
  {gatherer sum banks} {^u_cone_gather\.g_seed\[\d+\]\.g_bank\[}
  {gatherer entries} {^u_cone_gather\.g_seed\[\d+\]\.g_entry\[}
  {gatherer, other registers} {^u_cone_gather\.}
  {crossbar engine entry registers} {^u_fit_crossbar\.}
  {fit engines} {^g_engine\[}
  {pair selector} {^u_pair_selector\.}
  {track lanes} {^g_lane\[}
  {track buffer control} {^u_track_buffer\.}
  {bundle memory control} {^g_slot\[}
  {seed link} {^u_seed_link\.}
  {AXI slave, registers, table loader} {^u_(axi_lite_slave|register_file|table_loader)\.}
  {reset synchronisers} {^u_\w+_reset\.}
}

# start groups: ports by interface, SRAM reads by memory, registers by unit and clock
set port_groups {
  {track inputs} {^trk_}
  {seed link inputs} {^seed_}
  {AXI inputs} {^axi_}
  {scan inputs} {^scan_}
}
set read_groups {
  {bundle memory reads} {^g_slot\[}
  {track buffer reads} {^u_track_buffer\.}
  {lane table reads} {^g_lane\[}
}
set units {
  {gatherer} {^u_cone_gather\.}
  {crossbar} {^u_fit_crossbar\.}
  {fit engines} {^g_engine\[}
  {pair selector} {^u_pair_selector\.}
  {track lanes} {^g_lane\[}
  {track buffer} {^u_track_buffer\.}
  {bundle memories} {^g_slot\[}
  {seed link} {^u_seed_link\.}
  {AXI slave, registers, table loader} {^u_(axi_lite_slave|register_file|table_loader)\.}
  {reset synchronisers} {^u_\w+_reset\.}
}

proc first_match {groups name} {
  foreach {label pattern} $groups {
    if {[regexp $pattern $name]} { return $label }
  }
  return ""
}

proc end_group {pin} {
  if {[$pin is_top_level_port]} { return "output ports" }
  first_match $::end_groups [get_full_name $pin]
}

proc start_group {path_end} {
  set pin [$path_end startpoint]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} { return [first_match $::port_groups $name] }
  set cell [sta::sta_to_db_inst [$pin instance]]
  if {[[$cell getMaster] isBlock]} { return [first_match $::read_groups $name] }
  set unit [first_match $::units $name]
  if {$unit eq ""} { return "" }
  return "$unit ([get_name [$path_end source_clk]])"
}

# component names of a DEF, read up to the end of its COMPONENTS section
proc def_components {path pattern} {
  set handle [open $path]
  set names {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+(\S+)} $line -> name] && [regexp $pattern $name]} { dict set names $name 1 }
  }
  close $handle
  if {!$inside} { error "hold report: $path has no COMPONENTS section" }
  return $names
}

read_corner_views
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file

# A layout from before routing, given no parasitics, is timed on the wires that the clock tree stage estimates.
if {$parasitics eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  foreach scene [dict keys $corners] { read_spef -corner $scene $parasitics }
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# hold cells of the layout
set holds {}
foreach inst [$block getInsts] {
  if {![regexp $hold_name [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp $hold_master $master]} { error "hold report: [$inst getName] is a $master, not a buffer" }
  dict set holds [$inst getName] $inst
}
if {![dict size $holds]} { error "hold report: $layout has no cell named like $hold_name" }
set early [def_components $placed_def $hold_name]
if {[dict size $early]} { error "hold report: [dict size $early] cells of $placed_def are named like hold cells" }
set tree_holds [def_components $tree_def $hold_name]

# Registers, macros and ports that a net reaches forward, through hold cells and logic, up to
# a depth and a count that keep a wide cone from running away.
proc reached_ends {net depth} {
  if {$net eq "NULL"} { return {} }
  if {$depth > 8} { return {+more} }
  set ends {}
  foreach bterm [$net getBTerms] { lappend ends [string map {\\ ""} [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend ends [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { lappend ends {*}[reached_ends [$out getNet] [expr {$depth + 1}]] }
    }
    if {[llength $ends] > 256} {
      lappend ends +more
      break
    }
  }
  lsort -unique $ends
}

proc ps {seconds} { expr {$seconds * 1e12} }

# Figures of a hold path in ps. The launch clock comes from the skew that the path end gives,
# so that common path pessimism is counted once, on the capture side.
proc path_figures {path_end} {
  set required [ps [$path_end data_required_time]]
  set arrival [ps [$path_end data_arrival_time]]
  set capture [ps [$path_end target_clk_arrival]]
  set crpr [ps [$path_end crpr]]
  set margin [ps [$path_end margin]]
  set points [$path_end points]
  set start [$path_end startpoint]
  if {[$start is_top_level_port]} {
    set launch [ps [[lindex $points 0] arrival]]
  } else {
    set launch [expr {[ps [$path_end clk_skew]] + $required - $margin}]
  }
  set hold_delay 0.0
  set hold_count 0
  set entry ""
  foreach point $points {
    set pin [$point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || ![dict exists $::holds [get_full_name $inst]]} continue
    if {[get_property $pin direction] eq "input"} {
      set entry [ps [$point arrival]]
    } elseif {$entry ne ""} {
      set hold_delay [expr {$hold_delay + [ps [$point arrival]] - $entry}]
      incr hold_count
      set entry ""
    }
  }
  dict create slack [ps [$path_end slack]] launch $launch capture [expr {$capture + $crpr}] \
    skew [expr {$capture + $crpr - $launch}] data [expr {$arrival - $launch}] hold_delay $hold_delay \
    hold_count $hold_count margin $margin crpr [expr {0.0 - $crpr}] uncertainty [expr {$required - $capture - $crpr - $margin}]
}

proc worst_path {args} {
  lindex [find_timing_paths -scenes $::corner -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

# each cell by the worst hold path through it
set cells {}
set unclassified {}
dict for {name inst} $holds {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set stage [expr {[dict exists $tree_holds $name] ? "7_cts" : "8_route"}]
  set reached [reached_ends [[$inst findITerm Y] getNet] 0]
  set record [dict create master [$master getName] area $area stage $stage]
  set path_end [worst_path -through [get_pins $name/Y]]
  if {$path_end eq ""} {
    lappend unclassified "$name: no timed hold path at $corner through it"
    continue
  }
  set end_pin [$path_end pin]
  set end [get_full_name $end_pin]
  if {$end ni $reached && "+more" ni $reached} {
    lappend unclassified "$name: its worst hold path ends at $end, which its output does not reach"
    continue
  }
  set group [end_group $end_pin]
  set start [start_group $path_end]
  if {$group eq "" || $start eq ""} {
    lappend unclassified "$name: no group for [get_full_name [$path_end startpoint]] to $end"
    continue
  }
  dict set record end $end
  dict set record group $group
  dict set record start [get_full_name [$path_end startpoint]]
  dict set record start_group $start
  dict set record from [expr {[[$path_end startpoint] is_top_level_port] ? [$path_end startpoint] : [[$path_end startpoint] instance]}]
  dict set record end_pin $end_pin
  set record [dict merge $record [path_figures $path_end]]
  dict set cells $name $record
}
if {[llength $unclassified]} {
  puts [join [lrange $unclassified 0 19] \n]
  error "hold report: [llength $unclassified] of [dict size $holds] hold cells unclassified"
}

# the same paths with the derates of the constraints taken out, then put back
unset_timing_derate
dict for {name record} $cells {
  set path_end [worst_path -from [dict get $record from] -through [get_pins $name/Y] -to [dict get $record end_pin]]
  if {$path_end eq ""} { error "hold report: the path through $name is lost without derates" }
  set flat [path_figures $path_end]
  dict set cells $name derate_data [expr {[dict get $flat data] - [dict get $record data]}]
  dict set cells $name derate_clock [expr {[dict get $record skew] - [dict get $flat skew]}]
}
read_sdc $sdc_file

# Each endpoint keeps the cell of its longest chain, so that a chain counts once in the path figures.
set endpoints {}
dict for {name record} $cells {
  set end [dict get $record end]
  if {![dict exists $endpoints $end] || [dict get $record hold_delay] > [dict get $cells [dict get $endpoints $end] hold_delay]} {
    dict set endpoints $end $name
  }
}

# The layout before repair is this one without its hold cells. Their wires cannot be extracted,
# so both are timed on wires estimated from placement, with the cells and without them.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set before {}
dict for {end name} $endpoints {
  set path_end [worst_path -to [dict get $cells $name end_pin]]
  if {$path_end eq ""} { error "hold report: $end has no hold path on estimated wires" }
  dict set before $end estimated [ps [$path_end slack]]
}
set instances [llength [$block getInsts]]
remove_buffers [get_cells [dict keys $holds]]
if {[llength [$block getInsts]] != $instances - [dict size $holds]} {
  error "hold report: removing the hold cells left [llength [$block getInsts]] of $instances instances"
}
estimate_parasitics -placement
dict for {end name} $endpoints {
  set path_end [worst_path -to [dict get $cells $name end_pin]]
  if {$path_end eq ""} { error "hold report: $end has no hold path without its hold cells" }
  dict set before $end [dict merge [dict get $before $end] [path_figures $path_end] \
    [dict create start [get_full_name [$path_end startpoint]]]]
}

# scan hops, through the buffers and inverters between two flops, and whether both flops share a clock net
proc shift_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return $inst }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set hops [dict create all 0 apart 0 served 0 served_apart 0]
foreach inst [$block getInsts] {
  set shift_in [$inst findITerm SI]
  if {$shift_in eq "NULL"} continue
  set previous [shift_source [$shift_in getNet]]
  if {$previous eq ""} continue
  set apart [expr {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
  set served [dict exists $endpoints [string map {\\ ""} [$inst getName]]/SI]
  dict incr hops all
  dict incr hops apart $apart
  dict incr hops served $served
  dict incr hops served_apart [expr {$served && $apart}]
}

proc median {values} {
  if {![llength $values]} { return 0.0 }
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} { return [lindex $values $middle] }
  expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2}
}
proc sum {values} { tcl::mathop::+ 0.0 {*}$values }
proc count {values test} { llength [lmap value $values { if {![expr $test]} continue; set value }] }

set groups {}
dict for {name record} $cells { dict lappend groups [dict get $record group] $name }
set order [lmap {group size} [lsort -integer -decreasing -stride 2 -index 1 [dict map {group names} $groups { llength $names }]] { set group }]
proc group_ends {group} {
  set ends {}
  dict for {end name} $::endpoints {
    if {[dict get $::cells $name group] eq $group} { lappend ends $end }
  }
  return $ends
}
proc before {ends key} { lmap end $ends { dict get $::before $end $key } }
proc need {ends} { lmap slack [before $ends slack] { expr {-$slack} } }
proc now {ends key} { lmap end $ends { dict get $::cells [dict get $::endpoints $end] $key } }
proc derate {ends} { lmap data [now $ends derate_data] clock [now $ends derate_clock] { expr {$data + $clock} } }

set lines {}
proc line {args} { lappend ::lines [format {*}$args] }

set stage_counts [dict create 7_cts 0 8_route 0]
set masters {}
dict for {name record} $cells {
  dict incr stage_counts [dict get $record stage]
  dict incr masters [dict get $record master]
}
set all_ends [dict keys $endpoints]
proc spare {names} {
  llength [lmap name $names { if {[dict get $::before [dict get $::cells $name end] slack] < $::hold_margin} continue; set name }]
}
line "hold cells of %s at %s, wires %s" $layout $corner [expr {$parasitics eq "" ? "estimated from placement" : "extracted in $parasitics"}]
line "cells named like %s: %d, all classified" $hold_name [dict size $cells]
line "by stage: %d from the clock tree stage (of %d it saved), %d from routing" [dict get $stage_counts 7_cts] \
  [dict size $tree_holds] [dict get $stage_counts 8_route]
line "by master: %s" [join [lmap {master size} [lsort -integer -decreasing -stride 2 -index 1 $masters] { string cat $master " " $size }] ", "]
line "area: %.2f um2" [sum [lmap record [dict values $cells] { dict get $record area }]]
line "endpoints served: %d, of which %d miss hold and %d the repair margin of %s ps without the cells" [llength $all_ends] \
  [count [before $all_ends slack] {$value < 0}] [count [before $all_ends slack] {$value < $::hold_margin}] $hold_margin
set tree_names [lmap name [dict keys $cells] { if {[dict get $cells $name stage] ne "7_cts"} continue; set name }]
line "cells at endpoints that meet the margin without any: %d, %d of them from the clock tree stage" \
  [spare [dict keys $cells]] [spare $tree_names]
line "endpoints below the margin without the cells if the pessimism removed on the common clock path is not credited: %d" \
  [llength [lmap end $all_ends { if {[dict get $before $end slack] - [dict get $before $end crpr] >= $hold_margin} continue; set end }]]
line "scan hops from flop to flop: %d, %d of them between flops on different clock nets; %d served by hold cells, %d of these apart" \
  [dict get $hops all] [dict get $hops apart] [dict get $hops served] [dict get $hops served_apart]
line "present slack with the cells, median over the endpoints: %.1f ps on estimated wires, %.1f ps on extracted wires" \
  [median [before $all_ends estimated]] [median [now $all_ends slack]]
line ""
line "Columns: cells of each end group, from the clock tree stage and from routing, their area, the endpoints they"
line "serve and the cells at endpoints that meet the margin without any (spare). Then, by the worst hold path at %s to" $corner
line "each endpoint with the hold cells taken out and wires estimated from placement: ends that miss hold, medians of"
line "the skew (capture less launch clock, pessimism removed), of the data delay from the launch clock, the library"
line "hold time, the uncertainty, the pessimism removed on the common clock path, and the need (the slack negated)"
line "with its largest value. Derate is the median cost of the OCV derates on data and clocks together on the present"
line "path, slack its median on extracted wires."
line ""
set head "%-36s %5s %5s %5s %7s %5s %5s %5s %6s %6s %5s %5s %5s %6s %6s %6s %6s"
line $head "end group" cells cts route um2 ends spare miss skew data hold unc crpr derate need max slack
foreach group $order {
  set names [dict get $groups $group]
  set ends [group_ends $group]
  set stages [lmap name $names { dict get $cells $name stage }]
  line "%-36s %5d %5d %5d %7.2f %5d %5d %5d %6.1f %6.1f %5.1f %5.1f %5.1f %6.1f %6.1f %6.1f %6.1f" $group [llength $names] \
    [llength [lsearch -all $stages 7_cts]] [llength [lsearch -all $stages 8_route]] \
    [sum [lmap name $names { dict get $cells $name area }]] [llength $ends] [spare $names] \
    [count [before $ends slack] {$value < 0}] \
    [median [before $ends skew]] [median [before $ends data]] [median [before $ends margin]] \
    [median [before $ends uncertainty]] [median [before $ends crpr]] [median [derate $ends]] [median [need $ends]] \
    [tcl::mathfunc::max {*}[need $ends]] [median [now $ends slack]]
}
line "%-36s %5d" total [dict size $cells]

line ""
line "start groups of each end group, in cells"
foreach group $order {
  set starts {}
  foreach name [dict get $groups $group] { dict incr starts [dict get $cells $name start_group] }
  line "%s: %s" $group [join [lmap {start size} [lsort -integer -decreasing -stride 2 -index 1 $starts] { string cat $start " " $size }] ", "]
}

# For each group the endpoint of the median need and that of the largest.
line ""
line "sample endpoints, their worst hold path at %s without the hold cells on estimated wires, then the cells on the" $corner
line "present path and its slack on extracted wires, in ps"
foreach group $order {
  set ends [lsort -command {apply {{a b} { expr {[dict get $::before $a slack] > [dict get $::before $b slack] ? -1 : 1} }}} [group_ends $group]]
  line "%s" $group
  set samples [list [lindex $ends [expr {[llength $ends] / 2}]]]
  if {[lindex $ends end] ni $samples} { lappend samples [lindex $ends end] }
  foreach end $samples {
    set path [dict get $before $end]
    set record [dict get $cells [dict get $endpoints $end]]
    line "  %s -> %s" [dict get $path start] $end
    line "    launch %.1f capture %.1f skew %.1f data %.1f hold %.1f unc %.1f crpr %.1f need %.1f; derate %.1f + %.1f;\
      %d hold cells %.1f, slack %.1f" [dict get $path launch] [dict get $path capture] [dict get $path skew] \
      [dict get $path data] [dict get $path margin] [dict get $path uncertainty] [dict get $path crpr] \
      [expr {-[dict get $path slack]}] [dict get $record derate_data] [dict get $record derate_clock] \
      [dict get $record hold_count] [dict get $record hold_delay] [dict get $record slack]
  }
}

line ""
line "cells: name, master, stage, end group, endpoint, startpoint, need and pessimism removed of the endpoint, present slack, in ps"
foreach name [lsort -dictionary [dict keys $cells]] {
  set record [dict get $cells $name]
  set path [dict get $before [dict get $record end]]
  line "%s %s %s {%s} %s %s %.1f %.1f %.1f" $name [dict get $record master] [dict get $record stage] [dict get $record group] \
    [dict get $record end] [dict get $record start] [expr {-[dict get $path slack]}] [dict get $path crpr] [dict get $record slack]
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 [expr {[lsearch $lines "cells: *"] - 1}]] \n]
puts "hold report: [dict size $cells] hold cells classified, written to $output"
