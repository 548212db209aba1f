# Sourced by place.tcl after global placement and scan stitching, ahead of repair and legalisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set approved [read_list $approved_file]

# Later steps pass over spares by name, so no other cell may carry the prefix.
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} { error "spare cells: [$inst getName] already has the prefix $spare_prefix" }
}

proc spare_master {name} {
  if {$name ni $::approved} { error "spare cells: $name is not on the approved list" }
  if {[string match *_ASAP7_75t_SL $name]} { error "spare cells: $name is SLVT" }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare cells: $name has no LEF view" }
  return $master
}

# group contents, left to right
set tie_master [spare_master $spare_tie]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
if {$tie_pin eq ""} { error "spare cells: $spare_tie has no output" }
set members [list tie $tie_master]
set group_width [$tie_master getWidth]
dict for {role name} $spare_cells {
  set master [spare_master $name]
  lappend members $role $master
  incr group_width [$master getWidth]
}

# keep-outs: macros with their halos, and the pin channels that the floorplan drew beside them
set reader [interp create]
$reader eval [list source [settings_file floorplan.tcl]]
set channel [expr {round([$reader eval {set channel_width}] * $dbu)}]
interp delete $reader
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} { error "spare cells: macro [$inst getName] has no halo" }
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  if {[$inst getOrient] in {R0 MX}} {
    lappend keepouts [list [expr {max([$box xMin] - $channel, [$core xMin])}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend keepouts [list [$box xMax] [$box yMin] [expr {min([$box xMax] + $channel, [$core xMax])}] [$box yMax]]
  }
}

# row pieces and the taps in them, by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# Groups sit on a lattice over the core, each moved east past any tap in its way. A point on a macro,
# a halo or a channel, or too close to the end of its row piece, is left empty, so the lattice stays
# regular. The groups are locked, because legalisation would otherwise push some into a channel, and a
# metal-only change needs them where they were placed.
set pitch [expr {round($spare_pitch * $dbu)}]
set row_pitch [expr {round($spare_row_pitch * $dbu)}]
set groups 0
set blocked 0
for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y + $row_height <= [$core yMax]} {incr y $row_pitch} {
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $group_width <= [$core xMax]} {incr x $pitch} {
    set piece {}
    if {[dict exists $rows $row_y]} {
      foreach candidate [dict get $rows $row_y] {
        lassign $candidate x0 x1
        if {$x >= $x0 && $x < $x1} { set piece $candidate }
      }
    }
    set clear [llength $piece]
    if {$clear} {
      lassign $piece x0 x1 orient
      set left [expr {$x0 + ($x - $x0) / $site_width * $site_width}]
      set shifted 1
      while {$shifted && [dict exists $taps $row_y]} {
        set shifted 0
        foreach tap [dict get $taps $row_y] {
          if {$left < [lindex $tap 1] && $left + $group_width > [lindex $tap 0]} {
            set left [lindex $tap 1]
            set shifted 1
          }
        }
      }
      set right [expr {$left + $group_width}]
      set top [expr {$row_y + $row_height}]
      if {$right > $x1} { set clear 0 }
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $row_y < $y1 && $top > $y0} { set clear 0 }
      }
    }
    if {!$clear} {
      incr blocked
      continue
    }

    # one tie cell holds every input of the group low
    set name $spare_prefix$groups
    set tie_net [odb::dbNet_create $block ${name}_low]
    set position $left
    foreach {role master} $members {
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $position $row_y
      $inst setPlacementStatus LOCKED
      incr position [$master getWidth]
      if {$role eq "tie"} {
        [$inst findITerm $tie_pin] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
    }
    incr groups
  }
}
if {$groups == 0} { error "spare cells: no lattice point of $spare_pitch x $spare_row_pitch um is free" }

# Supplies are joined before dont_touch is set, because global_connect skips dont_touch cells. The
# flops stay free, since the tree builder stops on a dont_touch flop.
global_connect
set mix {}
set spare_area 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr mix [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isSequential]} { $inst setDoNotTouch 1 }
}
for {set group 0} {$group < $groups} {incr group} {
  [$block findNet $spare_prefix${group}_low] setDoNotTouch 1
}

# report
set physical [read_list [file join [file dirname $approved_file] physical.txt]]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && $master ni $physical} { incr cells }
}
set spares [expr {$groups * [dict size $spare_cells]}]
puts [format "spare cells: %d groups on a lattice of %.3f x %.3f um, %d lattice points blocked" \
  $groups $spare_pitch $spare_row_pitch $blocked]
puts [format "spare cells: %d cells and %d tie cells, %.2f%% of %d cells, %.2f um2" \
  $spares $groups [expr {100.0 * $spares / $cells}] $cells $spare_area]
dict for {master count} $mix { puts "spare cells: $master $count" }
