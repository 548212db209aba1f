set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

# regions from the floorplan's table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(LAYOUT_REGIONS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
close $handle

# A routed layout shows its signal layers, without the rails and straps that would cover them.
set controls {"Instances/Physical/*" "Misc/Instances/Names" "Tracks/*"}
if {[info exists ::env(LAYOUT_WIRES)]} {
  lappend controls Layers/M1 Layers/V1 Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/V9 Layers/Pad
} else {
  lappend controls "Layers/*"
}
set hidden {}
foreach control $controls {
  lappend hidden [list $control false]
}
save_image -resolution 0.25 {*}[concat {*}[lmap option $hidden { list -display_option $option }]] $::env(LAYOUT_PNG)
