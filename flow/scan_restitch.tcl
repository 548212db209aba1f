# Sourced by cts.tcl once the trees stand. Everything lives in procs of its own namespace, so that the
# clock stage's variables and procs stay as they were.
namespace eval restitch {}

proc restitch::repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc restitch::name {inst} {
  string map {\\ ""} [$inst getName]
}

proc restitch::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch::distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc restitch::port_location {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan restitch: no port $name" }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { error "scan restitch: port $name has no pin shape" }
  list $x $y
}

# the scan flop or input port behind a net, through buffers and inverters
proc restitch::scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none "undriven net [$net getName]"] }
    set inst [$driver getInst]
    if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![repeater $inst]} { return [list none "[name $inst] ([[$inst getMaster] getName])"] }
    set net [[$inst findITerm A] getNet]
  }
  list none "a path of $depth cells or an open input"
}

proc restitch::read_table {path} {
  set handle [open $path]
  set header [split [gets $handle] \t]
  set columns {chain domain position instance first_stage x_um y_um}
  if {$header ne $columns} { error "scan restitch: $path has columns '$header', not '$columns'" }
  set domains {}
  set members {}
  set first {}
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    lassign [split $line \t] chain domain position instance first_stage
    dict lappend members $chain $instance
    if {$position != [llength [dict get $members $chain]] - 1} {
      error "scan restitch: $path:$number puts chain $chain position $position out of order"
    }
    dict set domains $chain $domain
    if {$first_stage} { dict lappend first $chain $instance }
  }
  close $handle
  dict map {chain names} $members {
    dict create domain [dict get $domains $chain] members $names \
      first [expr {[dict exists $first $chain] ? [dict get $first $chain] : {}}]
  }
}

# Each chain as the netlist wires it, from its scan input to its scan output, held against the table.
proc restitch::walk_chains {table} {
  set next {}
  foreach inst [$::block getInsts] {
    if {![regexp $::scan_flop_pattern [[$inst getMaster] getName]]} continue
    set from [scan_source [[$inst findITerm SI] getNet]]
    if {[lindex $from 0] eq "none"} continue
    if {[dict exists $next $from]} {
      error "scan restitch: [name $inst] and [name [dict get $next $from]] take their scan input from the same place"
    }
    dict set next $from $inst
  }

  set ports [lmap bterm [$::block getBTerms] {
    if {![string match "$::scan_inputs\\\[*" [$bterm getName]]} continue
    $bterm getName
  }]
  if {[llength $ports] != [dict size $table]} {
    error "scan restitch: [llength $ports] scan inputs, [dict size $table] chains in the table"
  }

  set chains {}
  dict for {chain listed} $table {
    set input "$::scan_inputs\[$chain\]"
    set output "$::scan_outputs\[$chain\]"
    if {$input ni $ports} { error "scan restitch: chain $chain has no port $input" }
    set members {}
    set key [list port $input]
    while {[dict exists $next $key]} {
      set inst [dict get $next $key]
      if {$inst in $members} { error "scan restitch: chain $chain loops at [name $inst]" }
      lappend members $inst
      set key [list flop $inst]
    }
    set names [lmap inst $members { name $inst }]
    set wanted [dict get $listed members]
    if {$names ne $wanted} {
      for {set position 0} {[lindex $names $position] eq [lindex $wanted $position]} {incr position} {}
      error "scan restitch: chain $chain from $input has [llength $names] flops and at position $position\
        '[lindex $names $position]', where the table has [llength $wanted] and '[lindex $wanted $position]'"
    }
    set bterm [$::block findBTerm $output]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan restitch: chain $chain has no connected port $output" }
    set end [scan_source [$bterm getNet]]
    if {$end ne $key} {
      error "scan restitch: chain $chain ends at [name [lindex $members end]], but $output comes from\
        [expr {[lindex $end 0] eq "flop" ? [name [lindex $end 1]] : [lindex $end 1]}]"
    }
    dict set chains $chain [dict create domain [dict get $listed domain] members $members \
      first [dict get $listed first] input $input output $output]
  }
  return $chains
}

