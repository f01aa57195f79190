set stage $::env(INTAKE_STAGE)
set work $::env(INTAKE_WORK)
if {$stage ni {chip block model}} { error "intake: unknown stage $stage" }
set_thread_count $::env(INTAKE_THREADS)

proc result {name lines} {
  set output [open $::work/$name w]
  foreach line $lines { puts $output $line }
  close $output
}

# Worst late and early slack of the paths from each input and to each
# output. Only paths that end at a check against a clock count, because a
# model holds no other kind: a maximum delay can also end at an unclocked
# pin, such as the unselected input of the reset bypass.
proc worst_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL"} { continue }
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc port_slacks {name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    set kind [expr {$port_name in $clock_ports ? "clock" : [get_property $port direction]}]
    lappend lines "$port_name $kind [worst_slack $port max] [worst_slack $port min]"
  }
  result $name $lines
}

# Constraints of the comparison. Port budgets count from the clock edge at
# the block's clock pin in both sessions, because the model hides the
# registers whose mean arrival sign-off counts them from.
proc read_constraints {} {
  read_sdc $::env(INTAKE_SDC)
  source $::env(INTAKE_LATENCY_SDC)
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# CHIP: THE BLOCK IN A LARGER DIE
# ==========================================================================
if {$stage eq "chip"} {
  read_lef $::env(INTAKE_TECH_LEF)
  foreach lef $::env(INTAKE_CELL_LEFS) { read_lef $lef }
  read_lef $::env(INTAKE_LEF)
  read_verilog $::env(INTAKE_NETLIST)
  link_design $::env(INTAKE_TOP)

  # FLOORPLAN
  # The margin is a whole number of tracks on every signal layer (0.42 and
  # 0.48 um), so the block's pins stay on the chip's tracks.
  set margin 100.8
  set block [lindex [[ord::get_db_block] getInsts] 0]
  set master [$block getMaster]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_width [expr {[$master getWidth] / double($micron) + 2 * $margin}]
  set die_height [expr {[$master getHeight] / double($micron) + 2 * $margin}]
  initialize_floorplan -site $::env(INTAKE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10.08 10.08 [expr {$die_width - 10.08}] [expr {$die_height - 10.08}]]
  make_tracks
  set offset [expr {round($margin * $micron)}]
  $block setLocation $offset $offset
  $block setPlacementStatus FIRM

  # CHIP GRID
  # Straps on the chip layer cross the block's upright supply straps. The
  # macro grid over the block adds nothing but the vias between the two.
  set supply_nets {}
  foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} { continue }
    set net [$mterm getName]
    dict set supply_nets $net $use
    add_global_connection -net $net -inst_pattern .* -pin_pattern "^$net\$" -[string tolower $use]
  }
  global_connect
  set power [lindex [dict keys [dict filter $supply_nets value POWER]] 0]
  set ground [lindex [dict keys [dict filter $supply_nets value GROUND]] 0]
  set_voltage_domain -name CORE -power $power -ground $ground
  define_pdn_grid -name chip -voltage_domains CORE -pins $::env(INTAKE_CHIP_LAYER)
  add_pdn_stripe -grid chip -layer $::env(INTAKE_CHIP_LAYER) -width 10.0 -pitch 80.0 -offset 20.0
  define_pdn_grid -name block -macro -instances [$block getName] -voltage_domains CORE
  add_pdn_connect -grid block -layers [list $::env(INTAKE_SUPPLY_LAYER) $::env(INTAKE_CHIP_LAYER)]
  pdngen

  # SUPPLY JOINS
  # Each supply shape of the block needs a via of its own net from the chip
  # layer that lands inside it.
  set lines {}
  dict for {net use} $supply_nets {
    set vias {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne $::env(INTAKE_SUPPLY_LAYER)} { continue }
        if {[[$via getTopLayer] getName] ne $::env(INTAKE_CHIP_LAYER)} { continue }
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set x0 [expr {[$shape xMin] + $offset}]
        set y0 [expr {[$shape yMin] + $offset}]
        set x1 [expr {[$shape xMax] + $offset}]
        set y1 [expr {[$shape yMax] + $offset}]
        set count 0
        foreach via $vias {
          lassign $via a b c d
          if {$a >= $x0 && $b >= $y0 && $c <= $x1 && $d <= $y1} {
            incr count
            set feed_x [expr {(($a + $c) / 2.0 - $offset) / $micron}]
            set feed_y [expr {(($b + $d) / 2.0 - $offset) / $micron}]
            lappend lines [format "feed %s %s %.3f %.3f" $net $layer $feed_x $feed_y]
          }
        }
        set x [expr {[$shape xMin] / double($micron)}]
        set y [expr {[$shape yMin] / double($micron)}]
        lappend lines "supply $net $layer $x $y $count"
      }
    }
  }

  # SIGNAL ROUTES
  # Without -allow_congestion the global router stops on overflow, and the
  # guides it leaves show which nets reached their pins.
  place_pins -hor_layers $::env(INTAKE_HOR_LAYERS) -ver_layers $::env(INTAKE_VER_LAYERS)
  set_routing_layers -signal $::env(INTAKE_ROUTE_LAYERS)
  if {[catch {global_route} message]} {
    lappend lines "route failed [string map {"\n" " "} $message]"
  } else {
    lappend lines "route done"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides { if {[$guide isCongested]} { incr congested } }
    lappend lines "net [$net getName] [llength $guides] $congested"
  }
  result chip.txt $lines
  write_def $work/chip.def
}

# ==========================================================================
# BLOCK: THE ROUTED LAYOUT IN ONE MODE AT ONE CORNER
# ==========================================================================
if {$stage eq "block"} {
  foreach lib $::env(INTAKE_KIT_LIBS) { read_liberty $lib }
  read_db $::env(INTAKE_BLOCK_DB)
  read_constraints
  read_spef $::env(INTAKE_SPEF)
  port_slacks block_$::env(INTAKE_SESSION).txt

  # A model with the port driver counted in, for the check's negative run.
  # The driver goes in front of every input, so its delay enters each arc as
  # it does where the writer keeps the constraints' driving cell.
  if {$::env(INTAKE_BROKEN_MODEL) ne ""} {
    foreach port [all_inputs] {
      set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
      insert_buffer -buffer_cell $::env(INTAKE_DRIVER) -net [$net getName] \
        -buffer_name port_driver -net_name port_driver_net
    }
    write_timing_model -library_name $::env(INTAKE_LIBRARY) $::env(INTAKE_BROKEN_MODEL)
  }
}

# ==========================================================================
# MODEL: THE BLOCK AS ITS LIBERTY CELL IN ONE MODE AT ONE CORNER
# ==========================================================================
if {$stage eq "model"} {
  read_liberty $::env(INTAKE_LIBERTY)
  read_verilog $::env(INTAKE_NETLIST)
  link_design $::env(INTAKE_TOP)
  read_constraints

  # Once the block is one cell, all_registers in the constraints (the
  # shift mode's ring crossing) returns the block instance itself, and the
  # exceptions set on it leave every output of the model untimed. They
  # bound paths inside the block, which the model already holds, so they
  # are removed here.
  set block [get_cells *]
  unset_path_exceptions -from $block
  unset_path_exceptions -to $block
  port_slacks model_$::env(INTAKE_SESSION).txt
}
