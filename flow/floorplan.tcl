source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# READ
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design_top
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# AREA
# The outline holds the placed cells, so the scan twins and the repair
# buffers are counted in before the core is sized.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set twin [$db findMaster [dict get $scan_flop_map [$master getName]]]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth + $fp_repair_allowance * $cell_area + $macro_area}]

if {[llength $fp_core_size] == 2} {
  lassign $fp_core_size core_width core_height
} else {
  set core_area [expr {$placed_area / $fp_utilization}]
  set core_width [snap_up [expr {sqrt($core_area * $fp_aspect)}] $fp_site_width]
  set core_height [snap [expr {$core_width / $fp_aspect}] $fp_row_height]
}
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um, expected placed utilization %.1f %%" \
  $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# OUTLINE
lassign $fp_core_margin margin_bottom margin_top margin_left margin_right
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $fp_site \
  -die_area [list 0 0 [expr {$core_ux + $margin_right}] [expr {$core_uy + $margin_top}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

dict for {layer pitches} $place_tracks {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO ROWS
set capture_master [$db findMaster $fp_capture_master]
set profile_master [$db findMaster $fp_profile_master]
set macro_width [microns [$capture_master getWidth]]
set macro_height [microns [$capture_master getHeight]]
set profile_width [microns [$profile_master getWidth]]
set profile_height [microns [$profile_master getHeight]]
set channel_north [snap_up $fp_channel_north $fp_site_width]
set channel_south [snap_up $fp_channel_south $fp_site_width]

# The rows face their pin edges to the core. The orientations in the
# settings hold only while every signal pin sits on the bottom edge.
foreach master [list $capture_master $profile_master] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} {
          error "floorplan: [$master getName] pin [$mterm getName] is off the bottom edge"
        }
      }
    }
  }
}
if {$fp_north_orient ne "R0" || $fp_south_orient ne "MX"} {
  error "floorplan: bottom-edge pins need R0 in the north row and MX in the south row"
}

set row_width [expr {4 * $macro_width + 2 * $fp_macro_spacing + $channel_north}]
if {$row_width > $core_width} {
  error [format "floorplan: north row needs %.2f um, core is %.2f um wide" $row_width $core_width]
}

# Pairs abut at the minimum spacing. C1 and C2 open between the pairs.
set x_north [list $core_lx \
  [expr {$core_lx + $macro_width + $fp_macro_spacing}] \
  [expr {$core_lx + 2 * $macro_width + $fp_macro_spacing + $channel_north}] \
  [expr {$core_lx + 3 * $macro_width + 2 * $fp_macro_spacing + $channel_north}]]
set x_south [list $core_lx \
  [expr {$core_lx + $macro_width + $fp_macro_spacing}] \
  [expr {$core_lx + 2 * $macro_width + $fp_macro_spacing + $channel_south}] \
  [expr {$core_lx + 3 * $macro_width + 2 * $fp_macro_spacing + $channel_south}]]

foreach slot $fp_north_row x $x_north {
  place_macro -macro_name [[macro_of $slot] getName] -exact \
    -location [list $x [expr {$core_uy - $macro_height}]] -orientation $fp_north_orient
}
foreach slot $fp_south_row x $x_south {
  place_macro -macro_name [[macro_of $slot] getName] -exact \
    -location [list $x $core_ly] -orientation $fp_south_orient
}

# The profile memory takes the east end of the north row only if a gap of
# fp_profile_min_gap stays beside cap_a3, else it drops below that end.
set north_end [expr {[lindex $x_north 3] + $macro_width}]
set profile_x [expr {$core_ux - $profile_width}]
set profile_gap [expr {$profile_x - $north_end}]
if {$profile_gap >= $fp_profile_min_gap} {
  set profile_y [expr {$core_uy - $profile_height}]
  set profile_row north
} else {
  set profile_y [expr {$core_uy - $macro_height - $fp_profile_drop_channel - $profile_height}]
  set profile_row below
}
place_macro -macro_name [[macro_of $fp_profile] getName] -exact \
  -location [list $profile_x $profile_y] -orientation $fp_north_orient
puts [format "floorplan: prof placed %s, %.2f um east of cap_a3" $profile_row $profile_gap]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND BLOCKAGES
lassign $fp_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The channels carry the north and south pins down to the core, so the
# placer is kept from filling them with logic. A gap beside prof that is
# narrower than C1 counts as a channel too.
set north_bottom [expr {$core_uy - $macro_height}]
set south_top [expr {$core_ly + $macro_height}]
set c1_lx [expr {[lindex $x_north 1] + $macro_width}]
set c1_ux [lindex $x_north 2]
set c2_lx [expr {[lindex $x_south 1] + $macro_width}]
set c2_ux [lindex $x_south 2]
create_blockage -soft -region [list $c1_lx [expr {$north_bottom - $halo_y}] $c1_ux $core_uy]
create_blockage -soft -region [list $c2_lx $core_ly $c2_ux [expr {$south_top + $halo_y}]]
if {$profile_row eq "north" && $profile_gap < $channel_north} {
  create_blockage -soft -region [list $north_end [expr {$north_bottom - $halo_y}] $profile_x $core_uy]
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SAVE
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
