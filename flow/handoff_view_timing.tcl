source flow/settings/common.tcl
source [settings_file corners.tcl]
source flow/handoff_ports.tcl
if {[info exists ::env(PNR_THREADS)]} { set threads $::env(PNR_THREADS) }
set_thread_count $threads

# The timing view of one corner as the chip top reads it: a top with the block's ports holds one
# instance of the view and takes the delivered constraints on its own ports.
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
set cell [expr {[info exists ::env(HANDOFF_CELL_NAME)] ? $::env(HANDOFF_CELL_NAME) : $design}]
foreach path [list $view $sdc $::env(HANDOFF_NETLIST) $::env(HANDOFF_LEF)] {
  if {![file exists $path]} { error "no file $path" }
}

# the top, with the port declarations of the delivered netlist
set handle [open $::env(HANDOFF_NETLIST)]
set text [read $handle]
close $handle
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $text] {
  lappend ports $name
  lappend declarations "  $direction $range $name;"
}
if {![llength $ports]} { error "no port declarations in $::env(HANDOFF_NETLIST)" }
set top ${cell}_view_top
set handle [open $work/$top.v w]
puts $handle "module $top ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $cell u_block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $handle "endmodule"
close $handle

# Constraints on cells, pins and library cells inside the block are the block's own, and the view has
# taken them in. So are bounds that ignore clock latency: the view's checks already count the latency
# of the block's tree, which such a bound leaves out inside the block.
set handle [open $sdc]
set text [regsub -all {\\\n\s*} [read $handle] " "]
close $handle
set kept {}
set inside 0
set bounded {}
foreach line [split $text \n] {
  if {[regexp {\[(get_cells|get_pins|get_nets|get_lib_cells)\M} $line]} { incr inside; continue }
  if {[regexp {^\s*set_(max|min)_delay\M.*-ignore_clock_latency} $line]} {
    if {[regexp -- {-from \[get_ports (\{[^\}]*\}|\S+)\]} $line -> names]} { lappend bounded {*}[string trim $names "{}"] }
    continue
  }
  lappend kept $line
}
set handle [open $work/$top.sdc w]
puts $handle [join $kept \n]
close $handle
puts "handoff_view_timing: $inside constraints on the block's inside left to the view"
puts "handoff_view_timing: bounded inside the block [lsort -unique $bounded]"

define_corners $corner
foreach liberty [corner_liberty [dict get $corners $corner]] { read_liberty -corner $corner $liberty }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Everything printed from here on concerns the view and the constraints, and must hold no warning.
puts "handoff_view_timing: view follows"
read_liberty -corner $corner $view
read_lef $::env(HANDOFF_LEF)
read_verilog $work/$top.v
link_design $top
read_sdc $work/$top.sdc
foreach {delay check} {max setup min hold} {
  dict for {port slack} [port_slacks $corner $delay] {
    lassign [split $port ,] direction name
    puts "handoff_view_timing: port $direction $name ${check}_$corner [format %.3f $slack]"
  }
}
puts "handoff_view_timing: done"
