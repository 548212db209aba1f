# Sourced by cts.tcl once the trees stand, with the SRAM clock gates still off the tree.
proc tree_cell {inst} {
  expr {[[$inst getMaster] getName] in [concat $::clock_buffers [list $::trunk_buffer $::balance_buffer]]}
}
proc clock_gate {inst} {
  regexp $::clock_gates [[$inst getMaster] getName]
}

# Register clock pins below a net, through tree buffers and clock gates, and the free-running leaf nets.
proc walk_tree {net} {
  set registers {}
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set direct 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[clock_gate $inst]} {
        lassign [walk_tree [[$inst findITerm GCLK] getNet]] gated
        lappend registers {*}$gated
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
        set direct 1
      }
    }
    if {$direct} { lappend leaves $net }
  }
  list $registers $leaves
}

# mean of the rising-edge clock arrivals, midway between early and late
proc mean_arrival {iterms corner} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [sta::db_to_sta_pin $iterm]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [$iterm getName]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  expr {$sum / $count}
}

proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [approved_master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# mean arrivals at both corners, and the larger distance from a target at each
proc corner_means {iterms} {
  dict map {corner tag} $::corners { mean_arrival $iterms $corner }
}
proc corner_gap {iterms targets} {
  tcl::mathfunc::max {*}[lmap {corner mean} [corner_means $iterms] { expr {abs($mean - [dict get $targets $corner])} }]
}

# A pad buffer goes in before a pin, beside its cell.
proc pad_before {iterm name} {
  lassign [[$iterm getInst] getLocation] x y
  set inst [clock_buffer $name $::balance_buffer $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect [[$inst findITerm Y] getNet]
  estimate_parasitics -placement
  return $inst
}

# Whole pads go in before the pin while the registers are more than half a pad short of the SS
# target. The trim cell then takes the size that comes closest to the targets at both corners.
proc pad_to {registers targets iterm name trim} {
  set step $::balance_step
  set mean [mean_arrival $registers ss]
  set pads 0
  while {[dict get $targets ss] - $mean > $step / 2 && $pads < $::balance_rounds} {
    pad_before $iterm ${name}_pad_$pads
    incr pads
    set before $mean
    set mean [mean_arrival $registers ss]
    set step [expr {max(1.0, $mean - $before)}]
  }
  set best ""
  foreach master $::clock_buffers {
    $trim swapMaster [approved_master $master]
    set gap [corner_gap $registers $targets]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $trim swapMaster [approved_master $best]
  puts [format "cts: %s %d pads, %s, %.1f ps from the target" $name $pads $best $best_gap]
}

# Each SRAM clock gate moves beside its SRAM's clock pin and is driven from the net that feeds the
# nearest register leaf, so that the SRAM is clocked with its registers. The pin's 25 fF would slow a leaf.
set tap_registers {}
set leaves {}
foreach net $tap_nets {
  lassign [walk_tree $net] registers tap_leaves
  dict set tap_registers [$net getName] $registers
  lappend leaves {*}$tap_leaves
}
set macro_entries {}
foreach gate $macro_gates {
  set sram_pin [lsearch -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
  lassign [$sram_pin getAvgXY] - x y
  set best ""
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
  lappend macro_entries [list $gate $sram_pin $best]
}
detailed_placement
estimate_parasitics -placement

# mean of a net's rising arrivals at its driver's output, at both corners; empty for a port's net
proc net_arrivals {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  corner_means [list $driver]
}

# Each input tried costs a timing update of the whole block. Where the settings bound the inputs timed,
# the others are ranked first by the arrival that their drivers already have against the arrival that
# the present input would need to bring the pins to the targets, and only the closest are timed.
proc screen_inputs {input_pin pins inputs targets} {
  set limit $::balance_timed_inputs
  if {$limit <= 0 || [llength $inputs] <= $limit} { return $inputs }
  set present [$input_pin getNet]
  set here [net_arrivals $present]
  if {$here eq ""} { return $inputs }
  set means [corner_means $pins]
  set kept {}
  set ranked {}
  foreach input $inputs {
    set there [net_arrivals $input]
    if {$input eq $present || $there eq ""} { lappend kept $input; continue }
    set miss 0.0
    dict for {corner arrival} $there {
      set need [expr {[dict get $here $corner] + [dict get $targets $corner] - [dict get $means $corner]}]
      set miss [expr {max($miss, abs($arrival - $need))}]
    }
    lappend ranked [list $miss $input]
  }
  set room [expr {max(0, $limit - [llength $kept])}]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$room - 1}]] { lappend kept [lindex $entry 1] }
  return $kept
}

# A clock cell takes the input among those given, and the size, that bring the mean of the pins below
# it closest to the targets at both corners.
proc place_clock_input {cell input_pin pins masters inputs targets} {
  set best ""
  foreach input [screen_inputs $input_pin $pins $inputs $targets] {
    $input_pin disconnect
    $input_pin connect $input
    estimate_parasitics -placement
    foreach master $masters {
      $cell swapMaster [approved_master $master]
      set gap [corner_gap $pins $targets]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $input $master]
        set best_gap $gap
      }
    }
  }
  lassign $best input master
  $input_pin disconnect
  $input_pin connect $input
  $cell swapMaster [approved_master $master]
  return [list $input $master $best_gap]
}
proc place_gate_input {gate sram_pin inputs targets} {
  place_clock_input $gate [$gate findITerm CLK] [list $sram_pin] $::macro_gate_masters $inputs $targets
}

