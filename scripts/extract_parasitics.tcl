source flow/settings/common.tcl

set layout $::env(EXTRACT_DEF)
set output $::env(EXTRACT_SPEF)
if {[catch {
  if {![file exists $layout]} { error "no layout $layout" }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $layout

  # The tech LEF gives the cuts no resistance. Sign-off takes those of the platform's RC file, which
  # counts them in kilohms.
  set handle [open $platform/setRC.tcl]
  set cuts 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $handle
  if {!$cuts} { error "no via resistance in $platform/setRC.tcl" }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output.raw

  # the date goes, so that the same layout gives the same file
  set source [open $output.raw]
  set target [open $output w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      puts $target {*DATE ""}
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $output.raw
} message]} {
  puts "extract parasitics: $message"
  exit 1
}
