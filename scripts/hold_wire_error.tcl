# Hold slack at FF of every end within 60 ps of failing, on the extracted wires of a routed layout and
# on wires estimated from its global routes and from its placement, one table each.
source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file cts.tcl]
source [settings_file route.tcl]
set_thread_count $threads

foreach name {WIRE_ERROR_LAYOUT WIRE_ERROR_SPEF WIRE_ERROR_OUT} {
  if {![info exists ::env($name)]} { error "hold wire error: $name is not set" }
}
foreach input [list $::env(WIRE_ERROR_LAYOUT) $::env(WIRE_ERROR_SPEF)] {
  if {![file readable $input]} { error "hold wire error: cannot read $input" }
}

read_corner_views
read_db $::env(WIRE_ERROR_LAYOUT)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

proc dump {name} {
  set out [open $::env(WIRE_ERROR_OUT)_$name.tsv w]
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 60 -scenes ff] {
    puts $out "[get_full_name [$end pin]]\t[format %.3f [expr {[$end slack] * 1e12}]]"
    incr count
  }
  close $out
  if {!$count} { error "hold wire error: no end within 60 ps on $name wires" }
  puts "hold wire error: $count ends on $name wires"
}

foreach corner [dict keys $corners] { read_spef -corner $corner $::env(WIRE_ERROR_SPEF) }
dump extracted
estimate_parasitics -global_routing
dump global_route
estimate_parasitics -placement
dump placement
