# DESIGN
set design_top bicske_sync

# FLOORPLAN
set fp_utilization 0.53               ;# cells and macros over the core
set fp_utilization_tolerance 0.02     ;# allowed drift at the placed stage
set fp_aspect 1.6                     ;# core width over height
# Outline frozen at RTL freeze from the first routed pass (run r5): 887,670 um2 of standard cells without fill
# plus 687,248 um2 of macros at 53% is 2,971,543 um2, 1.6:1 wide, rounded up to the site and row grid.
set fp_core_size {2180.64 1364.58}    ;# {width height}
set fp_core_margin {3.78 3.78 3.84 3.84} ;# bottom top left right
set fp_site CoreSite
set fp_site_width 0.48
set fp_row_height 3.78

# The core is sized for the placed cells. The scan swap is counted flop by
# flop, and repair buffers are taken as a share of the synthesized area.
set fp_repair_allowance 0.08

set fp_capture_master RM_IHPSG13_1P_512x32_c2_bm_bist
set fp_profile_master RM_IHPSG13_1P_256x32_c2_bm_bist
set fp_north_row {cap_a0 cap_a1 cap_a2 cap_a3}
set fp_south_row {cap_b0 cap_b1 cap_b2 cap_b3}
set fp_profile prof

# Instance name patterns. The RTL builds window A as g_cap[0] to g_cap[3]
# and window B as g_cap[4] to g_cap[7].
set fp_macro_patterns {
  cap_a0 {*g_cap?0?[./]*}
  cap_a1 {*g_cap?1?[./]*}
  cap_a2 {*g_cap?2?[./]*}
  cap_a3 {*g_cap?3?[./]*}
  cap_b0 {*g_cap?4?[./]*}
  cap_b1 {*g_cap?5?[./]*}
  cap_b2 {*g_cap?6?[./]*}
  cap_b3 {*g_cap?7?[./]*}
  prof   {*u_prof[./]*}
}

# Pins of the SRAMs lie on the bottom edge of their LEF, so the north row
# stays R0 and the south row is mirrored to face the core.
set fp_north_orient R0
set fp_south_orient MX

# Abutted pairs keep 1.92 um, which covers the 1.8 um PWell gap that NW.b1
# asks between NWells of different nets at the macro edges.
set fp_macro_spacing 1.92
set fp_channel_north 90.0             ;# C1, between cap_a1 and cap_a2
set fp_channel_south 40.0             ;# C2, between cap_b1 and cap_b2
set fp_profile_min_gap 20.0           ;# east of cap_a3, else prof drops below the row
set fp_profile_drop_channel 40.0      ;# gap under the north row when prof drops
set fp_halo {10.08 7.56}              ;# rows cut around every macro, x y

# MACRO QUERY
# Stages find each macro by master and instance name, never by full path.
proc macro_of {slot} {
  global fp_macro_patterns fp_capture_master fp_profile_master fp_profile
  set pattern [dict get $fp_macro_patterns $slot]
  set master [expr {$slot eq $fp_profile ? $fp_profile_master : $fp_capture_master}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern for $slot, expected one"
  }
  return [lindex $found 0]
}

# PINS
set pin_sides {
  west  {w_smp_* w_rate_*}
  east  {e_*}
  north {n_ring_* ring_clk ring_rst_n n_bist_*}
  south {clk rst_n slot_active test_mode scan_en scan_in* scan_out*}
}
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal2 Metal4}
set route_signal_layers Metal2-Metal5 ;# Metal1 stays within the cells
set route_signal_top Metal5

# POWER GRID
set pdn_power_net VDD
set pdn_ground_net VSS
set pdn_rail_width 0.44
set pdn_tm1_width 4.0
set pdn_tm1_pitch 91.2
set pdn_tm1_offset 39.84               ;# straps keep 12 um clear of every macro edge
set pdn_m5_width 2.0
set pdn_m5_pitch 19.2
set pdn_m5_offset 4.0