# First the leaf's registers are the target, with the input from the leaf's parent or the level above.
foreach entry $macro_entries {
  lassign $entry gate sram_pin leaf
  set input_pin [$gate findITerm CLK]
  set inputs [list [$input_pin getNet]]
  set upper [[[$input_pin getNet] getFirstOutput] getInst]
  if {[tree_cell $upper]} { lappend inputs [[$upper findITerm A] getNet] }
  lassign [place_gate_input $gate $sram_pin $inputs [corner_means [lindex [walk_tree $leaf] 0]]] input master gap
  puts [format "cts: %s %s from %s, %.1f ps from its leaf" [$gate getName] $master [$input getName] $gap]
}
detailed_placement
estimate_parasitics -placement

# Taps whose columns hold no clock gates end early. Pads before them bring every tap to the latest.
set means [dict map {net registers} $tap_registers { corner_means $registers }]
set latest [lindex [lsort -real -decreasing -stride 2 -index {1 1} $means] 0]
puts "cts: tap means at SS [lmap {net mean} $means { format %.1f [dict get $mean ss] }], latest $latest"
foreach net $tap_nets {
  set tap [[$net getFirstOutput] getInst]
  pad_to [dict get $tap_registers [$net getName]] [dict get $means $latest] [input_pin $tap] [$net getName] $tap
}

# the nets of the tree below a net, through tree buffers only
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} { lappend pending [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  return $nets
}

# the nets between a clock cell's input and its tap
proc upper_inputs {net} {
  set inputs [list $net]
  while {[$net getName] ni $::tap_names} {
    set upper [[$net getFirstOutput] getInst]
    if {![tree_cell $upper]} break
    set net [[$upper findITerm A] getNet]
    lappend inputs $net
  }
  return $inputs
}

# the free nets of the tree whose drivers lie nearest a point, within macro_gate_reach, leaving out a
# cell's own subtree
proc near_inputs {x y free own} {
  set reach [expr {$::macro_gate_reach * [$::block getDbUnitsPerMicron]}]
  set near {}
  foreach net $free {
    if {$net in $own} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance <= $reach} { lappend near [list $net $distance] }
  }
  lmap entry [lrange [lsort -integer -index 1 $near] 0 [expr {$::macro_gate_candidates - 1}]] { lindex $entry 0 }
}

# A leaf deep in a tap's tree can end 30 ps or more after the clock's mean, and the SRAMs and port
# registers below it with it. Where the settings ask for it, their clock cells move once the taps are
# balanced, the port registers' first, so that the SRAM gates see the final loads.
set tap_names [lmap net $tap_nets { $net getName }]
if {$macro_gate_target eq "clock" || $port_leaf_limit > 0} {
  detailed_placement
  estimate_parasitics -placement
  set clock_means [corner_means [concat {*}[dict values $tap_registers]]]
  set free_nets [concat {*}[lmap net $tap_nets { lrange [tree_nets $net] 1 end }]]
}

