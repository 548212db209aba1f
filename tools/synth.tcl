# Run from the project root. The make rules pass every input in the environment.
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

proc read_list {path} {
  set handle [open $path]
  set words {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend words [string trim $line] }
  }
  close $handle
  return $words
}

# libraries, macros last
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}

# Removed masters of the cell list, and the flops that the scan swap can't replace.
set barred $env(SYNTH_DONT_USE)
foreach list $env(SYNTH_DONT_USE_FILES) {
  lappend barred {*}[read_list $list]
}
set_dont_use -quiet $barred

# Registers pair by name with the RTL, hold the RTL's value and stay even where they are equal
# or constant, so that the later checks find every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every unit keeps its name in the flat netlist, for floorplan regions and area by unit.
set_keep_hierarchy -all -across

# sources
set options [list -top $env(SYNTH_TOP)]
foreach folder $env(SYNTH_INCLUDES) { lappend options -include $folder }
foreach define $env(SYNTH_DEFINES) { lappend options -define $define }
foreach parameter $env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl {*}$options {*}[read_list $env(SYNTH_FILE_LIST)]
link_design

# An always-enabled clock gate would be swept, so every instantiated gate is held.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

foreach constraints $env(SYNTH_SDC) {
  read_sdc -read_dir $env(SYNTH_SDC_DIR) $constraints
}

# Port budgets count from the mean clock arrival at the registers, so the registers' clock edge is
# the reference here too. Without a latency the estimate would charge the whole tree to every output.
set_clock_latency 0 [all_clocks]

# High effort met the clock by the layout estimate where medium missed it by 7 ps, for 3.5% fewer cells.
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/$env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/reference_findings.txt $out/reference.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5 -format full > $out/paths.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt
