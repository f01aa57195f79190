source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

read_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# GATE QUERIES
# Unit gates are found by name. Each SRAM gate is the driver of its macro's
# clock pin, so the wrappers need no naming rule here.
proc unit_gates {} {
  global cts_unit_gates
  set found {}
  foreach pattern $cts_unit_gates {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match $pattern $name] && [[$inst getMaster] getName] in $::scan_clock_gates} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "cts: [llength $matches] clock gates match $pattern, expected one"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}

proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc macro_clock_net {macro} {
  global cts_macro_clock_pin
  set net [[$macro findITerm $cts_macro_clock_pin] getNet]
  if {$net eq "NULL"} { error "cts: [$macro getName] has no clock net" }
  return $net
}

proc gate_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::scan_clock_gates} {
      return [$iterm getInst]
    }
  }
  error "cts: no clock gate drives [$net getName]"
}

# READ REGISTERS
# Each macro output is registered with no logic before it, and the macro's
# clock-to-output leaves little of the cycle, so every read register is put
# against the pin edge below its pin and the legalizer finds it a site.
# Buffers that repair left between a macro pin and its register are taken
# out first, because the register no longer lies far from the pin.
proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} { return 0 }
  foreach load [$output getITerms] {
    if {[$load getInst] eq $buffer} { continue }
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

lassign $fp_halo halo_x halo_y
set removed_buffers 0
foreach macro [sram_macros] {
  set box [$macro getBBox]
  set flipped [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    while {[llength $loads] == 1 && [string match $cts_read_buffers [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      if {![remove_buffer [[lindex $loads 0] getInst]]} { break }
      incr removed_buffers
      set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$flipped ? [$box yMax] + round(($halo_y + $fp_row_height) * $dbu) \
      : [$box yMin] - round(($halo_y + 2 * $fp_row_height) * $dbu)}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [[$flop getMaster] findMTerm CLK] ne "NULL"} {
        $flop setLocation $x $y
      }
    }
  }
}
detailed_placement
puts "cts: $removed_buffers buffers taken out between macro pins and read registers"

# PORT BUFFERS
# Every port that switches meets a buffer first. The command leaves out the
# ports under case analysis, which get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $cts_port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} { continue }
  if {[$port getName] in $clock_ports} { continue }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $cts_buffers} { continue }
  # A bus bit's brackets would stand inside the new instance's name, which the
  # sign-off extraction does not match to the netlist.
  set base [string map {[ _ ] _} [$port getName]]
  insert_buffer -buffer_cell $cts_port_buffer -net [$net getName] \
    -buffer_name ${base}_buf -net_name ${base}_buffered
}
detailed_placement

# GATES TO THE ROOT
# The unit gates and the SRAM gates are moved beside the clock port, so that
# the long branches to the correlator, the stream, capture, re-estimator and
# every macro lie behind a gate and stop with it in idle. Only the trunk to
# this cluster and the free-running registers' tree toggle every cycle.
set clock_port [$block findBTerm $cts_clock_port]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set south_top 0
foreach macro [sram_macros] {
  set box [$macro getBBox]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set cluster_y [expr {$south_top + round(($cts_gate_cluster_gap) * $dbu)}]

set sram_gates {}
foreach macro [sram_macros] {
  lappend sram_gates [gate_of [macro_clock_net $macro]]
}
set root_gates [concat [unit_gates] $sram_gates]
set step [expr {round($cts_gate_pitch * $dbu)}]
set index 0
foreach gate $root_gates {
  set offset [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $step}]
  $gate setLocation [expr {$root_x + $offset}] $cluster_y
  $gate setPlacementStatus PLACED
  incr index
}
detailed_placement
puts [format "cts: %d clock gates moved beside the clock port at x %.1f um" \
  [llength $root_gates] [expr {double($root_x) / $dbu}]]

# SRAM CLOCK PINS APART
# The macro clocks must lead the registers, which the tree builder would
# balance away. Each SRAM gate is cut from its macro before the tree is
# built and gets a branch of its own afterwards.
set sram_branches {}
foreach macro [sram_macros] {
  set net [macro_clock_net $macro]
  set gate [gate_of $net]
  [$gate findITerm GCLK] disconnect
  lappend sram_branches [list $macro $gate $net]
}

# TREE
set_propagated_clock [all_clocks]
# CTS_ARGS carries options of the tree builder beyond OpenROAD's own.
set builder_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -apply_ndr $cts_ndr \
  {*}$builder_args
report_cts -out_file $::env(REPORTS_DIR)/6_cts_tree.rpt
estimate_parasitics -placement

# CLOCK ARRIVALS
# Midway between early and late, as the mean arrival of the port budgets is
# taken.
proc arrival {pin_name {scene slow} {clock clk}} {
  with_output_to_variable report { report_arrival -scene $scene [get_pins $pin_name] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "cts: no rising $clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location_um {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [pin_name $iterm] }
  }
  return $pins
}

set ::clock_tree_built 1