# SCAN
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 7 ring_clk 1}    ;# clock port and chain count, in port order
# Every sync_cell instance of the RTL ends in _sync. The reset synchronizers
# are u_core_rst and u_ring_if.ring_reset.
set scan_sync_wrappers {*_sync[./]* *u_core_rst[./]* *ring_reset[./]*}
set scan_clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# PLACEMENT
set place_density 0.60
set place_timing_driven 1
set place_seed 1
set place_max_fanout 8
set place_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_tracks {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
}

# ==========================================================================
# CLOCK TREE, ROUTING AND FINISH
# ==========================================================================

# STAGE FILES
# Stages after placement time both corners in one session. Each reads the
# database of the stage before and leaves a database and a DEF behind.
proc read_stage {stage} {
  global route_signal_layers
  define_corners slow fast
  foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(LIB_FILES_FAST) { read_liberty -corner fast $lib }
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $route_signal_layers
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}

# Timing on routed wires reads the stage's own extraction back as SPEF.
proc time_extracted {stage} {
  global route_rc_rules
  set spef $::env(RESULTS_DIR)/$stage.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$route_rc_rules
  write_spef $spef
  read_spef $spef
}

proc drc_count {report} {
  if {![file exists $report]} { return 0 }
  set input [open $report]
  set count [regexp -all {violation type} [read $input]]
  close $input
  return $count
}

proc report_stage {stage started} {
  set reports $::env(REPORTS_DIR)
  set report [open $reports/${stage}_timing.rpt w]
  puts $report [format "stage %s: %d s" $stage [expr {[clock seconds] - $started}]]
  foreach side {max min} {
    with_output_to_variable worst { report_worst_slack -$side -digits 3 }
    with_output_to_variable total { report_tns -$side -digits 3 }
    puts $report "[string trim $worst], [string trim $total]"
  }
  close $report
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3 >> $reports/${stage}_timing.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3 >> $reports/${stage}_timing.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.rpt
  report_design_area >> $reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
}

# CLOCK TREE
set cts_clock_port clk
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8                ;# the library's fanout limit binds clocks too
set cts_ndr half
set cts_unit_gates {u_cg_stream.* u_cg_corr.* u_cg_cap.* u_cg_reest.*}
set cts_gate_cluster_gap 12.0         ;# um above the south row, at the clock port
set cts_gate_pitch 6.0                ;# um between gates in the cluster
set cts_macro_clock_pin A_CLK
set cts_port_buffer sg13g2_buf_4
set cts_read_buffers sg13g2_buf_*     ;# taken out between a macro pin and its read register
set cts_macro_hold_pins {A_CLK A_BIST_CLK}
# The trunk to the SRAM gates and the branches to the macros are built after
# the tree and get a wide spacing rule against coupling.
set cts_sram_spacing 0.84             ;# um, Metal2 to Metal5

# SRAM clock pins lead the registers that feed and capture them at the slow
# corner, which clears the macro input hold.
set cts_sram_lead 0.75                ;# ns
set cts_sram_buffer sg13g2_buf_16
set cts_sram_hop 500.0                ;# um between buffers of a branch
set cts_sram_pin_gap 8.0              ;# um from the macro edge to its last buffer

# Delay that the builder put ahead of a gate goes behind it instead.
set cts_branch_buffer sg13g2_buf_2
set cts_branch_tolerance 0.05         ;# ns
set cts_branch_limit 16

# Registers on port paths stay within this share of the period of the mean
# clock arrival, or the least window, whichever is wider (with macros on the
# die, as sign-off counts it).
set cts_port_window_share 0.03
set cts_port_window_least 0.5         ;# ns
set cts_port_skip {clk ring_clk rst_n ring_rst_n test_mode scan_en}

set cts_setup_margin 0.0              ;# ns
set cts_hold_margin 0.05              ;# ns
set cts_sram_hold_margin 0.1          ;# ns, at the macro pins
set cts_hold_uncertainty 0.05         ;# ns, as the constraints set it

