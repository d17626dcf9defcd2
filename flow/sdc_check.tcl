# Constraints read against the synthesized netlist
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

tee -quiet -variable messages [list read_sdc $::env(SDC_FILE)]
set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
foreach warning $warnings {
  puts $warning
}
if { [llength $warnings] } {
  puts "SDC FAIL: [llength $warnings] warnings while reading $::env(SDC_FILE)"
  exit 1
}
puts "SDC clean: $::env(SDC_FILE)"
