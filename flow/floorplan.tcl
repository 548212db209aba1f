source flow/settings/common.tcl
source [settings_file floorplan.tcl]
set_thread_count $threads

read_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {$site eq "NULL"} { set site [$library findSite $site_name] }
}
if {$site eq "NULL"} { error "site $site_name not found" }
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc plain_name {name} { string map {\\ ""} $name }
proc dbu {microns} { expr {round($microns * $::dbu)} }
proc master_area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

proc region_of_unit {unit} {
  foreach {region patterns} $::regions {
    foreach pattern $patterns {
      if {[regexp -- $pattern $unit]} { return $region }
    }
  }
  return $::default_region
}

# unit areas from synthesis
set handle [open $unit_report]
set report_lines [split [read $handle] \n]
close $handle
set units {}
set in_table 0
foreach line $report_lines {
  if {[regexp {^unit\s+cells\s+flops\s+cell um2\s+macros\s+macro um2} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s*$} $line -> unit cells flops area macros macro_area]} {
    error "unit report $unit_report: unreadable line: $line"
  }
  dict set units $unit [dict create cells $cells flops $flops area $area macros $macros macro_area $macro_area]
}
if {![dict size $units]} { error "unit report $unit_report: no unit table" }

# The report must describe this netlist, or the regions are sized from stale figures.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set netlist_area [expr {$netlist_area + [master_area $master]}] }
}
set report_area [tcl::mathop::+ {*}[lmap unit [dict keys $units] { dict get $units $unit area }]]
if {abs($report_area - $netlist_area) > 0.005 * $netlist_area} {
  error "unit report gives [format %.1f $report_area] um2 of cells, the netlist [format %.1f $netlist_area] um2"
}

# region contents
set flop_growth [expr {[master_area [[ord::get_db] findMaster $scan_flop]] - [master_area [[ord::get_db] findMaster $plain_flop]]}]
set region_names [dict keys $regions]
foreach region $region_names {
  dict set contents $region [dict create cell_area 0.0 flops 0 macro_area 0.0 members {}]
}
dict for {unit figures} $units {
  set region [region_of_unit $unit]
  dict with contents $region {
    set cell_area [expr {$cell_area + [dict get $figures area]}]
    incr flops [dict get $figures flops]
    lappend members $unit
  }
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [plain_name [$inst getName]]
  if {![regexp {^((?:[\w$]+\[\d+\]\.)*u_[\w$]+)\.} $name -> unit]} { error "macro $name belongs to no unit" }
  set region [region_of_unit $unit]
  dict with contents $region {
    set macro_area [expr {$macro_area + [master_area $master]}]
  }
  lappend macros $inst
}

# The outline is fixed: the core lies inside the die by the margin on every side.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height - [snap $core_height $macro_pin_grid]) > 1e-6} {
  error "a core of [format %.3f $core_height] um is off the macro grid of $macro_pin_grid um"
}

# Regions share the core width in proportion to their contents, and none is narrower than its macros.
proc macro_size {master} {
  set m [[ord::get_db] findMaster $master]
  list [expr {double([$m getWidth]) / $::dbu}] [expr {double([$m getHeight]) / $::dbu}]
}
lassign [macro_size fakeram7_256x32] table_width table_height
lassign [macro_size fakeram_256x64] polar_width polar_height
lassign [macro_size fakeregfile_128x64] buffer_width buffer_height
lassign [macro_size fakeregfile_32x46] bundle_width bundle_height
set lane_row_width [expr {2 * $table_width + $polar_width + 2 * $channel_width + 2 * $macro_halo}]
set minimum_width [dict create lanes_01 [expr {$lane_row_width + 2 * $macro_halo}] \
                     lanes_23 [expr {$lane_row_width + 2 * $macro_halo}] \
                     centre [expr {4 * (2 * $buffer_width + $channel_width + 2 * $macro_halo)}]]
