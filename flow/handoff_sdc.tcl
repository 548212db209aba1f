source flow/settings/common.tcl
source [settings_file corners.tcl]
source flow/report.tcl
source flow/handoff_ports.tcl
if {[info exists ::env(PNR_THREADS)]} { set threads $::env(PNR_THREADS) }
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set output $::env(HANDOFF_SDC)
set reference_output $::env(HANDOFF_REFERENCE)

# the routed block as the final report times it
read_corner_views
read_db $pnr_dir/9_final.odb
foreach corner [dict keys $corners] { read_spef -corner $corner $pnr_dir/final.spef }

# Every constraint command is recorded with its resolved arguments and the line that gave it, so
# that the file can be written back with numbers and with the comments of its source.
namespace eval ::recorded {
  variable calls {}
}
set constraint_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_driving_cell
  set_drive set_input_transition set_load set_fanout_load set_timing_derate set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_fanout set_max_capacitance set_min_capacitance group_path
  set_ideal_network set_ideal_latency set_operating_conditions set_wire_load_model set_units
  set_max_time_borrow set_min_pulse_width set_data_check set_clock_gating_check set_logic_zero
  set_logic_one set_logic_dc set_resistance set_max_area
}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::recorded::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::recorded::calls [list COMMAND $args $file $line]
    uplevel 1 [list ::recorded::COMMAND {*}$args]
  }]
}

set ::clock_tree_built 1
source $source_sdc

foreach command $constraint_commands {
  if {[info commands ::recorded::$command] eq ""} continue
  rename ::$command {}
  rename ::recorded::$command ::$command
}

# the flow's own worst slack in this mode, against which the written file is checked
lassign [worst_and_total ss max] setup_wns
lassign [worst_and_total ff min] hold_wns
set handle [open $reference_output w]
puts $handle "mode $mode"
puts $handle "setup_wns_ss [format %.3f $setup_wns]"
puts $handle "hold_wns_ff [format %.3f $hold_wns]"
foreach {corner delay check} {ss max setup ff min hold} {
  dict for {port slack} [port_slacks $corner $delay] {
    lassign [split $port ,] direction name
    puts $handle "port $direction $name ${check}_$corner [format %.3f $slack]"
  }
}
close $handle

proc number {value} {
  if {![string is double -strict $value]} { return $value }
  set text [format %.3f $value]
  if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
  if {$text eq "-0"} { set text 0 }
  return $text
}

proc is_object {value} { regexp {^_[0-9a-f]+_p_\w+$} $value }

# Names of ports, pins, cells and nets are grouped by their bus pattern where the pattern matches
# exactly the group, and whole sets of ports or clocks are named by their query.
proc query_text {objects} {
  set type [sta::object_type [lindex $objects 0]]
  foreach object $objects {
    if {[sta::object_type $object] ne $type} { error "mixed object list: $type and [sta::object_type $object]" }
  }
  switch $type {
    Port { set query get_ports }
    Pin { set query get_pins }
    Instance { set query get_cells }
    Net { set query get_nets }
    Clock { set query get_clocks }
    LibertyCell { set query get_lib_cells }
    default { error "no query for objects of type $type" }
  }
  if {$type eq "Clock"} {
    set names [lsort -dictionary -unique [lmap object $objects { get_name $object }]]
    if {$names eq [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] && [llength $names] > 1} { return {[all_clocks]} }
  } elseif {$type eq "LibertyCell"} {
    set names [lsort -dictionary -unique [lmap object $objects { string cat */ [get_name $object] }]]
  } else {
    set names [lsort -dictionary -unique [lmap object $objects { get_full_name $object }]]
  }
  if {$type eq "Port"} {
    foreach set {all_inputs all_outputs} {
      if {$names eq [lsort -dictionary [lmap port [$set] { get_full_name $port }]]} { return "\[$set\]" }
    }
  }
  if {$type in {Port Pin Instance Net}} {
    set groups {}
    foreach name $names { dict lappend groups [regsub -all {\[[0-9]+\]} $name {[*]}] $name }
    set names {}
    dict for {pattern members} $groups {
      set matched [lsort -dictionary -unique [lmap object [$query -quiet $pattern] { get_full_name $object }]]
      if {[llength $members] > 1 && $matched eq $members} {
        lappend names $pattern
      } else {
        lappend names {*}$members
      }
    }
  }
  if {[llength $names] == 1} { return "\[$query [list [lindex $names 0]]\]" }
  return "\[$query {[join $names]}\]"
}

proc argument_text {value} {
  if {[llength $value] > 0 && [is_object [lindex $value 0]]} { return [query_text $value] }
  if {[string is double -strict $value]} { return [number $value] }
  if {[string is list $value] && [llength $value] > 1} { return "{[join [lmap item $value { number $item }]]}" }
  if {$value eq ""} { return "{}" }
  return [list $value]
}

