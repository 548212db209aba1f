proc worst_and_total {corner delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 1e6 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { error "no $delay path at $corner" }
  list $worst $total
}

# Stage figures, one per line, then the worst paths. Cells leave out taps, fill, decap and macros.
proc stage_report {stage figures} {
  set physical [read_list [file join [file dirname $::approved_file] physical.txt]]
  set cells 0
  set slvt 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $physical} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[string match BUF* $master]} { incr buffers }
  }
  lassign [worst_and_total ss max] setup_wns setup_tns
  lassign [worst_and_total ff min] hold_wns hold_tns
  lassign [worst_and_total ss min] hold_ss_wns hold_ss_tns

  set report [open $::pnr_dir/${stage}_timing.rpt w]
  puts $report "setup_wns_ss [format %.1f $setup_wns]"
  puts $report "setup_tns_ss [format %.1f $setup_tns]"
  puts $report "hold_wns_ff [format %.1f $hold_wns]"
  puts $report "hold_tns_ff [format %.1f $hold_tns]"
  puts $report "hold_wns_ss [format %.1f $hold_ss_wns]"
  puts $report "cells $cells"
  puts $report "buffers $buffers"
  puts $report "slvt $slvt"
  puts $report "slvt_share [format %.4f [expr {double($slvt) / $cells}]]"
  dict for {name value} $figures { puts $report "$name $value" }
  close $report

  foreach {corner delay} {ss max ff min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {capacitance slew fanout} -digits 1 >> $::pnr_dir/${stage}_timing.rpt
  }
}
