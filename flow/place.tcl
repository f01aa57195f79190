source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set stage $::env(PLACE_STAGE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {$stage eq "global"} {
  read_db $results/3_pdn.odb
} else {
  read_db $results/4_global.odb
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $route_signal_layers
dict for {layer adjustment} $place_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

if {$stage eq "global"} {
  # FIRST PLACEMENT
  # Buffers that synthesis chose without places are taken out, and chains
  # are stitched by location, so the cells need places first.
  remove_buffers
  global_placement -density $place_density -random_seed $place_seed
  source [file join [file dirname [info script]] scan_stitch.tcl]

  # CONSTRAINTS
  # Checked once the chains are stitched, because a scan input left open is
  # an untimed endpoint.
  if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "place: the constraints leave endpoints or registers untimed"
  }

  # GLOBAL PLACEMENT
  if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density -random_seed $place_seed
  } else {
    global_placement -density $place_density -random_seed $place_seed
  }

  write_db $results/4_global.odb
  write_def $results/4_global.def
  exit
}

# REPAIR
# The reset and scan enable reach every flop, so they get buffer trees at
# the library's fanout limit.
estimate_parasitics -placement
set_max_fanout $place_max_fanout [current_design]
set_max_transition $repair_max_transition [current_design]
repair_design

# LEGALIZE
detailed_placement
check_placement -verbose

# SUPPLY PINS
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies ne {}} {
  error "place: [llength $open_supplies] supply pins unconnected, first [lindex $open_supplies 0]"
}
check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/5_place_timing.rpt
report_tns -digits 3 >> $reports/5_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/5_place_timing.rpt
report_design_area >> $reports/5_place_timing.rpt

# CONGESTION
# A trial global route must end without overflow. It is not kept, but its
# guides give the load where the macro rows leave the narrowest passage.
set guides $results/5_place.guide
if {[catch {global_route -guide_file $guides -congestion_report_file $reports/5_place_congestion.rpt} message]} {
  error "place: global route overflows, see 5_place_congestion.rpt ($message)"
}

proc box_of {slot} {
  set box [[macro_of $slot] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of cap_a1] - a1_ly a1_ux a1_uy
lassign [box_of cap_a2] a2_lx
lassign [box_of cap_a3] a3_lx a3_ly a3_ux
lassign [box_of cap_b1] - b1_ly b1_ux b1_uy
lassign [box_of cap_b2] b2_lx
lassign [box_of $fp_profile] p_lx p_ly p_ux p_uy

# Each passage is a cut line: name, layers crossing it, the fixed coordinate
# and the span along the cut.
set passages [list \
  [list C1 {Metal2 Metal4} y [expr {($a1_ly + $a1_uy) / 2}] $a1_ux $a2_lx] \
  [list C2 {Metal2 Metal4} y [expr {($b1_ly + $b1_uy) / 2}] $b1_ux $b2_lx]]
if {$p_lx >= $a3_ux} {
  lappend passages [list cap_a3-prof {Metal2 Metal4} y [expr {($p_ly + $p_uy) / 2}] $a3_ux $p_lx]
} else {
  lappend passages [list cap_a3-prof {Metal3 Metal5} x [expr {(max($a3_lx, $p_lx) + min($a3_ux, $p_ux)) / 2}] $p_uy $a3_ly]
}

set crossing [dict create]
set guide_file [open $guides]
while {[gets $guide_file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
  if {[llength $line] != 5} { continue }
  lassign $line x1 y1 x2 y2 layer
  foreach passage $passages {
    lassign $passage name layers axis cut low high
    if {$layer ni $layers} { continue }
    if {$axis eq "y" && $y1 < $cut && $cut < $y2 && $x2 > $low && $x1 < $high} {
      dict set crossing $name $layer $net 1
    }
    if {$axis eq "x" && $x1 < $cut && $cut < $x2 && $y2 > $low && $y1 < $high} {
      dict set crossing $name $layer $net 1
    }
  }
}
close $guide_file
file delete $guides

set grt_report [open $reports/5_place_passages.rpt w]
puts $grt_report [format "%-12s %-7s %8s %6s %6s %6s" passage layer width_um nets tracks load]
foreach passage $passages {
  lassign $passage name layers axis cut low high
  foreach layer $layers {
    set pitch [lindex [dict get $place_tracks $layer] [expr {$axis eq "y" ? 0 : 1}]]
    set width [ord::dbu_to_microns [expr {$high - $low}]]
    set tracks [expr {int($width / $pitch * (1.0 - [dict get $place_layer_adjustment $layer]))}]
    set nets [expr {[dict exists $crossing $name $layer] ? [dict size [dict get $crossing $name $layer]] : 0}]
    puts $grt_report [format "%-12s %-7s %8.2f %6d %6d %5.0f%%" $name $layer $width $nets $tracks \
      [expr {100.0 * $nets / max($tracks, 1)}]]
  }
}
close $grt_report
