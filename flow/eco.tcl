source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file place.tcl]
source [settings_file cts.tcl]
source [settings_file route.tcl]
source [settings_file scan.tcl]
source [settings_file eco.tcl]
source flow/report.tcl
set_thread_count $threads

read_corner_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat [read_list $dont_use_file] $extra_dont_use]
set db [ord::get_db]
set block [ord::get_db_block]
set approved [read_list $approved_file]
set physical [read_list [file join [file dirname $approved_file] physical.txt]]
set eco_report [open $pnr_dir/10_eco_changes.rpt w]

proc fail {message} { error "eco: $message" }
proc dbu {microns} { expr {round($microns * [$::block getDbUnitsPerMicron])} }

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name in the start database" }
  return $inst
}

proc iterm {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return $term
}

# Clock nets of the tree stay marked untouchable; the mark is lifted for the new pin alone.
proc join_net {term net} {
  set nets [list $net]
  if {[$term getNet] ne "NULL"} { lappend nets [$term getNet] }
  set held [lmap each $nets { $each isDoNotTouch }]
  foreach each $nets { $each setDoNotTouch 0 }
  $term connect $net
  foreach each $nets mark $held { $each setDoNotTouch $mark }
}

proc plain {name} { string map {\\ ""} $name }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tab-separated rows of a table, NAME[*] expanded over the bits that the logic's ports have
proc table_rows {path} {
  set rows {}
  foreach line [split [read [set handle [open $path]]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $handle
  return $rows
}

proc expand {pattern names} {
  if {[string first {[*]} $pattern] < 0} { return [list $pattern ""] }
  set base [string map {{[*]} ""} $pattern]
  set found {}
  foreach name $names {
    if {[regexp "^[string map {. \\. [ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> index]} {
      lappend found $name $index
    }
  }
  if {$found eq {}} { fail "$pattern matches nothing" }
  return $found
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}

# start state: each net's pins, and the placement
set start_pins [dict create]
foreach net [$block getNets] { dict set start_pins [$net getName] [net_pins $net] }
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# release 1.0's timing on its own extracted wires
foreach corner [dict keys $corners] { read_spef -corner $corner $::env(ECO_START_SPEF) }
lassign [worst_and_total ss max] setup_before -
lassign [worst_and_total ff min] hold_before -


remove_fillers

# Release 1.0 cells stay locked from here to the end, so that no step moves them.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
# The SRAM pin keep-outs of the route stage serve the router here too.
set keepout_layer [[ord::get_db_tech] findLayer $pin_keepout_layer]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set sign [expr {[$inst getOrient] in {R0 MX} ? 1 : -1}]
  lassign [lsort -integer [list [expr {$edge - $sign * [dbu $pin_keepout_outside]}] \
    [expr {$edge + $sign * [dbu $pin_keepout_inside]}]]] x0 x1
  lappend keepouts [odb::dbObstruction_create $block $keepout_layer $x0 [$box yMin] $x1 [$box yMax]]
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# cells of the logic
source $::env(ECO_CELLS)
set port_names [lmap port $eco_ports { lindex $port 1 }]
set port_net [dict create]
set new_insts {}
set new_flops {}
set new_gates {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set flop [regexp $plain_flops $master_name -> drive flavour]
  if {$flop} { set master_name [format $scan_flop_format $drive $flavour] }
  if {$master_name ni $approved} { fail "$master_name is not on the approved list" }
  # hierarchical names keep their brackets escaped, as the netlist reader stored release 1.0's
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { fail "could not create $name" }
  lappend new_insts $inst
  if {$flop} { lappend new_flops $inst }
  if {[regexp $clock_gates $master_name]} { lappend new_gates $inst }
  foreach {pin net_name} $pins {
    if {$net_name in $port_names} {
      dict lappend port_net $net_name [list $inst $pin]
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    [iterm $inst $pin] connect $net
  }
}

# first places: each new cell at the mean of what it joins, release 1.0 cells held where they are
set anchors [dict create]
foreach row [table_rows $::env(ECO_TAPS)] {
  lassign $row pattern how inst_pattern pin
  foreach {port index} [expand $pattern $port_names] {
    if {$how eq "clock"} { dict set anchors $port [list clock {} $pin]; continue }
    set inst [instance [string map [list {[*]} "\[$index\]"] $inst_pattern]]
    dict set anchors $port [list $how $inst $pin]
  }
}
set flop_reference [dict create]
set registers [dict create]
foreach inst [concat $new_flops $new_gates] { dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst }
foreach row [table_rows $::env(ECO_REGISTERS)] {
  lassign $row - pattern reference_pattern
  foreach {register index} [expand $pattern [dict keys $registers]] {
    if {![dict exists $registers $register]} { fail "no new register $register" }
    set reference [instance [string map [list {[*]} "\[$index\]"] $reference_pattern]]
    dict set flop_reference [[dict get $registers $register] getName] $reference
  }
}
foreach inst [concat $new_flops $new_gates] {
  if {![dict exists $flop_reference [$inst getName]]} { fail "[$inst getName] has no reference register" }
}

set place [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  dict set place $name [expr {[dict exists $flop_reference $name] ? [center [dict get $flop_reference $name]] : {}}]
}
for {set round 0} {$round < $placement_rounds} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $flop_reference $name]} continue
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $place [$peer getName]]} {
          set point [dict get $place [$peer getName]]
          if {$point ne {}} { lappend points $point }
        } else {
          lappend points [center $peer]
        }
      }
    }
    foreach {port uses} $port_net {
      foreach use $uses {
        lassign [dict get $anchors $port] how anchor
        if {[lindex $use 0] ne $inst || $anchor eq {}} continue
        # a cell that drives a release 1.0 register sits at it, where the old data arrives
        set weight [expr {$how eq "drive" ? $drive_weight : 1}]
        for {set copy 0} {$copy < $weight} {incr copy} { lappend points [center $anchor] }
      }
    }
    if {$points eq {}} continue
    set x 0
    set y 0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# the ports join the release 1.0 nets
