source flow/settings/common.tcl
source [settings_file scan.tcl]
set_thread_count $threads

read_views
read_db $pnr_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set approved [read_list $approved_file]

proc approved_master {name} {
  if {$name ni $::approved} { error "$name is not on the approved list" }
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "$name has no LEF view" }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# The new cell takes the old one's name, so the constraints still find it.
proc replace {inst master} {
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbInst_create $::block $master $name
}

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} { error "port $scan_enable has no net" }

# Constant inputs get a tie cell each before the scan tie comes in, which stays one cell.
set tie_masters [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $name]} continue
  set name
}]]
foreach master $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout $library/$master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
}

# SI is held low by one tie cell until the chains are stitched.
set tie [odb::dbInst_create $block [approved_master $tie_low_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
connect $tie $tie_low_pin $tie_net

set swapped 0
set inverted 0
set gates 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # QN follows D in both flops, so the swap keeps the data polarity.
  if {[regexp $plain_flops $master_name -> drive flavour]} {
    set scan_master [approved_master [format $scan_flop_format $drive $flavour]]
    set data [pin_net $inst D]
    set clock [pin_net $inst CLK]
    set output [pin_net $inst QN]
    set new [replace $inst $scan_master]
    connect $new D $data
    connect $new CLK $clock
    if {$output ne "NULL"} { connect $new QN $output }
    connect $new SE $scan_enable_net
    connect $new SI $tie_net
    incr swapped
    continue
  }

  # A flop with a true output gets the scan flop and an inverter behind it.
  if {[regexp $plain_q_flops $master_name -> drive flavour]} {
    set scan_master [approved_master [format $scan_flop_format $drive $flavour]]
    set name [$inst getName]
    set data [pin_net $inst D]
    set clock [pin_net $inst CLK]
    set output [pin_net $inst Q]
    set new [replace $inst $scan_master]
    connect $new D $data
    connect $new CLK $clock
    connect $new SE $scan_enable_net
    connect $new SI $tie_net
    if {$output ne "NULL"} {
      set inverse [odb::dbNet_create $block ${name}_qn]
      connect $new QN $inverse
      set inverter [odb::dbInst_create $block [approved_master $inverter_master] ${name}_q]
      connect $inverter A $inverse
      connect $inverter Y $output
    }
    incr swapped
    incr inverted
    continue
  }

  # clock gates take the scan enable as their test enable
  if {[regexp $clock_gates $master_name]} {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $scan_enable_net
    incr gates
    continue
  }

  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} { lappend left [$inst getName] $master_name }
}

# tie cells that drove the old test enables and now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || $inst eq $tie} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

global_connect

set report [open $pnr_dir/3_scan_swap.rpt w]
puts $report "scan flops\t$swapped"
puts $report "with output inverter\t$inverted"
puts $report "clock gates on $scan_enable\t$gates"
puts $report "sequential cells left\t[expr {[llength $left] / 2}]"
foreach {name master} $left { puts $report "  $name\t$master" }
close $report
puts "scan swap: $swapped flops, $inverted with an output inverter, $gates clock gates, [expr {[llength $left] / 2}] sequential cells left"

save_stage 3_scan_swap
