source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set started [clock seconds]
set ::clock_tree_built 1

read_stage 8_route
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Sign-off's own extraction is used where a run has left it (ECO_PARASITICS
# names its folder, one SPEF a corner), and the routing stage's otherwise.
# Nothing is extracted here before the database is written, because
# extraction drops the router's patches.
set parasitics $results/8_route.spef
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach scene {slow fast} {
    set found [glob -nocomplain $::env(ECO_PARASITICS)/*$scene*.spef]
    if {[llength $found] != 1} { error "eco: expected one $scene SPEF in $::env(ECO_PARASITICS)" }
    read_spef -corner $scene [lindex $found 0]
  }
  set parasitics $::env(ECO_PARASITICS)
} else {
  read_spef $parasitics
}

# WHAT IS LEFT
proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# The macro pins keep their wider hold margin through the whole stage.
macro_hold_margin 1

set before [list [worst max] [worst min] [limit_violations]]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d limit violations" {*}$before]
if {[info exists ::env(ECO_ALWAYS)] && $::env(ECO_ALWAYS) ne ""} { set eco_always $::env(ECO_ALWAYS) }
set repair [expr {[lindex $before 0] < $cts_setup_margin || [lindex $before 1] < $cts_hold_margin \
  || [lindex $before 2] > 0 || $eco_always}]

# CELLS AS ROUTED
# Every cell's master, place and nets are noted, so that the nets of cells
# that the repair adds, sizes, moves or reconnects can be found afterwards.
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

# MARKERS OF SIGN-OFF
# ECO_NETS_FILE may name the violations.txt of a sign-off routing check of
# this same layout, a line each in the form "RULE/LAYER: NET at X Y um", and
# each net named there is routed again. Net names are reused from one layout
# to the next, so a marker whose net has no wire near its place belongs to
# another layout and stops the stage.
proc wire_distance {net x y} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return inf }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best inf
  set last {}
  set points {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set last [expr {[dict exists $points [$decoder getJunctionValue]] ? [dict get $points [$decoder getJunctionValue]] : {}}]
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    dict set points [$decoder getJunctionId] $point
    lassign $point x2 y2
    lassign [expr {$last eq {} ? $point : $last}] x1 y1
    set nearest_x [expr {max(min($x1, $x2), min($x, max($x1, $x2)))}]
    set nearest_y [expr {max(min($y1, $y2), min($y, max($y1, $y2)))}]
    set best [expr {min($best, abs($x - $nearest_x) + abs($y - $nearest_y))}]
    set last $point
  }
  return $best
}

set named {}
set markers {}
if {[info exists ::env(ECO_NETS_FILE)] && $::env(ECO_NETS_FILE) ne ""} {
  set input [open $::env(ECO_NETS_FILE)]
  set lines [split [read $input] "\n"]
  close $input
  foreach line $lines {
    if {[string trim $line] eq ""} { continue }
    if {![regexp {^\S[^:]*:\s*(\S+) at (-?[0-9.]+) (-?[0-9.]+) um$} [string trim $line] -> name x y]} {
      error "eco: no marker in line '$line' of $::env(ECO_NETS_FILE)"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: marker on $name, which this routed database does not have" }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set distance [expr {[wire_distance $net $x $y] / double($dbu)}]
    if {$distance > $eco_marker_reach} {
      error [format "eco: marker of %s at %.3f %.3f um lies %.1f um from its wire, so it is of another layout" \
        $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
    }
    dict set named $name $net
    lappend markers [list $net $x $y]
  }
}

if {$repair || [dict size $named] > 0} {
  global_route -start_incremental

  # MOVES AT THE MARKERS
  # The router would find the same way into the pin again, so the cell of
  # the net nearest each marker moves by eco_nudge_sites first.
  set nudged {}
  foreach marker $markers {
    lassign $marker net x y
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $best} { set nearest $inst; set best $distance }
    }
    if {$nearest eq ""} { continue }
    lassign [$nearest getLocation] cell_x cell_y
    $nearest setLocation [expr {$cell_x + round($eco_nudge_sites * $fp_site_width * $dbu)}] $cell_y
    lappend nudged [$nearest getName]
  }
  puts "eco: [dict size $named] nets at sign-off markers to route again, cells moved: [join $nudged {, }]"

  # REPAIR
  # The routed cells stay where they are. Only new, resized and moved cells
  # are legalized into the gaps.
  if {$repair} {
    set_max_transition $repair_max_transition [current_design]
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $cts_setup_margin
    repair_timing -hold -hold_margin $cts_hold_margin
  }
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
  # Wires of every net on a new, resized, moved or reconnected cell are taken
  # out and routed again. Nets that kept their cells keep their wires.
  set touched $named
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [signature $inst]} { continue }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $changed cells new, sized, moved or reconnected, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

  # ROUTE
  file delete $reports/8_eco_drc.rpt
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $reports/8_eco_drc.rpt
  if {[check_antennas] > 0} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $route_antenna_margin
    detailed_placement
    detailed_route \
      -bottom_routing_layer $route_bottom_layer \
      -top_routing_layer $route_top_layer \
      -output_drc $reports/8_eco_drc.rpt
  }
  global_connect
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 8_eco

# REPORTS
if {$repair || [dict size $named] > 0} {
  time_extracted 8_eco
  set after [list [worst max] [worst min] [limit_violations]]
} else {
  set after $before
}
macro_hold_margin 0
set summary [open $reports/8_eco_summary.rpt w]
puts $summary "parasitics: $parasitics"
puts $summary "nets routed again at sign-off markers: [join [dict keys $named] {, }]"
puts $summary "hold at the macro pins counts with a margin of $cts_sram_hold_margin ns"
puts $summary [format "%-8s %10s %10s %8s %8s" "" setup_ns hold_ns limits drc]
puts $summary [format "%-8s %10.3f %10.3f %8d %8s" before {*}$before -]
puts $summary [format "%-8s %10.3f %10.3f %8d %8d" after {*}$after [drc_count $reports/8_eco_drc.rpt]]
close $summary
report_stage 8_eco $started