proc nearest_copy {root point} {
  # nets that carry the root's value behind buffers and inverter pairs
  set best $root
  set best_distance 1e30
  set queue [list $root 0]
  set seen [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {!$inverted} {
      foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        set distance [expr {abs([$box xMin] - [lindex $point 0]) + abs([$box yMin] - [lindex $point 1])}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} { set flip 0 } elseif {[regexp {^INV} $master]} { set flip 1 } else continue
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] [expr {$inverted ^ $flip}] }
      }
    }
  }
  return $best
}

# inputs first, since an output takes a register's data pin off the net that an input reads
set inputs {}
set outputs {}
foreach port $port_names {
  if {![dict exists $anchors $port]} { fail "port $port has no entry in $::env(ECO_TAPS)" }
  if {[lindex [dict get $anchors $port] 0] eq "drive"} { lappend outputs $port } else { lappend inputs $port }
}
set port_order [concat $inputs $outputs]
foreach port $port_order {
  lassign [dict get $anchors $port] how inst pin
  set uses [expr {[dict exists $port_net $port] ? [dict get $port_net $port] : {}}]
  switch $how {
    clock {
      foreach use $uses {
        lassign $use user user_pin
        if {$user_pin ne $pin || ![dict exists $flop_reference [$user getName]]} {
          fail "clock port $port reaches [$user getName]/$user_pin"
        }
        set leaf [[iterm [dict get $flop_reference [$user getName]] $pin] getNet]
        join_net [iterm $user $pin] $leaf
        puts $::eco_report "port $port: [$user getName] on [$leaf getName]"
      }
    }
    tree - net {
      set net [[iterm $inst $pin] getNet]
      if {$net eq "NULL"} { fail "[$inst getName]/$pin has no net" }
      if {$how eq "tree" && $uses ne {}} {
        set point [dict get $place [[lindex $uses 0 0] getName]]
        set net [nearest_copy $net $point]
      }
      foreach use $uses { join_net [iterm {*}$use] $net }
      puts $::eco_report "port $port: [$net getName] ([$inst getName]/$pin, $how)"
    }
    drive {
      if {[llength $uses] != 1} { fail "output port $port has [llength $uses] drivers" }
      set net [odb::dbNet_create $block "eco1_$port"]
      join_net [iterm {*}[lindex $uses 0]] $net
      join_net [iterm $inst $pin] $net
      puts $::eco_report "port $port: drives [$inst getName]/$pin"
    }
    default { fail "$port: unknown kind $how" }
  }
}

