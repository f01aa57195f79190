source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set started [clock seconds]
set ::clock_tree_built 1

set from_stage $::env(XTALK_FROM)
set stage $::env(XTALK_TO)
read_stage $from_stage
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# PARASITICS WITH COUPLING
# The routed layout was extracted with every coupling kept, in a session of
# its own since extraction drops the router's patches. Each corner reads a
# copy scaled as sign-off scales its capacitance, late paths with every
# coupling doubled and early paths with none.
proc scaled_copy {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  if {!$found} { error "crosstalk: no C_UNIT in $source" }
  fcopy $input $output
  close $input
  close $output
}

proc read_factored {} {
  global view_cap_scale xtalk_late_factor xtalk_early_factor
  foreach scene {slow fast} {
    set copy [file rootname $::env(XTALK_SPEF)]_$scene.spef
    scaled_copy $::env(XTALK_SPEF) $copy [dict get $view_cap_scale $scene]
    read_spef -corner $scene -max -coupling_reduction_factor $xtalk_late_factor $copy
    read_spef -corner $scene -min -coupling_reduction_factor $xtalk_early_factor $copy
  }
}
read_factored

proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

proc failing {side} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 0] {
    incr count
  }
  return $count
}

set before [list [worst max] [failing max] [worst min] [failing min]]
puts [format "crosstalk: before, setup %.3f ns (%d failing), hold %.3f ns (%d failing)" {*}$before]

# CELLS AS ROUTED
proc signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [signature $inst]
}

# CONTROL NETS
# A long net of the scan enable, reset or SRAM enable trees is held by the
# strongest buffer, so that the glitch that its neighbours couple onto it
# stays under the receivers' noise margin, and it is routed again with wide
# spacing, since on a long net the wire's own resistance lies between the
# holding driver and the far receivers.
global_route -start_incremental
if {[$block findNonDefaultRule control_net] eq "NULL"} {
  create_ndr -name control_net -spacing [list Metal2:Metal5 $xtalk_control_spacing]
}
set held 0
set spaced {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  set strongest ""
  dict for {pattern sizes} $xtalk_control_drivers {
    if {[string match $pattern $master]} { lassign $sizes strongest swap }
  }
  if {$strongest eq ""} { continue }
  set control 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $xtalk_control_pins} { set control 1; break }
  }
  if {!$control} { continue }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
  if {$span < $xtalk_control_span} { continue }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "control_net" && $master eq $strongest} { continue }
  if {$master ne $strongest} {
    incr held
  } else {
    # Already the strongest: a swap there and back marks the net for the
    # incremental global route, which the new rule needs.
    $buffer swapMaster [[ord::get_db] findMaster $swap]
  }
  $buffer swapMaster [[ord::get_db] findMaster $strongest]
  assign_ndr -ndr control_net -net [$net getName]
  dict set spaced [$net getName] $buffer
}
puts "crosstalk: $held control net drivers sized to the strongest,\
  [dict size $spaced] control nets routed again at $xtalk_control_spacing um spacing"

# REPAIR AT THE FACTORS
# Only paths that miss with the factors are touched, so hold buffers go
# where the crosstalk change is measured.
set_max_transition $repair_max_transition [current_design]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $xtalk_hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lrange [dict get $routed $name] 0 2] eq [lrange [signature $inst] 0 2]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# TOUCHED NETS
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} { incr added }
  if {[dict exists $routed $name] && [dict get $routed $name] eq [signature $inst]} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# The spaced control nets are routed again even where repair left their
# cells as they were.
dict for {name buffer} $spaced {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "crosstalk: $added cells added, $changed new, sized or moved, [dict size $touched] nets to route again"
set after [list [worst max] [failing max] [worst min] [failing min]]
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# ROUTE
file delete $reports/${stage}_drc.rpt
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc $reports/${stage}_drc.rpt
if {[check_antennas] > 0} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $route_antenna_margin
  detailed_placement
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $reports/${stage}_drc.rpt
}
global_connect
save_stage $stage

# REPORTS
# The figures after repair hold the repaired nets at their placement
# estimate, until the check extracts the routed layout again.
set summary [open $reports/${stage}_summary.rpt w]
puts $summary "parasitics: $::env(XTALK_SPEF), late factor $xtalk_late_factor, early factor $xtalk_early_factor"
puts $summary "margins: setup $cts_setup_margin ns, hold $xtalk_hold_margin ns"
puts $summary "cells added $added, new, sized or moved $changed, nets routed again [dict size $touched]"
puts $summary [format "%-8s %10s %8s %10s %8s %8s" "" setup_ns failing hold_ns failing drc]
puts $summary [format "%-8s %10.3f %8d %10.3f %8d %8s" before {*}$before -]
puts $summary [format "%-8s %10.3f %8d %10.3f %8d %8d" repaired {*}$after [drc_count $reports/${stage}_drc.rpt]]
close $summary
time_extracted $stage
report_stage $stage $started