# latency of the clock's rising edge at a register clock pin, as the timer reads a reference pin
proc reference_latency {pin clock corner side} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] at $corner"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  expr {($side eq "late" ? $late : $early) - $edge}
}

# Port delays with a reference pin become plain delays, as the timer reads them at the corners where
# setup and hold are judged. An input takes the reference register's late arrival at SS for its
# maximum and its early arrival at FF for its minimum. An output is checked against the reference
# register like a capture: early at SS, late at FF, with the common clock path of the launching
# register and the reference register credited, so each output port also carries the credit of its
# worst path.
set references {}
set credits {}
proc common_path_credit {port clock corner delay} {
  set credit 0.0
  set worst ""
  foreach end [find_timing_paths -scenes $corner -path_delay $delay -to $port -group_path_count 100 -endpoint_path_count 1] {
    if {![$end is_output_delay] || [get_name [$end target_clk]] ne $clock} continue
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
      set credit [sta::time_sta_ui [$end crpr]]
    }
  }
  return $credit
}

proc port_delay_entries {command arguments} {
  set flags {}
  set positional {}
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} { lappend flags $word } else { lappend positional $word }
      }
    }
  }
  if {[llength $positional] != 2} { error "$command: expected a delay and a port list in '$arguments'" }
  lassign $positional delay ports
  if {[is_object $clock]} { set clock [get_name $clock] }
  set head $command
  if {$clock ne ""} { append head " -clock $clock" }
  foreach flag $flags { append head " $flag" }
  if {$reference eq ""} { return [list [list "$head [number $delay]" $ports]] }

  if {[llength $reference] != 1} { error "$command: more than one reference pin" }
  if {("-max" in $flags) == ("-min" in $flags)} { error "$command: a delay with a reference pin must be -max or -min alone" }
  set setup [expr {"-max" in $flags}]
  set input [expr {$command eq "set_input_delay"}]
  set corner [expr {$setup ? "ss" : "ff"}]
  set side [expr {$setup == $input ? "late" : "early"}]
  set latency [reference_latency $reference $clock $corner $side]
  dict set ::references $clock [get_full_name $reference] $corner $side $latency
  if {$input} { return [list [list "$head [number [expr {$delay + $latency}]]" $ports]] }
  set groups {}
  foreach port $ports {
    set credit [common_path_credit $port $clock $corner [expr {$setup ? "max" : "min"}]]
    dict lappend groups [number [expr {$delay - $latency - $credit}]] $port
    dict set ::credits $clock,$corner [expr {max([dict exists $::credits $clock,$corner] ? [dict get $::credits $clock,$corner] : 0, abs($credit))}]
  }
  lmap {value members} $groups { list "$head $value" $members }
}

# Long commands are continued at a space, which Tcl reads as one, inside braces too.
proc wrapped {line} {
  if {[string length $line] <= 110 || [string match "#*" $line]} { return $line }
  set lines {}
  set current ""
  foreach word [split $line " "] {
    if {$current ne "" && [string length "$current $word"] > 106} {
      lappend lines "$current \\"
      set current "    $word"
    } else {
      set current [expr {$current eq "" ? $word : "$current $word"}]
    }
  }
  lappend lines $current
  join $lines \n
}

# comment blocks of the source: the one that opens the statement's paragraph and the one right above it
proc source_lines {file} {
  if {![info exists ::source_text($file)]} {
    set handle [open $file]
    set ::source_text($file) [split [read $handle] \n]
    close $handle
  }
  return $::source_text($file)
}

proc is_comment {text} { string match "#*" [string trim $text] }

proc paragraph_start {file line} {
  set lines [source_lines $file]
  set start [expr {$line - 1}]
  while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} { incr start -1 }
  return $start
}

proc comment_blocks {file line} {
  set lines [source_lines $file]
  set start [paragraph_start $file $line]
  set last $start
  while {$last < $line - 1 && [is_comment [lindex $lines $last]]} { incr last }
  set blocks [list [list $start $last]]
  set first [expr {$line - 1}]
  while {$first > $last && [is_comment [lindex $lines $first-1]]} { incr first -1 }
  lappend blocks [list $first [expr {$line - 1}]]
  lmap block $blocks {
    lassign $block first last
    if {$last == $first} continue
    list $first [lrange $lines $first $last-1]
  }
}

proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  if {$index < 0} { error "no $option in '$arguments'" }
  lindex $arguments $index+1
}