# clock leaf, scan enable and chain place of each new register
set chains [table_rows $::env(ECO_CHAINS)]
set header [lindex $chains 0]
set chains [lrange $chains 1 end]
foreach inst $new_flops {
  set reference [dict get $flop_reference [$inst getName]]
  join_net [iterm $inst SE] [[iterm $reference SE] getNet]

  # the new register follows its reference in the reference's chain
  set at [lsearch -exact -index 3 $chains [plain [$reference getName]]]
  if {$at < 0} { fail "[$reference getName] is in no scan chain" }
  set next [lindex $chains [expr {$at + 1}]]
  if {$next eq {} || [lindex $next 0] ne [lindex $chains $at 0]} { fail "[$reference getName] ends its chain" }
  set next_si [iterm [instance [lindex $next 3]] SI]
  join_net [iterm $inst SI] [$next_si getNet]
  set output [[iterm $inst QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco1_scan_[string map {[ _ ] _ . _ \$ _ \\ ""} [$inst getName]]"]
    join_net [iterm $inst QN] $output
  }
  join_net $next_si $output
  lassign [dict get $place [$inst getName]] x y
  set row [lreplace [lindex $chains $at] 3 3 [plain [$inst getName]]]
  set chains [linsert $chains [expr {$at + 1}] $row]
  puts $::eco_report "register [$inst getName]: clock [[[iterm $inst CLK] getNet] getName] after [$reference getName] in chain [lindex $row 0]"
}

# Release 1.0 cells are locked through every legalisation, so only new cells move.
proc report_moved {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name] && [lindex [dict get $::start_insts $name] 0] ne [$inst getLocation]} { lappend moved $name }
  }
  if {$moved ne {}} { puts "eco: after $step, release 1.0 cells moved: $moved" }
}

proc legalise {} {
  report_moved "the ECO's placement"
  detailed_placement -max_displacement $::max_displacement
  report_moved legalisation
}

foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
legalise

# Timing is repaired on the new cells and their nets alone: everything that release 1.0 placed is
# held, and so are its nets that the change leaves alone.
proc hold_release {held} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} { $inst setDoNotTouch $held }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $::start_pins $name]} continue
    if {!$held || [net_pins $net] eq [dict get $::start_pins $name]} { $net setDoNotTouch $held }
  }
}
hold_release 1
global_route -end_incremental
estimate_parasitics -global_routing

set_dont_use [concat [read_list $dont_use_file] $eco_extra_dont_use]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
report_moved repair
global_route -start_incremental
legalise
hold_release 0

# wires of every net whose pins changed are redone
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {[dict exists $start_pins $name] && [net_pins $net] eq [dict get $start_pins $name]} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts $eco_report "nets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] { puts $eco_report "  net $name" }

detailed_route -output_drc $pnr_dir/10_eco_drc.rpt -verbose 1
set drc 0
if {[file exists $pnr_dir/10_eco_drc.rpt]} {
  set handle [open $pnr_dir/10_eco_drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

filler_placement $fill_cells
global_connect
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} { $inst setPlacementStatus [lindex [dict get $start_insts $name] 2] }
}

# changes against release 1.0
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $physical} continue
  if {![dict exists $start_insts $name]} { lappend added "$name $master"; continue }
  lassign [dict get $start_insts $name] location start_master
  if {$location ne [$inst getLocation]} { lappend moved $name }
  if {$master ne $start_master} { lappend resized "$name $start_master $master" }
}
set removed {}
dict for {name start} $start_insts {
  if {[lindex $start 1] in $physical} continue
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
puts $eco_report "cells added: [llength $added]"
foreach line [lsort $added] { puts $eco_report "  added $line" }
puts $eco_report "cells removed: [llength $removed]"
puts $eco_report "cells moved: [llength $moved]"
foreach line [lsort $moved] { puts $eco_report "  moved $line" }
puts $eco_report "cells resized: [llength $resized]"
foreach line [lsort $resized] { puts $eco_report "  resized $line" }
close $eco_report

save_stage 10_eco
write_verilog -remove_cells $physical $pnr_dir/final.v
set new_flop_names [lmap inst $new_flops { plain [$inst getName] }]
set handle [open $pnr_dir/scan_chains.tsv w]
puts $handle [join $header \t]
set position 0
set chain ""
foreach row $chains {
  if {[lindex $row 0] ne $chain} { set chain [lindex $row 0]; set position 0 }
  set row [lreplace $row 2 2 $position]
  if {[lindex $row 3] in $new_flop_names} {
    set box [[$block findInst [lindex $row 3]] getBBox]
    set row [lreplace $row 4 6 0 [format %.3f [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]] \
      [format %.3f [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]]
  }
  puts $handle [join $row \t]
  incr position
}
close $handle

# timing on extracted wires, as the final stage of release 1.0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $pnr_dir/final.spef }
read_sdc $sdc_file
stage_report 10_eco [dict create setup_before [format %.1f $setup_before] hold_before [format %.1f $hold_before] \
  cells_added [llength $added] cells_removed [llength $removed] cells_moved [llength $moved] \
  cells_resized [llength $resized] nets_rerouted [llength $rerouted] drc_router $drc]