# Flops are grouped by clock net. The groups follow one another from the scan input's pin, each time
# the group whose centroid lies nearest the last flop taken, and each group is walked by nearest neighbour.
proc restitch::order {members input} {
  set groups {}
  set places {}
  foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan restitch: [name $inst] has no clock net" }
    dict lappend groups $net $inst
    dict set places $inst [centre $inst]
  }
  set centroids [dict map {net group} $groups {
    set x 0.0
    set y 0.0
    foreach inst $group {
      lassign [dict get $places $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  }]

  set point [port_location $input]
  set ordered {}
  while {[dict size $groups]} {
    set best ""
    dict for {net centroid} $centroids {
      set gap [distance $point $centroid]
      if {$best eq "" || $gap < $best} { lassign [list $gap $net] best chosen }
    }
    set left [dict get $groups $chosen]
    dict unset groups $chosen
    dict unset centroids $chosen
    while {[llength $left]} {
      set best ""
      set index 0
      foreach inst $left {
        set gap [distance $point [dict get $places $inst]]
        if {$best eq "" || $gap < $best} { lassign [list $gap $index] best nearest }
        incr index
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend ordered $inst
      set point [dict get $places $inst]
    }
  }
  return $ordered
}

# A first stage at either end gives way to the nearest other flop, which is most often of its own group.
proc restitch::ends_clear {members first} {
  foreach end {start end} {
    set at [expr {$end eq "start" ? 0 : [llength $members] - 1}]
    if {[name [lindex $members $at]] ni $first} continue
    set step [expr {$end eq "start" ? 1 : -1}]
    for {set other [expr {$at + $step}]} {$other >= 0 && $other < [llength $members]} {incr other $step} {
      if {[name [lindex $members $other]] in $first} continue
      set held [lindex $members $other]
      set members [lreplace $members $other $other]
      set members [expr {$end eq "start" ? [linsert $members 0 $held] : [concat $members [list $held]]}]
      break
    }
    if {[name [lindex $members $at]] in $first} { error "scan restitch: a chain holds only synchroniser first stages" }
  }
  return $members
}

proc restitch::hops {members} {
  set same 0
  set length 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} { incr same }
    incr length [distance [centre $from] [centre $to]]
  }
  list $same $length
}

proc restitch::qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_QN]
    $iterm connect $net
  }
  return $net
}

# The ports keep their own buffers: the first flop's SI goes behind the input's buffer and the last QN in
# front of the output's.
proc restitch::input_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  return $net
}

proc restitch::output_pin {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc restitch::move {pin net} {
  set old [$pin getNet]
  if {$old eq $net} return
  variable touched
  $pin disconnect
  $pin connect $net
  if {$old ne "NULL"} { lappend touched [$old getName] }
}

# buffers and inverters that drive nothing any more, back to the first cell with another load
proc restitch::drop_unused {net} {
  variable dropped
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![repeater $inst]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr dropped
    if {$input ne "NULL"} { drop_unused $input }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc restitch::write_table {path chains} {
  set microns [$::block getDbUnitsPerMicron]
  set handle [open $path w]
  puts $handle [join {chain domain position instance first_stage x_um y_um} \t]
  dict for {chain record} $chains {
    set position 0
    foreach inst [dict get $record members] {
      lassign [centre $inst] x y
      puts $handle [join [list $chain [dict get $record domain] $position [name $inst] \
        [expr {[name $inst] in [dict get $record first]}] [format %.3f [expr {double($x) / $microns}]] \
        [format %.3f [expr {double($y) / $microns}]]] \t]
      incr position
    }
  }
  close $handle
}

proc restitch::run {} {
  variable touched {}
  variable dropped 0
  set started [clock milliseconds]
  set microns [$::block getDbUnitsPerMicron]
  set chains [walk_chains [read_table $::pnr_dir/scan_chains.tsv]]

  # new order
  set figures {}
  dict for {chain record} $chains {
    set old [dict get $record members]
    set new [ends_clear [order $old [dict get $record input]] [dict get $record first]]
    if {[lsort $new] ne [lsort $old]} { error "scan restitch: chain $chain lost or gained flops in its new order" }
    dict set chains $chain members $new
    set nets [llength [lsort -unique [lmap inst $old { [$inst findITerm CLK] getNet }]]]
    dict set figures $chain [concat [llength $old] $nets [hops $old] [hops $new]]
  }

  # reconnection
  dict for {chain record} $chains {
    set net [input_net [dict get $record input]]
    foreach inst [dict get $record members] {
      move [$inst findITerm SI] $net
      set net [qn_net $inst]
    }
    move [output_pin [dict get $record output]] $net
  }
  foreach name [lsort -unique $touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { drop_unused $net }
  }
  write_table $::pnr_dir/scan_chains_cts.tsv $chains

  # report
  set row "%5s  %-8s %6s %6s %10s %12s %12s %11s %11s"
  puts [format $row chain domain flops hops "clock nets" "same before" "same after" "um before" "um after"]
  set totals {0 0 0 0 0 0 0}
  dict for {chain values} $figures {
    lassign $values flops nets same_before length_before same_after length_after
    set values [list $flops [expr {$flops - 1}] $nets $same_before $same_after $length_before $length_after]
    puts [format $row $chain [dict get $chains $chain domain] {*}[lrange $values 0 4] \
      {*}[lmap length [lrange $values 5 6] { format %.1f [expr {double($length) / $microns}] }]]
    set totals [lmap total $totals value $values { expr {$total + $value} }]
  }
  lassign $totals flops hops nets same_before same_after length_before length_after
  set before [expr {double($length_before) / $microns}]
  set after [expr {double($length_after) / $microns}]
  puts [format $row all "" $flops $hops $nets $same_before $same_after [format %.1f $before] [format %.1f $after]]
  puts [format "scan restitch: %d of %d hops within one clock net before, %d after; hops %.1f um long before, %.1f um after" \
    $same_before $hops $same_after $before $after]
  puts [format "scan restitch: %d SI pins and scan outputs moved, %d buffers and inverters that drove nothing else removed, %.1f s" \
    [llength $touched] $dropped [expr {([clock milliseconds] - $started) / 1000.0}]]
}

restitch::run