# Each unit gate's branch below it was balanced for the gate where the
# builder hung it. Its top is kept at that arrival.
set unit_targets {}
foreach gate [unit_gates] {
  set pins [load_pins [[$gate findITerm GCLK] getNet]]
  dict set unit_targets $gate [list $pins [mean_arrival $pins]]
}

# GATES ON THE ROOT
# The builder delays the way to a shallow gate. That delay moves behind the
# gate: every gate is hung on the root buffer's net through trunk buffers of
# at most cts_cluster_size - 1 gates each, and the buffers that fed it before
# are taken out once they drive nothing.
set root_loads [[$clock_port getNet] getITerms]
if {[llength $root_loads] != 1 || [[[[lindex $root_loads 0] getInst] getMaster] getName] ni $cts_buffers} {
  error "cts: $cts_clock_port should drive one root buffer"
}
set root_net [[[[lindex $root_loads 0] getInst] findITerm X] getNet]

proc prune_upward {net} {
  while {$net ne "NULL" && [llength [load_pins $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::cts_buffers} { break }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set gate_pins {}
foreach gate $root_gates {
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net
  prune_upward $old_net
  lappend gate_pins [pin_name $clock_pin]
}
set trunk_buffers {}
set group_size [expr {$cts_cluster_size - 1}]
lassign [location_um $root_x $cluster_y] cluster_x_um cluster_y_um
for {set first 0} {$first < [llength $gate_pins]} {incr first $group_size} {
  set group [lrange $gate_pins $first [expr {$first + $group_size - 1}]]
  lappend trunk_buffers [insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $group] \
    -location [list $cluster_x_um [expr {$cluster_y_um - 4}]] -buffer_name clkbuf_gates -net_name clknet_gates]
}
estimate_parasitics -placement

# UNIT BRANCHES
# Buffers behind each unit gate bring the top of its branch back to the
# arrival the builder gave it. Where the gate alone comes early, a strong
# buffer takes over the branch and small ones between it and the gate add
# the delay.
proc delay_behind {gate pins target} {
  global cts_branch_buffer cts_branch_tolerance cts_branch_limit
  set buffers {}
  lassign [location_um [[$gate getBBox] xMin] [[$gate getBBox] yMax]] x y
  while {[mean_arrival $pins] < $target - $cts_branch_tolerance && [llength $buffers] < $cts_branch_limit} {
    set gated_net [[$gate findITerm GCLK] getNet]
    lappend buffers [insert_buffer -buffer_cell $cts_branch_buffer -net [$gated_net getName] \
      -location [list $x [expr {$y + 2}]] -buffer_name clkdly -net_name clknet_dly]
    estimate_parasitics -placement
  }
  return $buffers
}

set branch_buffers {}
set unit_report {}
foreach gate [unit_gates] {
  lassign [dict get $unit_targets $gate] pins target
  lassign [location_um [[$gate getBBox] xMin] [[$gate getBBox] yMax]] x y
  if {[mean_arrival $pins] < $target - $cts_branch_tolerance} {
    lappend branch_buffers [insert_buffer -buffer_cell $cts_root_buffer \
      -net [[[$gate findITerm GCLK] getNet] getName] -location [list $x [expr {$y + 4}]] \
      -buffer_name clkbuf_unit -net_name clknet_unit]
    estimate_parasitics -placement
  }
  set delays [delay_behind $gate $pins $target]
  lappend branch_buffers {*}$delays
  lappend unit_report [list [$gate getName] [llength $delays] $target [mean_arrival $pins]]
}

# The SRAM aim follows the registers as the unit branches left them.
set register_mean [mean_clock_arrival clk slow]
set sram_target [expr {$register_mean - $cts_sram_lead}]
puts [format "cts: registers at %.3f ns, SRAM clock pins aimed at %.3f ns" $register_mean $sram_target]

# SRAM BRANCHES
# A chain of buffers runs from each gate to its macro, the first beside the
# gate, the last beside the macro and one every cts_sram_hop um between them
# so that the edge stays sharp. Each new one goes between the last and the
# macro. Buffers are then added at the gate until the macro pin
# is no earlier than the aim.
set sram_report {}
foreach branch $sram_branches {
  lassign $branch macro gate net
  set gclk [$gate findITerm GCLK]
  $gclk connect $net
  set clock_pin [pin_name [$macro findITerm $cts_macro_clock_pin]]

  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set pin_box [[$macro findITerm $cts_macro_clock_pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$macro getOrient] eq "MX"} {
    set pin_y [expr {[[$macro getBBox] yMax] + round($cts_sram_pin_gap * $dbu)}]
  } else {
    set pin_y [expr {[[$macro getBBox] yMin] - round($cts_sram_pin_gap * $dbu)}]
  }
  set length [expr {double(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / $dbu}]
  set hops [expr {max(1, int(ceil($length / $cts_sram_hop)))}]

  for {set hop 0} {$hop <= $hops} {incr hop} {
    set share [expr {double($hop) / $hops}]
    set x [expr {$gate_x + round(($pin_x - $gate_x) * $share)}]
    set y [expr {$gate_y + round(($pin_y - $gate_y) * $share)}]
    lappend branch_buffers [insert_buffer -buffer_cell $cts_sram_buffer -net [$net getName] \
      -location [location_um $x $y] -buffer_name clkbuf_sram -net_name clknet_sram]
  }
  estimate_parasitics -placement
  set delays [delay_behind $gate [list $clock_pin] $sram_target]
  lappend branch_buffers {*}$delays
  set added [llength $delays]
  lappend sram_report [list [$macro getName] $length $hops $added]
}
detailed_placement
foreach buffer [concat $trunk_buffers $branch_buffers] { set_dont_touch $buffer }

# SPACING OF THE SRAM BRANCHES
# Every net from the root buffer through the trunk, each SRAM gate and its
# branch chain down to the macro clock pin is routed with the wide spacing.
create_ndr -name sram_clock -spacing [list Metal2:Metal5 $cts_sram_spacing]
set spaced [dict create [$root_net getName] 1]
foreach macro [sram_macros] {
  set net [macro_clock_net $macro]
  while {$net ne "NULL"} {
    dict set spaced [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "cts: [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $scan_clock_gates} {
      dict set spaced [[[$inst findITerm CLK] getNet] getName] 1
      break
    }
    if {$master ni $cts_buffers} { error "cts: [$inst getName] ($master) on the branch of [$macro getName]" }
    set net [[$inst findITerm A] getNet]
  }
}
# A net that also clocks a register keeps the default rule: the profile
# SRAM's last branch net clocks u_prof.read_done 850 um from the macro, and
# the wide rule made that wire detour past the clock transition limit.
set plain 0
foreach name [dict keys $spaced] {
  set registers 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} { incr registers }
  }
  if {$registers > 0} { incr plain; continue }
  assign_ndr -ndr sram_clock -net $name
}
puts "cts: [expr {[dict size $spaced] - $plain}] SRAM clock nets routed at $cts_sram_spacing um spacing,\
  $plain that also clock registers at the default rule"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival of this tree.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_with_margins
detailed_placement
check_placement -verbose

# SAVE
save_stage 6_cts

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set tree_report [open $reports/6_cts_clock.rpt w]
puts $tree_report [format "registers on clk: mean arrival %.3f ns (slow), %.3f ns (fast)" \
  $register_mean [mean_clock_arrival clk fast]]
puts $tree_report ""
puts $tree_report [format "%-28s %6s %8s %8s %8s %8s %8s" gate depth clk_slow clk_fast behind aim top]
foreach row $unit_report {
  lassign $row name added target top
  set depth 0
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    incr depth
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} { break }
  }
  puts $tree_report [format "%-28s %6d %8.3f %8.3f %8d %8.3f %8.3f" $name $depth \
    [arrival $name/CLK] [arrival $name/CLK fast] $added $target $top]
}
puts $tree_report ""
puts $tree_report [format "%-28s %9s %6s %6s %8s %8s %8s" macro branch_um hops delay clk_slow lead_slow lead_fast]
set fast_mean [mean_clock_arrival clk fast]
foreach row $sram_report {
  lassign $row name length hops added
  set pin "$name/$cts_macro_clock_pin"
  set at [arrival $pin]
  puts $tree_report [format "%-28s %9.1f %6d %6d %8.3f %8.3f %8.3f" $name $length $hops $added $at \
    [expr {$register_mean - $at}] [expr {$fast_mean - [arrival $pin fast]}]]
}

