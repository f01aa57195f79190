source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# STAGE
# The placed design is timed with ideal clocks and estimated wires. A routed
# one is timed with its extracted parasitics and propagated clocks, for the
# corner whose libraries and SPEF are given.
set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "5_place"}]
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
if {[info exists ::env(PORT_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $route_signal_layers
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# PORT GROUPS
# Worst setup and hold slack of the paths from each group's inputs and to
# its outputs.
set groups {
  "west sample"  {w_smp_*}
  "west rate"    {w_rate_*}
  "east stream"  {e_out_*}
  "slot_active"  {slot_active}
  "ring"         {n_ring_*}
  "memory test"  {n_bist_*}
  "scan"         {scan_in* scan_out*}
}

proc worst {direction ports delay} {
  if {$ports eq {}} { return "-" }
  set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1]
  if {$paths eq {}} { return "none" }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set report [open [expr {[info exists ::env(PORT_REPORT)] ? $::env(PORT_REPORT) : "$::env(REPORTS_DIR)/${stage}_ports.rpt"}] w]
puts $report [format "%-12s %6s %6s %9s %9s %9s %9s" group inputs outputs "in setup" "in hold" "out setup" "out hold"]
foreach {name patterns} $groups {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  if {$inputs eq {} && $outputs eq {}} {
    error "ports: no port matches $patterns"
  }
  puts $report [format "%-12s %6d %6d %9s %9s %9s %9s" $name [llength $inputs] [llength $outputs] \
    [worst from $inputs max] [worst from $inputs min] [worst to $outputs max] [worst to $outputs min]]
}
close $report
