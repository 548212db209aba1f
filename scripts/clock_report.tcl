source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file cts.tcl]

set layout $::env(CLOCK_REPORT_LAYOUT)
set corner $::env(CLOCK_REPORT_CORNER)
set output $::env(CLOCK_REPORT_OUT)
if {[info exists ::env(CLOCK_REPORT_SDC)]} { set sdc_file $::env(CLOCK_REPORT_SDC) }
set clocks {clk_core clk_axi clk_seed}
set balance {clk_axi clk_core}

# Registers on port paths may lie 5% of the period or 30 ps from the mean on ASAP7. The smaller
# figure is the limit shown.
set port_share 0.05
set port_limit 30.0

# One corner a session, as sign-off times it: a generated clock's latency mixes corners in one session.
if {![dict exists $corners $corner]} { error "corner $corner is none of [dict keys $corners]" }
if {![file exists $layout]} { error "no layout $layout" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach liberty [corner_liberty [dict get $corners $corner]] { read_liberty $liberty }
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $output w]
proc line {text} {
  puts $::report $text
  puts $text
}

# rising-edge arrival midway between early and late, as the port budgets count it
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc is_gate {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# registers and SRAM clock pins of each clock
foreach clock $clocks {
  set registers {}
  set macros {}
  set source_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[is_gate $inst]} continue
    if {[[[sta::sta_to_db_pin $pin] getNet] getName] eq [$source_net getName]} {
      error "[get_full_name $pin] hangs on the $clock port net: no tree is built"
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macros [arrival $pin $clock]
    } else {
      dict set registers [get_full_name $pin] [arrival $pin $clock]
    }
  }
  if {![dict size $registers]} { error "$clock reaches no register" }
  dict set arrivals $clock $registers
  dict set macro_arrivals $clock $macros
}

# registers on port paths, by the clock of the path; asynchronous inputs carry no clock and are left out
set port_registers {}
foreach end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_property $end startpoint_clock] eq ""} continue
  set pin [get_property $end endpoint_clock_pin]
  if {$pin eq "" || [$pin is_top_level_port]} continue
  dict set port_registers [get_name [get_property $end endpoint_clock]] [get_full_name $pin] 1
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {[$pin is_top_level_port]} continue
  if {![get_property $pin is_register_clock]} {
    set pin [lindex [get_pins -of_objects [$pin instance] -filter "is_register_clock"] 0]
  }
  dict set port_registers [get_name [get_property $end startpoint_clock]] [get_full_name $pin] 1
}

line "corner $corner, layout $layout"
line [format "%-9s %9s %8s %8s %8s %8s %9s %9s %9s %10s %9s" clock registers min_ps mean_ps max_ps skew_ps sram_pins sram_ps port_regs port_ps limit_ps]
foreach clock $clocks {
  set times [dict values [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]

  set macros [dict get $macro_arrivals $clock]
  set sram_offset [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::max {*}[lmap time $macros { expr {abs($time - $mean)} }]]] : "-"}]

  if {![dict exists $port_registers $clock]} { error "$clock has no register on a port path" }
  set spread 0.0
  foreach pin [dict keys [dict get $port_registers $clock]] {
    if {![dict exists $arrivals $clock $pin]} { error "port register $pin of $clock has no rising arrival" }
    set spread [expr {max($spread, abs([dict get $arrivals $clock $pin] - $mean))}]
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min($port_share * $period, $port_limit)}]
  line [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f %9d %9s %9d %10.1f %9.1f" $clock [llength $times] $minimum $mean $maximum \
    [expr {$maximum - $minimum}] [llength $macros] $sram_offset [dict size [dict get $port_registers $clock]] $spread $limit]
}
lassign $balance clock reference
line [format "balance %s against %s: %.1f ps" $clock $reference [expr {[dict get $means $clock] - [dict get $means $reference]}]]
line "columns: sram_ps and port_ps are the largest distance from the mean arrival of the clock's registers"
close $report