# Registers on port paths count their budgets from the clock's mean. Where the settings give a limit,
# the clock cell above each group of them that lies farther from the mean moves as the SRAM gates do:
# the leaf's buffer where it hangs on the free tree, else the clock gate above it.
if {$port_leaf_limit > 0} {
  set port_pins {}
  foreach end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $end startpoint_clock] eq ""} continue
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne "" && ![$pin is_top_level_port]} { dict set port_pins [get_full_name $pin] 1 }
  }
  foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {[$pin is_top_level_port]} continue
    if {![get_property $pin is_register_clock]} {
      set pin [lindex [get_pins -of_objects [$pin instance] -filter "is_register_clock"] 0]
    }
    dict set port_pins [get_full_name $pin] 1
  }
  proc clock_input {cell} { expr {[clock_gate $cell] ? [$cell findITerm CLK] : [$cell findITerm A]} }
  set stops [concat $tap_names [lmap net $free_nets { $net getName }]]
  set movers {}
  foreach leaf $leaves {
    set cell [[$leaf getFirstOutput] getInst]
    while {[[[clock_input $cell] getNet] getName] ni $stops} {
      set driver [[[clock_input $cell] getNet] getFirstOutput]
      if {$driver eq "NULL"} { error "clock leaf [$leaf getName] has no free net above it" }
      set cell [$driver getInst]
    }
    if {$cell ni $movers} { lappend movers $cell }
  }
  set moved 0
  foreach cell $movers {
    set output [[$cell getFirstOutput] getNet]
    set pins [lmap iterm [lindex [walk_tree $output] 0] {
      if {![dict exists $port_pins [get_full_name [sta::db_to_sta_pin $iterm]]]} continue
      set iterm
    }]
    if {![llength $pins] || [corner_gap $pins $clock_means] <= $port_leaf_limit} continue
    set input_pin [clock_input $cell]
    set masters [expr {[clock_gate $cell] ? [list [[$cell getMaster] getName]] : $clock_buffers}]
    lassign [$cell getLocation] x y
    set inputs [concat [upper_inputs [$input_pin getNet]] [near_inputs $x $y $free_nets [tree_nets $output]]]
    lassign [place_clock_input $cell $input_pin $pins $masters $inputs $clock_means] input master gap
    puts [format "cts: %s (%d port registers) %s from %s, %.1f ps from the clock's mean" [$cell getName] [llength $pins] $master [$input getName] $gap]
    incr moved
  }
  puts "cts: $moved clock cells moved for port registers"
  detailed_placement
  estimate_parasitics -placement
}

# Each SRAM gate then takes the clock's mean as its target, with any net between its input and its tap
# as the input. One still farther than macro_gate_close from it tries the nearest free nets of the
# tree, and then a pad buffer in front of it from each of those inputs. A second sweep repeats this for
# the gates that later moves have pushed off again.
set pad_count 0
proc pad_gate_input {gate sram_pin inputs targets} {
  set input_pin [$gate findITerm CLK]
  set before [list [$input_pin getNet] [corner_gap [list $sram_pin] $targets]]
  lassign [$gate getLocation] x y
  set pad [clock_buffer sram_clock_pad_$::pad_count $::balance_buffer $x $y [lindex $inputs 0]]
  $input_pin disconnect
  $input_pin connect [[$pad findITerm Y] getNet]
  lassign [place_clock_input $pad [$pad findITerm A] [list $sram_pin] $::clock_buffers $inputs $targets] input master gap
  if {$gap < [lindex $before 1]} {
    incr ::pad_count
    return [list "[$pad getName] on [$input getName]" $master $gap]
  }
  set net [[$pad findITerm Y] getNet]
  $input_pin disconnect
  $input_pin connect [lindex $before 0]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  estimate_parasitics -placement
  return [list [[lindex $before 0] getName] [[$gate getMaster] getName] [lindex $before 1]]
}
if {$macro_gate_target eq "clock"} {
  set clock_means [corner_means [concat {*}[dict values $tap_registers]]]
  foreach sweep {1 2} {
    foreach entry $macro_entries {
      lassign $entry gate sram_pin
      set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
      if {$sweep == 2 && ([corner_gap [list $sram_pin] $clock_means] <= $macro_gate_close
                          || [string match sram_clock_pad_* [[$driver getInst] getName]])} continue
      set upper [upper_inputs [[$gate findITerm CLK] getNet]]
      lassign [place_gate_input $gate $sram_pin $upper $clock_means] input master gap
      if {$gap > $macro_gate_close} {
        lassign [$sram_pin getAvgXY] - x y
        set near [near_inputs $x $y $free_nets {}]
        lassign [place_gate_input $gate $sram_pin [concat [list $input] $near] $clock_means] input master gap
        set input [$input getName]
        if {$gap > $macro_gate_close} {
          lassign [pad_gate_input $gate $sram_pin [lsort -unique [concat $upper $near]] $clock_means] input master gap
        }
      } else {
        set input [$input getName]
      }
      puts [format "cts: sweep %d, %s %s from %s, %.1f ps from the clock's mean" $sweep [$gate getName] $master $input $gap]
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# clk_axi is padded at its root to clk_core's mean arrival.
set axi_net [[$block findBTerm $balanced_clock] getNet]
set axi_root [[lindex [$axi_net getITerms] 0] getInst]
lassign [walk_tree $axi_net] axi_registers
set core_means [corner_means [concat {*}[dict values $tap_registers]]]
pad_to $axi_registers $core_means [input_pin $axi_root] $balanced_clock $axi_root
detailed_placement
