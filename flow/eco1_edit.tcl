source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set started [clock seconds]
set ::clock_tree_built 1

# ECO1_BROKEN=moved shifts one release 1.1 cell after legalization, and
# ECO1_BROKEN=hold asks more hold at the enable pins than any of them has.
# Either must stop the stage.
set broken [expr {[info exists ::env(ECO1_BROKEN)] ? $::env(ECO1_BROKEN) : ""}]
if {$broken ni {"" moved hold}} { error "eco1: unknown ECO1_BROKEN value $broken" }

# RELEASE 1.1 DATABASE
# read_stage reads from RESULTS_DIR, so it is pointed at the release folder
# for the read alone. The release database is never written.
set start_db [file normalize $::env(ECO1_START_DB)]
set ::env(RESULTS_DIR) [file dirname $start_db]
read_stage [file rootname [file tail $start_db]]
set ::env(RESULTS_DIR) $results
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set_max_fanout $place_max_fanout [current_design]

set eco1_gate_master sg13g2_nor2b_1
set eco1_gated_pins {A_MEN A_BIST_MEN}
set eco1_macro_masters RM_IHPSG13_1P_*

# The enable pins keep the flow's SRAM hold margin over the plain slack.
set eco1_pin_hold_least [expr {$broken eq "hold" ? 2.0 : $cts_sram_hold_margin}]

# WHAT IS THERE
proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "eco1: no worst $side slack in '[string trim $text]'"
  }
  return $slack
}

proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# Slack of each gated macro pin at each corner, as {pin scene side slack}.
# Once the gates are in, only the paths through their B_N inputs count,
# because test_mode is a constant in both sign-off modes.
proc macro_pin_slacks {pins {gates {}}} {
  set rows {}
  foreach pin $pins {
    set through {}
    if {[dict exists $gates $pin]} { set through [list -through [get_pins [dict get $gates $pin]/B_N]] }
    foreach scene {slow fast} {
      foreach side {max min} {
        set path [lindex [find_timing_paths {*}$through -to [get_pins $pin] -path_delay $side -scenes $scene] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        lappend rows [list $pin $scene $side $slack]
      }
    }
  }
  return $rows
}

# Every macro of the kit's masters must be one of the floorplan's slots.
set macros {}
foreach inst [$block getInsts] {
  if {[string match $eco1_macro_masters [[$inst getMaster] getName]]} { lappend macros [$inst getName] }
}
set slots [lsort [dict keys $fp_macro_patterns]]
set slot_macros [lmap slot $slots {[macro_of $slot] getName}]
if {[lsort $macros] ne [lsort $slot_macros]} {
  error "eco1: macros [lsort $macros] are not the floorplan's [lsort $slot_macros]"
}
set gated {}
foreach name $slot_macros {
  foreach pin $eco1_gated_pins { lappend gated "$name/$pin" }
}

read_spef $::env(ECO1_START_SPEF)
set before [list [worst max] [worst min] [limit_violations]]
set pins_before [macro_pin_slacks $gated]
puts [format "eco1: release 1.1, setup %.3f ns, hold %.3f ns, %d limit violations" {*}$before]

# CELLS AS ROUTED
# Each cell's master, place and the net on each pin are noted, so that every
# net whose pins change can be routed again and no start cell moves.
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

remove_fillers
set routed {}
set held_insts {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  if {[$inst isDoNotTouch]} { lappend held_insts $inst }
}
set start_dont_touch [dict create]
foreach net [$block getNets] {
  dict set start_dont_touch [$net getName] [$net isDoNotTouch]
}

# Start cells are locked while the new cells are legalized, so only new
# cells take free sites.
proc legalize_new_cells {} {
  global block routed
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

global_route -start_incremental

# TEST_MODE BEHIND ITS PORT BUFFER
# The new gates hang on the port buffer's output, so the port's load, and
# with it the block's timing models, stay as they were.
set port_net [[$block findBTerm test_mode] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend port_loads $iterm }
}
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
  error "eco1: test_mode should drive exactly one port buffer"
}
set test_mode_net [[$port_buffer findITerm X] getNet]

