source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set started [clock seconds]
set ::clock_tree_built 1

read_stage 8_xtalk2
set block [ord::get_db_block]

# FILL
# Plain fill cells only: decap cells beside routed Metal1 break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
# Each check must come out clean before the final files are written.
set faults {}
file delete $reports/9_final_drc.rpt
drt::check_drc -output_file $reports/9_final_drc.rpt
set violations [drc_count $reports/9_final_drc.rpt]
if {$violations > 0} { lappend faults "$violations router violations" }
set antenna_nets [check_antennas -report_file $reports/9_final_antenna.rpt]
if {$antenna_nets > 0} { lappend faults "$antenna_nets antenna violations" }
foreach net [list $pdn_power_net $pdn_ground_net] {
  check_power_grid -net $net -error_file $reports/9_final_grid_$net.rpt
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies > 0} { lappend faults "$open_supplies supply pins unconnected" }
if {$faults ne {}} {
  error "finish: [join $faults {, }]"
}

# FINAL FILES
# Written before extraction, which drops the router's patches.
save_stage 9_final
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# REPORTS
time_extracted 9_final
report_stage 9_final $started
set counts [open $reports/9_final_cells.rpt w]
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$master getName] in $::env(FILL_CELLS)} { incr fill; continue }
  incr cells
  dict incr by_master [$master getName]
}
puts $counts "placed cells $cells, fill cells $fill"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts $counts [format "%-24s %7d" $name $count]
}
close $counts
