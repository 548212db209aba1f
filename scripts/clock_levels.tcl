source flow/settings/common.tcl
source [settings_file scan.tcl]
source [settings_file cts.tcl]
set_thread_count $threads

set layout $::env(CLOCK_LEVELS_LAYOUT)
set spef $::env(CLOCK_LEVELS_SPEF)
set output $::env(CLOCK_LEVELS_OUT)
set slew_table [expr {[info exists ::env(CLOCK_LEVELS_SLEWS)] ? $::env(CLOCK_LEVELS_SLEWS) : ""}]
set slack_table [expr {[info exists ::env(CLOCK_LEVELS_SLACKS)] ? $::env(CLOCK_LEVELS_SLACKS) : ""}]
set clocks {clk_core clk_axi clk_seed}

# the slow corner alone, at which sign-off judges power
foreach path [list $layout $spef] {
  if {![file exists $path]} { error "no file $path" }
}
read_views
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
set block [ord::get_db_block]

set lines {}
proc line {text} { lappend ::lines $text }

# rising arrival midway between early and late, as the clock report takes it
proc arrival {pin clock} {
  set name [get_full_name $pin]
  if {[info exists ::arrivals($name)]} { return $::arrivals($name) }
  set found [lmap seen [get_property $pin clocks] { get_name $seen }]
  if {$found ne [list $clock]} { error "$name carries clocks {$found} where $clock alone is expected" }
  set ::arrivals($name) [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
proc iterm_arrival {iterm clock} { arrival [sta::db_to_sta_pin $iterm] $clock }

proc is_gate {inst} { regexp $::clock_gates [[$inst getMaster] getName] }

# A clock passes buffers and clock gates only; an inverter would turn the rising edge.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[is_gate $inst]} { return [$inst findITerm CLK] }
  if {![regexp {^BUF} $master]} { error "clock passes [$inst getName] ($master), neither buffer nor clock gate" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

# the cells between the port and a pin, from the port down, each as cell, input and output
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set input [clock_input $inst]
    set path [linsert $path 0 [list $inst $input $driver]]
    set net [$input getNet]
  }
  list [lindex [$net getBTerms] 0] $path
}

# level of each cell on a path, named from the flow's cells and counted below the taps and gates
proc path_levels {clock path} {
  set levels {}
  set depth 0
  set below tree
  foreach stage $path {
    set inst [lindex $stage 0]
    set name [$inst getName]
    if {[regexp "^${clock}_trunk_(\\d+)_\\d+\$" $name -> level]} {
      lappend levels [expr {$level == $::trunk_levels ? "taps" : "trunk level $level"}]
    } elseif {[string match sram_clock_pad_* $name]} {
      lappend levels "SRAM gate pads"
    } elseif {[string match ${clock}_pad_* $name]} {
      lappend levels "root pads"
    } elseif {[regexp {_pad_\d+$} $name]} {
      lappend levels "tap pads"
    } elseif {[is_gate $inst]} {
      lappend levels "clock gates"
      set depth 0
      set below "tree below gates"
    } elseif {[string match clkbuf_leaf_* $name]} {
      lappend levels "leaf buffers"
    } else {
      incr depth
      lappend levels "$below level $depth"
    }
  }
  return $levels
}

proc level_rank {level} {
  set order {port {trunk level} {tap pads} taps {root pads} {tree level} {SRAM gate pads} {clock gates}
             {tree below gates level} {leaf buffers} {end pins}}
  regexp {^(.*?)(?: (\d+))?$} $level -> kind number
  expr {[lsearch $order $kind] * 100 + ($number eq "" ? 0 : $number)}
}

proc size_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} short
  regsub {^(BUF|ICG)} $short {} short
  return $short
}

# Each end pin's insertion is split into the delays of its path's levels: a level's cell delay runs
# from its cells' inputs to their outputs, its wire delay from the driver above to its cells' inputs.
proc split_insertion {clock iterms} {
  global stats cells
  array unset stats
  array unset cells
  set total 0.0
  foreach iterm $iterms {
    lassign [clock_path $iterm] port path
    set port_pin [get_ports [$port getName]]
    set above [arrival $port_pin $clock]
    set entry [dict create port [list $above 0.0 0]]
    foreach stage $path level [path_levels $clock $path] {
      lassign $stage inst input output
      set at_input [iterm_arrival $input $clock]
      set at_output [iterm_arrival $output $clock]
      set previous [expr {[dict exists $entry $level] ? [dict get $entry $level] : {0.0 0.0 0}}]
      lassign $previous cell wire count
      set cell [expr {$cell + $at_output - $at_input}]
      set wire [expr {$wire + $at_input - $above}]
      dict set entry $level [list $cell $wire [incr count]]
      set above $at_output
      dict set cells($level) [$inst getName] [size_name [[$inst getMaster] getName]]
    }
    set end [iterm_arrival $iterm $clock]
    dict set entry "end pins" [list 0.0 [expr {$end - $above}] 1]
    set total [expr {$total + $end}]
    dict for {level figures} $entry {
      lassign $figures cell wire count
      if {![info exists stats($level)]} { set stats($level) {0 0.0 0.0} }
      lassign $stats($level) paths cell_sum wire_sum
      set stats($level) [list [incr paths] [expr {$cell_sum + $cell}] [expr {$wire_sum + $wire}]]
    }
  }
  return [expr {$total / [llength $iterms]}]
}

