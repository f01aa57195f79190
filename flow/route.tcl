source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set stage $::env(ROUTE_STAGE)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
set ::clock_tree_built 1

if {$stage eq "global"} {
  read_stage 6_cts
} else {
  read_stage 7_grt
}
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$stage eq "global"} {
  # GLOBAL ROUTE
  # An overflow stops the stage, so detailed routing never starts on a
  # congested design.
  global_route -congestion_report_file $reports/7_grt_congestion.rpt

  # REPAIR ON ROUTES
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_with_margins
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_grt_congestion.rpt

  # ANTENNAS
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $route_antenna_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_grt_congestion.rpt
  set antenna_nets [check_antennas -report_file $reports/7_grt_antenna.rpt]
  puts "route: $antenna_nets antenna violations left after global route"

  # GATE TO DETAILED ROUTING
  # Detailed routing starts only with timing nearly met on the global
  # routes. A miss leaves its database under another name for study.
  global_connect
  estimate_parasitics -global_routing
  with_output_to_variable worst { report_worst_slack -max -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> setup_slack
  set allowed [expr {-$route_setup_gate * [get_property [get_clocks clk] period]}]
  if {$setup_slack < $allowed} {
    write_db $::env(RESULTS_DIR)/7_grt_missed.odb
    error [format "route: setup misses by %.3f ns at global route, more than %.3f ns" $setup_slack $allowed]
  }
  save_stage 7_grt
  report_stage 7_grt $started
  exit
}

# DETAILED ROUTE
file delete $reports/8_route_drc.rpt
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc $reports/8_route_drc.rpt \
  -verbose 1
set violations [drc_count $reports/8_route_drc.rpt]
set antenna_nets [check_antennas -report_file $reports/8_route_antenna.rpt]
puts "route: $violations router violations, $antenna_nets antenna violations"

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 8_route

# TIMING ON EXTRACTED WIRES
time_extracted 8_route
report_stage 8_route $started
