# Setup slack at SS of every end of a routed layout, timed as the flow's final stage times it, on the
# parasitics given.
source flow/settings/common.tcl
source [settings_file corners.tcl]
set_thread_count $threads

foreach name {SETUP_GAP_LAYOUT SETUP_GAP_SPEF SETUP_GAP_OUT} {
  if {![info exists ::env($name)]} { error "setup gap: $name is not set" }
}
foreach input [list $::env(SETUP_GAP_LAYOUT) $::env(SETUP_GAP_SPEF)] {
  if {![file readable $input]} { error "setup gap: cannot read $input" }
}

read_corner_views
read_db $::env(SETUP_GAP_LAYOUT)
foreach corner [dict keys $corners] { read_spef -corner $corner $::env(SETUP_GAP_SPEF) }
set ::clock_tree_built 1
read_sdc $sdc_file

set out [open $::env(SETUP_GAP_OUT) w]
set count 0
foreach end [find_timing_paths -scenes ss -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  puts $out "[get_full_name [$end pin]]\t[format %.3f [expr {[$end slack] * 1e12}]]"
  incr count
}
close $out
if {!$count} { error "setup gap: no setup end at ss" }
puts "setup gap: $count ends"