# GATES AT THE MACRO PINS
# Each enable pin leaves its net for the output of a NOR2B, which passes the
# old net (B_N) while test_mode (A) is 0. The gate starts on the pin and is
# legalized into the nearest free sites.
set gate_master [[ord::get_db] findMaster $eco1_gate_master]
set new_insts {}
set gate_of {}
foreach slot $slots {
  set macro [macro_of $slot]
  foreach pin $eco1_gated_pins {
    set iterm [$macro findITerm $pin]
    set old_net [$iterm getNet]
    set name eco1_${slot}_[string tolower $pin]
    set gate [odb::dbInst_create $block $gate_master ${name}_gate]
    set new_net [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $new_net
    [$gate findITerm B_N] connect $old_net
    [$gate findITerm A] connect $test_mode_net
    [$gate findITerm Y] connect $new_net
    set box [$iterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    lappend new_insts $gate
    dict set gate_of "[$macro getName]/$pin" [$gate getName]
  }
}
legalize_new_cells
global_connect
puts "eco1: [llength $new_insts] gates on [llength $gated] macro pins"

# REPAIR OF THE NEW NETS
# Every start cell, the new gates and every start net but the test_mode net
# are held, so the repairs can only buffer test_mode and the new nets. The
# gates stay at the planned size, which meets every limit at the macro pins.
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach gate $new_insts { $gate setDoNotTouch 1 }
dict for {name held} $start_dont_touch {
  if {$name ne [$test_mode_net getName]} { [$block findNet $name] setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# The new paths only grow longer and the test_mode paths are static, so a
# hold buffer here points at a fault in the edit or the constraints.
set cells_before_hold [llength [$block getInsts]]
macro_hold_margin 1
repair_timing -hold -hold_margin $cts_hold_margin
macro_hold_margin 0
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach gate $new_insts { $gate setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 1 }
dict for {name held} $start_dont_touch { [$block findNet $name] setDoNotTouch $held }

# Cells and nets that the repairs added take the ECO's prefix too.
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] && ![string match eco1_* $name]} { lappend names $name }
}
foreach name [lsort -dictionary $names] index [lsearch -all $names *] {
  [$block findInst $name] rename eco1_buffer_$index
}
set names {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_dont_touch $name] && ![string match eco1_* $name]} { lappend names $name }
}
foreach name [lsort -dictionary $names] index [lsearch -all $names *] {
  [$block findNet $name] rename eco1_net_$index
}

# LEGALIZE THE REPAIR CELLS
legalize_new_cells

# START CELLS IN PLACE
proc changed_start_cells {} {
  global block routed
  set changed {}
  dict for {name was} $routed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name (removed)"
      continue
    }
    lassign $was master location orient
    if {[[$inst getMaster] getName] ne $master} { lappend changed "$name (resized)" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed "$name (moved)" }
  }
  return $changed
}

if {$broken eq "moved"} {
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + round($fp_site_width * [$block getDbUnitsPerMicron])}] $y
      break
    }
  }
}
set changed [changed_start_cells]
if {$changed ne {}} {
  error "eco1: [llength $changed] start cells changed: [join [lrange $changed 0 9] {, }]"
}

# TOUCHED NETS
# Nets of new cells, and the old and new net of every start pin that was
# reconnected, lose their wires and are routed again.
set touched {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    set before_nets [lindex [dict get $routed $name] 3]
    foreach {pin net} [pin_nets $inst] {
      set old [dict get $before_nets $pin]
      if {$old eq $net} { continue }
      foreach changed_net [list $old $net] {
        if {$changed_net ne ""} { dict set touched $changed_net 1 }
      }
    }
    continue
  }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE
proc route_detail {report} {
  global route_bottom_layer route_top_layer
  set_thread_count $::env(ECO1_ROUTE_THREADS)
  file delete $report
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $report
  set_thread_count $::env(NUM_CORES)
}

route_detail $reports/8_eco_drc.rpt