# PORT REGISTERS
# Registers on port paths must lie within the window of the mean arrival that
# the clock check allows, at every corner. They are found by tracing through
# logic from each port up to the first register.
proc port_registers {} {
  global cts_port_skip
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[lsearch -glob $cts_port_skip $name] >= 0 || [$port getNet] eq "NULL"} { continue }
    if {[$port getSigType] in {POWER GROUND}} { continue }
    set forward [expr {[$port getIoType] eq "INPUT"}]
    set nets [list [$port getNet]]
    set seen {}
    for {set depth 0} {$depth < 40 && $nets ne {}} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          if {[dict exists $seen $inst]} { continue }
          dict set seen $inst 1
          set master [$inst getMaster]
          if {[$master isBlock] || [$master getName] in $::scan_clock_gates} { continue }
          if {[$master findMTerm CLK] ne "NULL"} {
            dict set found "[$inst getName]/CLK" 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} { continue }
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

puts $tree_report ""
puts $tree_report [format "%-10s %-8s %6s %8s %8s %8s  %s" clock corner count mean worst window register]
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max($cts_port_window_share * $period, $cts_port_window_least)}]
  set pins {}
  foreach pin [port_registers] {
    with_output_to_variable text { report_arrival -scene slow [get_pins $pin] }
    if {[string match "*($clock ^) r*" $text]} { lappend pins $pin }
  }
  foreach scene {slow fast} {
    set mean [mean_clock_arrival $clock $scene]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set off [expr {abs([arrival $pin $scene $clock] - $mean)}]
      if {$off > $worst} { set worst $off; set worst_pin $pin }
    }
    puts $tree_report [format "%-10s %-8s %6d %8.3f %8.3f %8.3f  %s" $clock $scene [llength $pins] \
      $mean $worst $window $worst_pin]
  }
}
close $tree_report
report_stage 6_cts $started