proc print_levels {title ends mean} {
  global stats cells
  line $title
  line [format "%-26s %6s %6s %8s %8s %8s  %s" level cells ends cell_ps wire_ps share_ps sizes]
  set sum 0.0
  foreach level [lsort -command {apply {{a b} { expr {[level_rank $a] - [level_rank $b]} }}} [array names stats]] {
    lassign $stats($level) paths cell_sum wire_sum
    set share [expr {($cell_sum + $wire_sum) / $ends}]
    set sum [expr {$sum + $share}]
    set sizes {}
    set count 0
    if {[info exists cells($level)]} {
      set count [dict size $cells($level)]
      set tally {}
      foreach size [dict values $cells($level)] { dict incr tally $size }
      set tally [lsort -stride 2 -index 1 -integer -decreasing $tally]
      set sizes [join [lmap {size number} $tally { format "%s %d" $size $number }] ", "]
    }
    line [format "%-26s %6s %6d %8.1f %8.1f %8.1f  %s" $level [expr {$count ? $count : "-"}] $paths \
      [expr {$cell_sum / $paths}] [expr {$wire_sum / $paths}] $share $sizes]
  }
  line [format "%-26s %6s %6d %8s %8s %8.1f  mean arrival %.1f ps" total "" $ends "" "" $sum $mean]
  line ""
}

# registers of each clock, the clock gates left out, as the clock report counts them
line "corner ss, layout $layout, parasitics $spef"
line "columns: cell_ps and wire_ps are means over the end pins whose path has the level,"
line "share_ps their sum over all end pins, so that the shares add up to the mean arrival"
line ""
set register_pins {}
foreach clock $clocks {
  set iterms {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_gate [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend iterms $iterm
  }
  if {![llength $iterms]} { error "$clock reaches no register" }
  lappend register_pins {*}$iterms
  set mean [split_insertion $clock $iterms]
  print_levels "$clock, [llength $iterms] register clock pins" [llength $iterms] $mean
}

# SRAM clock pins of the trunk clock
set sram_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} { lappend sram_iterms $iterm }
  }
}
if {![llength $sram_iterms]} { error "no SRAM clock pin found" }
set mean [split_insertion $trunk_clock $sram_iterms]
print_levels "$trunk_clock, [llength $sram_iterms] SRAM clock pins" [llength $sram_iterms] $mean

# arrival at each tap, after its pads, and the mean of its registers
line "$trunk_clock taps: arrival at the tap's input and the mean of its registers"
foreach inst [$block getInsts] {
  if {![regexp "^${trunk_clock}_trunk_${trunk_levels}_(\\d+)\$" [$inst getName] -> column]} continue
  set tap($column) $inst
}
set tap_sums {}
foreach iterm $register_pins {
  lassign [clock_path $iterm] port path
  foreach stage $path {
    if {[regexp "^${trunk_clock}_trunk_${trunk_levels}_(\\d+)\$" [[lindex $stage 0] getName] -> column]} {
      dict lappend tap_sums $column [iterm_arrival $iterm $trunk_clock]
    }
  }
}
foreach column [lsort -integer [array names tap]] {
  set inst $tap($column)
  set input [clock_input $inst]
  set pads 0
  set net [$input getNet]
  while {[regexp {_pad_\d+$} [[[$net getFirstOutput] getInst] getName]]} {
    incr pads
    set net [[clock_input [[$net getFirstOutput] getInst]] getNet]
  }
  set times [dict get $tap_sums $column]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  line [format "tap %d %-8s %d pads, input %.1f ps, %5d registers at %.1f ps" $column \
    [size_name [[$inst getMaster] getName]] $pads [iterm_arrival $input $trunk_clock] [llength $times] $mean]
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# register clock pin slews, for the power estimate of the registers' clock pins
if {$slew_table ne ""} {
  set handle [open $slew_table w]
  puts $handle "pin\trise_ps\tfall_ps"
  foreach iterm $register_pins {
    set pin [sta::db_to_sta_pin $iterm]
    puts $handle [join [list [string map {\\ {}} [get_full_name $pin]] [get_property $pin slew_max_rise] \
      [get_property $pin slew_max_fall]] \t]
  }
  close $handle
}

# worst setup slack at each LVT cell's outputs
if {$slack_table ne ""} {
  set handle [open $slack_table w]
  puts $handle "instance\tslack_ps"
  foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst ne ""} { puts $handle "[string map {\\ {}} [$inst getName]]\t$worst" }
  }
  close $handle
}
