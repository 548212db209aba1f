source flow/settings/common.tcl
source [settings_file corners.tcl]
source flow/report.tcl
source flow/handoff_ports.tcl
if {[info exists ::env(PNR_THREADS)]} { set threads $::env(PNR_THREADS) }
set_thread_count $threads

# The delivered netlist, parasitics and constraints alone, one corner a session, as the chip top reads them.
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set cell [expr {[info exists ::env(HANDOFF_CELL_NAME)] ? $::env(HANDOFF_CELL_NAME) : $design}]
foreach path [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] {
  if {![file exists $path]} { error "no file $path" }
}
define_corners $corner
foreach liberty [corner_liberty [dict get $corners $corner]] { read_liberty -corner $corner $liberty }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(HANDOFF_NETLIST)
link_design $cell
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Everything printed from here on comes from the constraints, and must hold no warning.
puts "handoff_sdc_timing: constraints follow"
read_sdc $sdc
lassign [expr {$corner eq "ss" ? {max setup} : {min hold}}] delay check
lassign [worst_and_total $corner $delay] worst
puts "handoff_sdc_timing: ${check}_wns_$corner [format %.3f $worst]"

# both checks at each port, for the timing views of this corner
foreach {delay check} {max setup min hold} {
  dict for {port slack} [port_slacks $corner $delay] {
    lassign [split $port ,] direction name
    puts "handoff_sdc_timing: port $direction $name ${check}_$corner [format %.3f $slack]"
  }
}
puts "handoff_sdc_timing: done"
