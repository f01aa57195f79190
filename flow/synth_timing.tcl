source $::env(KIT_SETUP)
set report_dir $::env(TIMING_DIR)
file mkdir $report_dir

# LIBRARIES AT THE SLOW CORNER
read_liberty $KIT_LIB_SLOW
foreach lib $KIT_MACRO_LIB_SLOW {
  read_liberty $lib
}

read_lef $KIT_TECH_LEF
read_lef $KIT_CELL_LEF
foreach lef $KIT_MACRO_LEF {
  read_lef $lef
}

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design bicske_sync
read_sdc $::env(SDC)

# BUFFER TREES
# Synthesis leaves the reset, scan enable and broadcast nets unbuffered for layout. Buffer them here without a
# placement, so that the reports show the logic paths and not a fanout of ten thousand on one gate.
set_dont_use $KIT_DONT_USE
repair_design -pre_placement

# REPORTS
# Wires are left out, so every figure is optimistic by the routing delay.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report_dir/setup.rpt
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $KIT_MACROS} {
    lappend flop_clocks $pin
  }
}
report_checks -path_delay max -from $flop_clocks -to [all_registers -data_pins] -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report_dir/setup_logic.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold.rpt
check_setup -verbose > $report_dir/check_setup.rpt
set summary [open $report_dir/summary.txt w]
puts $summary "worst_setup_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
puts $summary "worst_hold_slack_ns [format %.3f [worst_slack -min]]"
close $summary
