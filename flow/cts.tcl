source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file place.tcl]
source [settings_file scan.tcl]
source [settings_file cts.tcl]
source flow/report.tcl
source $::env(PNR_HOOKS)
set_thread_count $threads

read_corner_views
read_db $pnr_dir/6_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat [read_list $dont_use_file] $extra_dont_use]

set db [ord::get_db]
set block [ord::get_db_block]
set placed_cells [llength [$block getInsts]]
set approved [read_list $approved_file]

proc approved_master {name} {
  if {$name ni $::approved} { error "$name is not on the approved list" }
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "$name has no LEF view" }
  return $master
}
foreach name $clock_buffers { approved_master $name }

# The tree builder would give the SRAMs a tree of their own, clocked well apart from their registers.
# Each SRAM clock pin is driven by its own clock gate, which leaves the net now and joins the register
# tree once it stands.
# the port that drives a net through buffers and inverter pairs, clock inverters among them
proc source_port {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} { return "" }
    if {$kind ne "BUF"} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} { return "" }
  [lindex [$net getBTerms] 0] getName
}

set core_net [[$block findBTerm $trunk_clock] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] eq $core_net} { error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate" }
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp $clock_gates [[[$driver getInst] getMaster] getName]]} {
      error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {$gate in $macro_gates} continue
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $core_net} { error "clock gate [$gate getName] of an SRAM is not on $trunk_clock" }
    if {[source_port [[$gate findITerm SE] getNet]] ne $scan_enable} {
      error "clock gate [$gate getName] of an SRAM is not enabled by $scan_enable in test"
    }
    $clock_pin disconnect
    lappend macro_gates $gate
  }
}
puts "cts: [llength $macro_gates] SRAM clock gates taken off $trunk_clock"

source flow/clock_trunk.tcl
detailed_placement

# trunk routing rule
create_ndr -name $trunk_rule -spacing $trunk_spacing
foreach inst $trunk_insts {
  assign_ndr -ndr $trunk_rule -net [[[$inst findITerm Y] getNet] getName]
}

# Synthesis left x1 gates, too weak to start a tree: every gate takes the same larger size.
set gated_nets {}
set gate_master [approved_master $clock_gate]
foreach inst [$block getInsts] {
  if {![regexp $clock_gates [[$inst getMaster] getName]] || $inst in $macro_gates} continue
  $inst swapMaster $gate_master
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}

# Trees behind the clock gates come first, so that the taps' trees allow for their delay and reach
# the gates early. A gated net gets a tree only when listed.
set tree_options [list -buf_list $clock_buffers -sink_clustering_size $leaf_fanout \
  -sink_clustering_max_diameter $leaf_diameter {*}[skew_bound_options $max_skew]]
clock_tree_synthesis -clk_nets $gated_nets -apply_ndr none {*}[lreplace $tree_options 1 1 $gated_tree_buffers]

# trees below the taps, and those of the other clocks
set tree_nets [lmap net $tap_nets { $net getName }]
foreach clock {clk_axi clk_seed} { lappend tree_nets [[[$block findBTerm $clock] getNet] getName] }
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_buffer -apply_ndr root_only {*}$tree_options

source flow/clock_balance.tcl
set clock_cells [expr {[llength [$block getInsts]] - $placed_cells}]
if {$scan_restitch} { source flow/scan_restitch.tcl }

# Repair keeps the trunk, the pads and the SRAM clock gates as they are.
foreach inst [$block getInsts] {
  if {![regexp {_(trunk|pad)_} [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
foreach inst $macro_gates {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm GCLK] getNet] getName]]
}

# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
source flow/slvt_swap.tcl

set before_hold [llength [$block getInsts]]
if {$hold_repair_at_cts} { repair_timing -hold -hold_margin $hold_margin }
set hold_cells [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
stage_report 7_cts [dict create clock_cells $clock_cells hold_cells $hold_cells]
report_design_area
save_stage 7_cts
