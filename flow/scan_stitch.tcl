source flow/settings/common.tcl
source [settings_file scan.tcl]
set_thread_count $threads

read_views
read_db $pnr_dir/4_place_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# registers and ports a few gates back from a net
proc sources {net depth} {
  set from [driver $net]
  if {$from eq "NULL"} { return {} }
  if {[string match *BTerm* $from]} { return [list $from] }
  set inst [$from getInst]
  if {[[$inst getMaster] isSequential] || $depth == 0} { return [list $from] }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend found {*}[sources [$iterm getNet] [expr {$depth - 1}]] }
  }
  return $found
}

# the clock port behind buffers, inverters and clock gates
proc clock_domain {inst} {
  set net [input_net $inst CLK]
  while 1 {
    set from [driver $net]
    if {$from eq "NULL"} { return "" }
    if {[string match *BTerm* $from]} { return [$from getName] }
    set cell [$from getInst]
    set master [[$cell getMaster] getName]
    if {[regexp $::clock_gates $master]} {
      set net [input_net $cell CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [first_input $cell]
    } else {
      return ""
    }
  }
}

proc synchronous {first second} {
  foreach group $::clock_groups {
    if {$first in $group && $second in $group} { return 1 }
  }
  return 0
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain ni $scan_domains} { error "scan flop [$inst getName] is clocked from '$domain'" }
  dict lappend flops $domain $inst
}

# A synchroniser's first stage is named so in its wrapper, or takes its data from an asynchronous port
# or from another clock group. The search looks a few gates back, so a register just behind one may be
# taken for a first stage too.
set first_stages {}
foreach domain [dict keys $flops] {
  foreach inst [dict get $flops $domain] {
    if {[regexp -- $first_stage_names [$inst getName]]} { dict set first_stages $inst 1 }
    foreach from [sources [input_net $inst D] $first_stage_depth] {
      if {[string match *BTerm* $from]} {
        if {[$from getName] in $asynchronous_ports} { dict set first_stages $inst 1 }
        continue
      }
      set source [$from getInst]
      if {[[$source getMaster] isBlock] || ![[$source getMaster] isSequential]} continue
      set other [clock_domain $source]
      if {$other ne "" && ![synchronous $domain $other]} { dict set first_stages $inst 1 }
    }
  }
}
puts "scan stitch: [dict size $first_stages] synchroniser first stages"

# the tie that held SI low goes
set tie [$block findInst scan_tie_low]
if {$tie ne "NULL"} {
  set tie_net [$block findNet scan_tie_low]
  foreach iterm [$tie_net getITerms] { $iterm disconnect }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# chains for each domain, at most the longest allowed and as many as there are scan inputs
set inputs [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match "$scan_inputs\\\[*" [$term getName]]} continue
  $term getName
}]]
set chain_count [llength $inputs]
set counts {}
set total 0
foreach domain [dict keys $flops] {
  set size [llength [dict get $flops $domain]]
  dict set counts $domain [expr {max(1, int(ceil(double($size) / $max_chain_length)))}]
  incr total [dict get $counts $domain]
}
if {$total > $chain_count} { error "$total chains are needed and only $chain_count scan inputs exist" }

# The constraints time chain 0 against clk_seed and the last chain against clk_axi, so those domains
# keep one chain each and every spare scan input shortens the clk_core chains.
foreach domain {clk_seed clk_axi} {
  if {[dict exists $counts $domain] && [dict get $counts $domain] != 1} {
    error "$domain needs [dict get $counts $domain] chains, and the constraints allow one"
  }
}
dict incr counts clk_core [expr {$chain_count - $total}]
set total $chain_count

# Flops are ordered in a serpentine over columns and cut into chains of equal length.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set column [expr {round($stitch_column_width * $dbu)}]
set chains {}
dict for {domain members} $flops {
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set parts [dict get $counts $domain]
  set size [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set begin [expr {$part * $size / $parts}]
    set end [expr {($part + 1) * $size / $parts - 1}]
    lappend chains [list $domain [lrange $ordered $begin $end]]
  }
}

# no chain starts or ends on a first stage
proc move_off_end {members at} {
  if {$at eq "end"} { set at [expr {[llength $members] - 1}] }
  if {![dict exists $::first_stages [lindex $members $at]]} { return $members }
  set step [expr {$at == 0 ? 1 : -1}]
  for {set other [expr {$at + $step}]} {$other >= 0 && $other < [llength $members]} {incr other $step} {
    if {![dict exists $::first_stages [lindex $members $other]]} {
      set held [lindex $members $at]
      lset members $at [lindex $members $other]
      lset members $other $held
      return $members
    }
  }
  error "a chain holds only synchroniser first stages"
}

# Chains take the scan ports in the order of their place along the south edge, except that the seed
# link's chains always take the lowest ports and the AXI chains the highest, so that the constraints
# can time each scan port against its own domain by index.
proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set ranked [lsort -real -index 0 [lmap chain $chains {
  set members [lindex $chain 1]
  set sum 0.0
  foreach inst $members { set sum [expr {$sum + [lindex [centre $inst] 0]}] }
  set rank [dict get {clk_seed 0 clk_core 1 clk_axi 2} [lindex $chain 0]]
  list [expr {$rank * 1.0e6 + $sum / [llength $members]}] {*}$chain
}]]
set ports [lrange [lsort -integer -index 0 [lmap name $inputs { list [pin_x $name] $name }]] 0 [llength $ranked]-1]

# The ties and buffers that held a scan output low go once they drive nothing.
proc drop_unused {net} {
  if {[llength [$net getBTerms]]} return
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_unused $input }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set listing [open $pnr_dir/scan_chains.tsv w]
puts $listing "chain\tdomain\tposition\tinstance\tfirst_stage\tx_um\ty_um"
foreach entry $ranked port $ports {
  lassign $entry - domain members
  set input [lindex $port 1]
  regexp {\[(\d+)\]} $input -> chain
  set output [string map [list $scan_inputs $scan_outputs] $input]
  lassign [centre [lindex $members 0]] first_x first_y
  lassign [centre [lindex $members end]] last_x last_y
  if {abs($last_x - [lindex $port 0]) + $last_y < abs($first_x - [lindex $port 0]) + $first_y} {
    set members [lreverse $members]
  }
  set members [move_off_end [move_off_end $members 0] end]

  # scan input to the first SI
  set input_term [$block findBTerm $input]
  set net [$input_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $input_term connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [net_of $inst QN]
  }

  # the last QN drives the scan output in place of its tie
  set output_term [$block findBTerm $output]
  if {$output_term eq "NULL"} { error "no port $output" }
  set old [$output_term getNet]
  if {$old ne "NULL"} {
    $output_term disconnect
    drop_unused $old
  }
  $output_term connect $net

  set position 0
  foreach inst $members {
    lassign [centre $inst] x y
    puts $listing [join [list $chain $domain $position [string map {\\ ""} [$inst getName]] [dict exists $first_stages $inst] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
    incr position
  }
  puts "scan stitch: chain $chain ($input to $output) $domain, [llength $members] flops"
}
close $listing

save_stage 5_scan_stitch