# Hold is repaired with a general margin, and with a wider one at the macro
# pins through a larger hold uncertainty on their clock pins, set for the
# repair alone. The BIST pins are checked against A_BIST_CLK, so both clock
# pins take it.
proc macro_hold_margin {on} {
  global cts_macro_hold_pins cts_hold_uncertainty cts_sram_hold_margin cts_hold_margin
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin $cts_macro_hold_pins { lappend pins "[$inst getName]/$pin" }
  }
  if {$on} {
    set_clock_uncertainty -hold [expr {$cts_hold_uncertainty + $cts_sram_hold_margin - $cts_hold_margin}] \
      [get_pins $pins]
  } else {
    unset_clock_uncertainty -hold [get_pins $pins]
  }
}

# Small cells on long coupled wires lose most to crosstalk, so every repair
# holds data transitions well under the library's limit.
set repair_max_transition 0.5         ;# ns, at slow

proc repair_with_margins {} {
  global cts_hold_margin cts_setup_margin
  macro_hold_margin 1
  set_max_transition $::repair_max_transition [current_design]
  repair_design -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_timing -hold -hold_margin $cts_hold_margin
  macro_hold_margin 0
}

# ROUTING
# Metal2 and Metal3 carry most pin access, so they are held back hardest.
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_bottom_layer Metal2
set route_top_layer Metal5
set route_antenna_margin 10           ;# percent below the ratios
set route_rc_rules rcx_patterns.rules  ;# in the platform folder
# Sign-off extracts the slow corner with 12 % more capacitance than the flow's
# rules, so slew and load are repaired with that much in hand.
set route_slew_margin 12              ;# percent
set route_cap_margin 12               ;# percent

# HAND-OFF VIEWS
# Sign-off times its slow and fast corners at maximum and minimum RC, one
# extraction with the capacitance scaled by these factors. The views take the
# same scaling, so the fast model does not carry nominal wire delay.
set view_cap_scale {slow 1.12 typical 1.0 fast 0.88}
set route_setup_gate 0.02             ;# largest setup miss at global route, share of the period

# ECO
set eco_nudge_sites 2                 ;# move of a cell beside a routing marker
set eco_marker_reach 1.0              ;# um from a marker to the wire of its net
# The stage reads the router's nominal extraction, but sign-off's slow corner
# has 12% more capacitance, so a pin that passes here can fail there (run r19:
# a profile read register at 318 fF against 300). The routed layout is
# therefore always repaired once more with the slew and load margins.
set eco_always 1                      ;# 0 repairs only when a limit or slack fails here

# CROSSTALK REPAIR
# Miller factors on the coupling capacitance, as the crosstalk delay check
# applies them to the coupling-kept extraction.
set xtalk_late_factor 2
set xtalk_early_factor 0
set xtalk_hold_margin 0.08            ;# ns, on top of the factors
# Buffers and inverters of the control trees whose nets span more than this
# get the strongest driver of their kind against coupled glitches (strongest,
# then a second size for the swap that marks a net already at the strongest).
set xtalk_control_pins {SCE RESET_B A_MEN A_REN A_WEN A_BIST_EN A_BIST_MEN A_BIST_REN A_BIST_WEN}
set xtalk_control_drivers {
  sg13g2_buf_* {sg13g2_buf_16 sg13g2_buf_8}
  sg13g2_inv_* {sg13g2_inv_16 sg13g2_inv_8}
}
set xtalk_control_span 300.0          ;# um, half perimeter of the net's pins
# Those nets are routed at the SRAM clock branches' spacing, which leaves
# about 43% of the coupling that they have at 0.42 um.
set xtalk_control_spacing $cts_sram_spacing

# SIZE
# Planned size of the specification, placed cells of the release 2.0 RTL with
# the transition bound of release 2.2 (run r35).
set size_placed_cells 46567
# Placement seeds spread the count by up to 0.4% (run r8). The tolerance
# covers that spread and stays under half a lane (about 895 cells),
# so a change of LANES fails the check until the planned size is revised.
set size_placed_tolerance 0.01