set need {}
set widths {}
set total_area 0.0
foreach region $region_names {
  dict with contents $region {
    dict set need $region [expr {$cell_area + $flops * $flop_growth + $macro_area}]
  }
  set total_area [expr {$total_area + [dict get $need $region]}]
}
set fixed_width 0.0
set free_area 0.0
foreach region $region_names {
  set width [expr {$core_width * [dict get $need $region] / $total_area}]
  if {[dict exists $minimum_width $region] && $width < [dict get $minimum_width $region]} {
    puts "floorplan: region $region widened from [format %.2f $width] um to fit its macros"
    dict set widths $region [dict get $minimum_width $region]
    set fixed_width [expr {$fixed_width + [dict get $minimum_width $region]}]
  } else {
    set free_area [expr {$free_area + [dict get $need $region]}]
  }
}
# A layout that must keep an earlier release's pin places (a drop-in) may fix its regions' east edges
# (die coordinates, setting region_ends) in place of sizing them from its own units.
if {[dict size $region_ends] > 0 && [lsort [dict keys $region_ends]] ne [lsort $region_names]} {
  error "region_ends names [lsort [dict keys $region_ends]], the regions are [lsort $region_names]"
}
set x 0.0
set region_boxes {}
foreach region $region_names {
  if {![dict exists $widths $region]} {
    dict set widths $region [expr {($core_width - $fixed_width) * [dict get $need $region] / $free_area}]
  }
  set x_end [snap [expr {$x + [dict get $widths $region]}] $site_width]
  if {[dict size $region_ends] > 0} {
    set x_end [expr {[dict get $region_ends $region] - $core_margin}]
    if {abs($x_end - [snap $x_end $site_width]) > 1e-6} {
      error "region $region ends at [format %.3f $x_end] um in the core, off the site grid of $site_width um"
    }
    if {[dict exists $minimum_width $region] && $x_end - $x < [dict get $minimum_width $region] - 1e-6} {
      error "region $region is [format %.3f [expr {$x_end - $x}]] um wide, its macros need [format %.3f [dict get $minimum_width $region]] um"
    }
    puts "floorplan: region $region ends at [format %.3f [dict get $region_ends $region]] um by setting\
      (sized from its units: [format %.3f [expr {$x + [dict get $widths $region] + $core_margin}]] um)"
  }
  if {$region eq [lindex $region_names end]} {
    if {[dict size $region_ends] > 0 && abs($x_end - [snap_down $core_width $site_width]) > 1e-6} {
      error "the last region must end at the core's east edge, [format %.3f [expr {[snap_down $core_width $site_width] + $core_margin}]] um"
    }
    set x_end [snap_down $core_width $site_width]
  }
  dict set region_boxes $region [list $x 0.0 $x_end $core_height]
  set x $x_end
}
puts "floorplan: starting utilization [format %.1f [expr {100 * $total_area / ($core_width * $core_height)}]]% of the fixed core"
if {$core_height < 2 * ($table_height + $macro_halo)} {
  error "a core of [format %.2f $core_height] um is too low for the north and south lane tables"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# region boxes in die coordinates
set region_file [open $pnr_dir/regions.tsv w]
puts $region_file "region\tllx\tlly\turx\tury\tcell_um2\tscan_um2\tmacro_um2\tunits"
foreach region $region_names {
  lassign [dict get $region_boxes $region] x0 y0 x1 y1
  set box [list [expr {$x0 + $core_margin}] [expr {$y0 + $core_margin}] [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]
  dict set region_boxes $region $box
  dict with contents $region {
    puts $region_file [join [list $region {*}[lmap value $box { format %.3f $value }] \
      [format %.2f $cell_area] [format %.2f [expr {$flops * $flop_growth}]] [format %.2f $macro_area] [join $members ,]] \t]
  }
}
close $region_file
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, scan growth [format %.4f $flop_growth] um2 a flop"

# Macro origins sit on the row and site grid and on the grid that puts their M4 pins on track.
proc place_block {inst x y orient} {
  set x [expr {$::core_margin + [snap [expr {$x - $::core_margin}] $::site_width]}]
  set y [expr {[snap $y $::macro_pin_grid]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
proc find_macros {pattern} {
  set found {}
  foreach inst $::macros {
    if {[regexp -- $pattern [plain_name [$inst getName]] -> index]} { dict set found $index $inst }
  }
  return $found
}
proc north_y {height} {
  expr {$::core_margin + [snap_down [expr {$::core_height - $height}] $::macro_pin_grid]}
}

# Lane tables: curvature and azimuth share a channel, and the polar slope table faces the centre.
set curvature [find_macros {^g_lane\[(\d+)\]\.u_track_lane\.u_curvature\.u_macro$}]
set azimuth [find_macros {^g_lane\[(\d+)\]\.u_track_lane\.u_azimuth\.u_macro$}]
set polar [find_macros {^g_lane\[(\d+)\]\.u_track_lane\.u_polar_slope\.u_macro$}]
foreach lane {0 1 2 3} {
  if {![dict exists $curvature $lane] || ![dict exists $azimuth $lane] || ![dict exists $polar $lane]} {
    error "lane $lane lacks a table macro"
  }
  set region [expr {$lane < 2 ? "lanes_01" : "lanes_23"}]
  lassign [dict get $region_boxes $region] x0 - x1 -
  set y [expr {$lane % 2 == 0 ? [north_y $table_height] : $core_margin}]
  set lead [expr {($x1 - $x0 - $lane_row_width) / 2}]
  if {$region eq "lanes_01"} {
    set x [expr {$x0 + $lead}]
    place_block [dict get $curvature $lane] $x $y MY
    set x [expr {$x + $table_width + $channel_width}]
    place_block [dict get $azimuth $lane] $x $y R0
    set x [expr {$x + $table_width + 2 * $macro_halo}]
    place_block [dict get $polar $lane] $x $y MY
  } else {
    set x [expr {$x1 - $lead - $table_width}]
    place_block [dict get $curvature $lane] $x $y R0
    set x [expr {$x - $channel_width - $table_width}]
    place_block [dict get $azimuth $lane] $x $y MY
    set x [expr {$x - 2 * $macro_halo - $polar_width}]
    place_block [dict get $polar $lane] $x $y R0
  }
}

# Track buffer along the north edge of the centre, each bank's halves sharing a channel.
set low [find_macros {^u_track_buffer\.g_bank\[(\d+)\]\.u_low\.u_macro$}]
set high [find_macros {^u_track_buffer\.g_bank\[(\d+)\]\.u_high\.u_macro$}]
lassign [dict get $region_boxes centre] centre_x0 - centre_x1 -
set centre_width [expr {$centre_x1 - $centre_x0}]
set banks [lsort -integer [dict keys $low]]
set y [north_y $buffer_height]
foreach bank $banks {
  if {![dict exists $high $bank]} { error "track buffer bank $bank lacks its high half" }
  set middle [expr {$centre_x0 + ($bank + 0.5) * $centre_width / [llength $banks]}]
  place_block [dict get $low $bank] [expr {$middle - $channel_width / 2 - $buffer_width}] $y MY
  place_block [dict get $high $bank] [expr {$middle + $channel_width / 2}] $y R0
}

# The bundle row splits the centre by the area of the gatherer above it and the engines below.
set above 0.0
set below 0.0
foreach unit [dict get $contents centre members] {
  set area [expr {[dict get $units $unit area] + [dict get $units $unit flops] * $flop_growth}]
  if {[regexp -- $centre_north_units $unit]} {
    set above [expr {$above + $area}]
  } else {
    set below [expr {$below + $area}]
  }
}
set free_height [expr {$core_height - $buffer_height - $bundle_height - 4 * $macro_halo}]
set bundle_y [expr {$core_margin + 2 * $macro_halo + $free_height * $below / ($above + $below)}]

# One bundle memory per seed-slot column, slots 2k and 2k+1 facing across their column boundary.
set bundles [find_macros {^g_slot\[(\d+)\]\.u_bundle_memory\.u_regfile\.u_macro$}]
set slots [llength [dict keys $bundles]]
foreach slot [lsort -integer [dict keys $bundles]] {
  set column [expr {$centre_width / $slots}]
  if {$slot % 2 == 0 && $slot + 1 < $slots} {
    set boundary [expr {$centre_x0 + ($slot + 1) * $column}]
    place_block [dict get $bundles $slot] [expr {$boundary - $channel_width / 2 - $bundle_width}] $bundle_y MY
  } elseif {$slot % 2 == 1} {
    set boundary [expr {$centre_x0 + $slot * $column}]
    place_block [dict get $bundles $slot] [expr {$boundary + $channel_width / 2}] $bundle_y R0
  } else {
    # an odd last slot faces west into its own column
    place_block [dict get $bundles $slot] [expr {$centre_x0 + ($slot + 0.5) * $column}] $bundle_y R0
  }
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "macro [$inst getName] was not placed" }
}

# keep-outs
set halo [dbu $macro_halo]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Rows left in a sliver between a macro and the core edge hold no useful logic: drop them.
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMax] <= [$macro xMin] - $halo || [$box xMin] >= [$macro xMax] + $halo} continue
    set gap_north [expr {[$core yMax] - [$macro yMax]}]
    set gap_south [expr {[$macro yMin] - [$core yMin]}]
    if {($gap_north < [dbu $macro_pin_grid] && [$box yMin] >= [$macro yMax]) ||
        ($gap_south < [dbu $macro_pin_grid] && [$box yMax] <= [$macro yMin])} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# The pin channels keep part of their rows for input flops and hold buffers.
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_west [expr {$orient in {R0 MX}}]
  set x0 [expr {$pins_west ? [$box xMin] - [dbu $channel_width] : [$box xMax]}]
  set x1 [expr {$pins_west ? [$box xMin] : [$box xMax] + [dbu $channel_width]}]
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity $channel_density
}

# Taps in every row piece, channels included, so that no cell is farther than half a pitch from one.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set site_dbu [$site getWidth]
set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  if {$length < 2 * $tap_width} continue
  set count [expr {int(ceil(double($length) / [dbu $tap_pitch]))}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {[$box xMin] + round((($i + 0.5) * $length / $count - $tap_width / 2.0) / $site_dbu) * $site_dbu}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $tap_width)}]
    set inst [odb::dbInst_create $block $tap TAP_[incr taps]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
puts "floorplan: $taps tap cells"

# pins by interface, from the pin order table
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc expand_pins {items} {
  set names {}
  foreach item $items {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $item -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
    } else {
      lappend names $item
    }
  }
  return $names
}

set handle [open $pin_order_file]
set pin_lines [split [read $handle] \n]
close $handle
set placed_pins {}
foreach line $pin_lines {
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "edge\t*" $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "$pin_order_file: unreadable line: $line" }
  lassign $fields edge interface layer first pitch pins
  set index 0
  foreach name [expand_pins [split $pins " "]] {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "$pin_order_file: no port $name" }
    if {[dict exists $placed_pins $name]} { error "$pin_order_file: $name is listed twice" }
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      default { error "$pin_order_file: no edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary

    # The pin is snapped to the nearest track, so a pin that moved was off the grid.
    set box [[lindex [$term getBPins] 0] getBBox]
    set centre [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$centre != [dbu $along] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "$name on $layer at [format %.3f $along] um is off the track grid or outside the die"
    }
    dict set placed_pins $name 1
    incr index
  }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed_pins [$term getName]]} { error "port [$term getName] is not in $pin_order_file" }
}

save_stage 1_floorplan