# Rerouted long nets can break the antenna rules again, so repair and
# routing alternate until the check is clean, three rounds at most.
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $reports/8_eco_antenna.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $route_antenna_margin
  legalize_new_cells
  route_detail $reports/8_eco_drc.rpt
  set antenna_nets [check_antennas -report_file $reports/8_eco_antenna.rpt]
}
global_connect
set changed [changed_start_cells]

# Diodes of the antenna rounds are counted with the added cells.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $routed [$inst getName]]} { lappend added $inst }
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 8_eco

# TIMING ON EXTRACTED WIRES
time_extracted 8_eco
set after [list [worst max] [worst min] [limit_violations]]
set pins_after [macro_pin_slacks $gated $gate_of]
set drc [drc_count $reports/8_eco_drc.rpt]

# test_mode is static in both sign-off modes. The layout constraints leave it
# free, so its paths to the gates are reported here.
set static_paths {}
foreach scene {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -from [get_ports test_mode] -through [get_pins eco1_*_gate/A] -path_delay $side -scenes $scene] 0]
    lappend static_paths [list $scene $side [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]]
  }
}

# SUMMARY
set by_master {}
foreach inst $added { dict incr by_master [[$inst getMaster] getName] }
set summary [open $reports/eco1_summary.rpt w]
puts $summary "start: $start_db"
puts $summary "parasitics before: $::env(ECO1_START_SPEF), after: this stage's extraction"
puts $summary "cells added: [llength $added]"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts $summary [format "  %-24s %4d" $master $count]
}
puts $summary "hold buffers: $hold_buffers"
puts $summary "nets routed again: [dict size $touched]"
puts $summary "router violations: $drc"
puts $summary "antenna repair rounds: $antenna_rounds, nets left: $antenna_nets"
puts $summary "run time: [expr {[clock seconds] - $started}] s"
puts $summary ""
puts $summary [format "%-8s %10s %10s %8s" "" setup_ns hold_ns limits]
puts $summary [format "%-8s %10.3f %10.3f %8d" before {*}$before]
puts $summary [format "%-8s %10.3f %10.3f %8d" after {*}$after]
puts $summary ""
puts $summary "enable pins, hold at least $eco1_pin_hold_least ns:"
puts $summary [format "%-36s %-6s %-6s %10s %10s" pin corner check before_ns after_ns]
set pin_faults {}
foreach row_before $pins_before row_after $pins_after {
  lassign $row_before pin scene side slack_before
  set slack [lindex $row_after 3]
  set least [expr {$side eq "max" ? 0.0 : $eco1_pin_hold_least}]
  if {$slack eq "none" || $slack < $least} { lappend pin_faults "$pin $scene $side $slack" }
  puts $summary [format "%-36s %-6s %-6s %10s %10s" $pin $scene [expr {$side eq "max" ? "setup" : "hold"}] \
    $slack_before $slack]
}
puts $summary ""
puts $summary "test_mode to the new gates (layout constraints):"
foreach row $static_paths {
  lassign $row scene side slack
  puts $summary [format "  %-6s %-6s %10s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
close $summary
report_stage 8_eco $started

# GATE
# A negative slack on extracted wires, a broken limit, an enable pin under
# its hold margin, a hold buffer, a router or antenna violation stops the
# stage before fill, and its files are taken away so that make runs it again.
set failing {}
if {[lindex $after 0] < 0} { lappend failing "setup [lindex $after 0] ns" }
if {[lindex $after 1] < 0} { lappend failing "hold [lindex $after 1] ns" }
if {[lindex $after 2] > 0} { lappend failing "[lindex $after 2] limit violations" }
if {$pin_faults ne {}} { lappend failing "enable pins [join $pin_faults {, }]" }
if {$hold_buffers > 0} { lappend failing "$hold_buffers hold buffers" }
if {$drc > 0} { lappend failing "$drc router violations" }
if {$antenna_nets > 0} { lappend failing "$antenna_nets antenna violations" }
if {$changed ne {}} { lappend failing "start cells changed in antenna repair: [join [lrange $changed 0 9] {, }]" }
if {$failing ne {}} {
  foreach extension {odb def} { file delete $results/8_eco.$extension }
  error "eco1: [join $failing {; }]"
}
