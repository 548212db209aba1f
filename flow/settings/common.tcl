set design vertex_selector
set platform $::env(FLOW_HOME)/platforms/asap7
set pnr_dir $::env(PNR_DIR)
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# kit views at the slow corner, macros last
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set flavours {R L SL}
set cell_lefs [lmap flavour $flavours { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set macro_lefs [lmap master $macro_masters { file join $platform lef $master.lef }]
set liberty_files {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend liberty_files [file join $platform lib NLDM asap7sc7p5t_[format $group $flavour]]
  }
}
foreach master $macro_masters { lappend liberty_files [file join $platform lib NLDM $master.lib] }

# cell list
set approved_file $::env(PNR_APPROVED)
set dont_use_file $::env(PNR_DONT_USE)

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set supply_net VDD
set ground_net VSS
set signal_layers M2-M7
set clock_layers M4-M7

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  foreach liberty $::liberty_files { read_liberty $liberty }
}

proc read_list {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
  }
  close $handle
  return $names
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# A derivative keeps in its own folder (PNR_SETTINGS) only the settings files that differ from these;
# each of its files may source the file here and change what differs. A derivative of a derivative
# names its parents' folders in PNR_SETTINGS_BASE, nearest first, which are searched next.
proc settings_file {name} {
  set folders {}
  foreach variable {PNR_SETTINGS PNR_SETTINGS_BASE} {
    if {[info exists ::env($variable)]} { lappend folders {*}$::env($variable) }
  }
  foreach folder $folders {
    if {[file exists [file join $folder $name]]} { return [file join $folder $name] }
  }
  return [file join flow settings $name]
}