# entries of the file: comment lines, then a command, or a port delay whose ports can still grow
set entries {}
set emitted {}
set previous ""
set ports_started 0
foreach call $::recorded::calls {
  lassign $call command arguments file line
  set paragraph ""
  set comments {}
  if {$file ne "" && $line > 0} {
    set paragraph $file,[paragraph_start $file $line]
    foreach block [comment_blocks $file $line] {
      lassign $block first lines
      if {[dict exists $emitted $file,$first]} continue
      dict set emitted $file,$first 1
      lappend comments {*}$lines
    }
  }
  if {[llength $comments] || $paragraph ne $previous} { set comments [linsert $comments 0 ""] }
  set previous $paragraph

  if {$command in {set_input_delay set_output_delay}} {
    if {!$ports_started} {
      set ports_started 1
      set comments [linsert $comments 0 "" @references]
    }
    foreach item [port_delay_entries $command $arguments] {
      lassign $item head ports
      lappend entries [dict create comments $comments head $head ports $ports paragraph $paragraph]
      set comments {}
    }
  } else {
    set text [join [concat $command [lmap argument $arguments { argument_text $argument }]]]
    lappend entries [dict create comments $comments text $text]
  }

  # No path inside the block leads from one input port to another, so a generated clock on an
  # input port gets its source latency stated as zero: traced, it only draws a warning.
  if {$command eq "create_generated_clock"} {
    set pins [lindex $arguments end]
    if {[llength [lsearch -all -inline -not [lmap pin $pins { sta::object_type $pin }] Port]] == 0} {
      set name [option_value $arguments -name]
      set master [get_full_name [option_value $arguments -source]]
      lappend entries [dict create comments [list \
        "# No path inside the block leads from $master to the $name port, so the source latency of" \
        "# $name is stated rather than traced: the chip delivers both clocks in phase at the pins."] \
        text "set_clock_latency -source 0 \[get_clocks $name\]"]
    }
  }
}

# Port delays of one paragraph that differ only in their ports become one command, unless a port
# has more than one of a kind there, where the order of the commands counts.
set kinds {}
foreach entry $entries {
  if {![dict exists $entry head]} continue
  set kind [dict get $entry paragraph],[lsearch -all -inline -regexp [dict get $entry head] {^(set_\w+_delay|-max|-min|-rise|-fall|-clock_fall|-add_delay)$}]
  foreach port [dict get $entry ports] { dict incr kinds $kind,[get_full_name $port] }
}
set merged {}
set first_of {}
foreach entry $entries {
  if {[dict exists $entry head]} {
    set kind [dict get $entry paragraph],[lsearch -all -inline -regexp [dict get $entry head] {^(set_\w+_delay|-max|-min|-rise|-fall|-clock_fall|-add_delay)$}]
    set single [expr {[llength [lmap port [dict get $entry ports] { expr {[dict get $kinds $kind,[get_full_name $port]] > 1 ? 1 : [continue]} }]] == 0}]
    set key [dict get $entry paragraph],[dict get $entry head]
    if {$single && [dict exists $first_of $key]} {
      set index [dict get $first_of $key]
      set earlier [lindex $merged $index]
      dict lappend earlier ports {*}[dict get $entry ports]
      lset merged $index $earlier
      if {[llength [dict get $entry comments]]} { lappend merged [dict create comments [dict get $entry comments]] }
      continue
    }
    if {$single} { dict set first_of $key [llength $merged] }
  }
  lappend merged $entry
}

set body {}
foreach entry $merged {
  lappend body {*}[dict get $entry comments]
  if {[dict exists $entry text]} { lappend body [dict get $entry text] }
  if {[dict exists $entry head]} { lappend body "[dict get $entry head] [argument_text [dict get $entry ports]]" }
}

set run [expr {[info exists ::env(HANDOFF_RUN)] ? $::env(HANDOFF_RUN) : $pnr_dir}]
set out [open $output.tmp w]
puts $out "# Generated by flow/handoff_sdc.tcl from the routed block of $run, mode $mode. It resolves"
puts $out "# $source_sdc and the files that it sources. Times in ps, capacitances in fF."
foreach line $body {
  if {$line ne "@references"} { puts $out [wrapped $line]; continue }
  puts $out "# Port delays count from the clock's arrival at the register nearest the mean arrival of its"
  puts $out "# registers. Inputs add its late arrival at SS to -max and its early arrival at FF to -min."
  puts $out "# Outputs subtract its early arrival at SS from -max and its late arrival at FF from -min, and"
  puts $out "# also the credit for the clock path that their launching register shares with it, so that"
  puts $out "# each output keeps the slack of the flow's own timing."
  dict for {clock pins} $::references {
    dict for {pin corners} $pins {
      set parts {}
      dict for {corner sides} $corners {
        dict for {side latency} $sides { lappend parts "[number $latency] $side at [string toupper $corner]" }
      }
      puts $out "#   $clock at $pin: [join $parts {, }]"
    }
  }
  dict for {key credit} $::credits {
    lassign [split $key ,] clock corner
    puts $out "#   $clock outputs at [string toupper $corner]: common path credit up to [number $credit]"
  }
}
close $out
file rename -force $output.tmp $output
puts "handoff_sdc: wrote $output from [llength $::recorded::calls] commands, flow's own setup [format %.3f $setup_wns] at SS, hold [format %.3f $hold_wns] at FF"
