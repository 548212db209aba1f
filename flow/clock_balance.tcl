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

# The gate takes the input among those given, and the size, that bring the SRAM closest to the targets
# at both corners.
proc place_gate_input {gate sram_pin inputs targets} {
  set input_pin [$gate findITerm CLK]
  set best ""
  foreach input $inputs {
    $input_pin disconnect
    $input_pin connect $input
    estimate_parasitics -placement
    foreach master $::macro_gate_masters {
      $gate swapMaster [approved_master $master]
      set gap [corner_gap [list $sram_pin] $targets]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $input $master]
        set best_gap $gap
      }
    }
  }
  lassign $best input master
  $input_pin disconnect
  $input_pin connect $input
  $gate swapMaster [approved_master $master]
  return [list $input $master $best_gap]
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

# A leaf deep in a tap's tree can end 30 ps or more after the clock's mean, and its SRAMs with it. Where
# the settings ask for it, each gate then takes the clock's mean as its target, with any net between its
# input and its tap as the input.
if {$macro_gate_target eq "clock"} {
  detailed_placement
  estimate_parasitics -placement
  set tap_names [lmap net $tap_nets { $net getName }]
  set clock_means [corner_means [concat {*}[dict values $tap_registers]]]
  foreach entry $macro_entries {
    lassign $entry gate sram_pin
    set net [[$gate findITerm CLK] getNet]
    set inputs [list $net]
    while {[$net getName] ni $tap_names} {
      set upper [[$net getFirstOutput] getInst]
      if {![tree_cell $upper]} break
      set net [[$upper findITerm A] getNet]
      lappend inputs $net
    }
    lassign [place_gate_input $gate $sram_pin $inputs $clock_means] input master gap
    puts [format "cts: %s %s from %s, %.1f ps from the clock's mean" [$gate getName] $master [$input getName] $gap]
  }
  detailed_placement
  estimate_parasitics -placement
}

# clk_axi is padded at its root to clk_core's mean arrival.
set axi_net [[$block findBTerm $balanced_clock] getNet]
set axi_root [[lindex [$axi_net getITerms] 0] getInst]
lassign [walk_tree $axi_net] axi_registers
set core_means [corner_means [concat {*}[dict values $tap_registers]]]
pad_to $axi_registers $core_means [input_pin $axi_root] $balanced_clock $axi_root
detailed_placement
