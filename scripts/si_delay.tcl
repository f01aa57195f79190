# DESIGN AND PARASITICS
foreach lib $::env(SI_LIBS) { read_liberty $lib }
read_db $::env(SI_DATABASE)
read_spef $::env(SI_SPEF)

# CONSTRAINTS
# The mode is read as sign-off reads it: from the repository root, with its variables set both in Tcl and in the
# environment, clocks propagated and on-chip variation.
source $::env(SI_HELPER)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(SI_MODE) SIGNOFF_CORNER $::env(SI_CORNER) SIGNOFF_ROLE $::env(SI_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(SI_ROOT)
foreach file $::env(SI_SDC) { source $file }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port delays of the SDC ask for clock arrivals, after which the timer keeps each net's reduced model. Reading
# the parasitics again brings the later loads in.
read_spef $::env(SI_SPEF)

set scene [sta::cmd_scene]
set out [open $::env(SI_OUT) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc name {object} {
  if {$object in {NULL {}}} { return - }
  return [get_full_name $object]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc ff {farads} {
  format %.6f [expr {$farads * 1e15}]
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $net] 1
}

# NET TABLE
# Every net that is not a supply, with its pins, drivers and loads, whether it belongs to a clock network of this
# mode, and the pin and total capacitance of this corner.
if {$::env(SI_TASK) eq "nets"} {
  emit net type pins clock drivers cells loads pin_f total_f
  set rows 0
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} { continue }
    set drivers {}
    set cells {}
    set loads {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        lappend drivers $pin
        lappend cells [[[$iterm getInst] getMaster] getName]
      } else {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers "port:[$bterm getName]"
        lappend cells port
      } else {
        lappend loads "port:[$bterm getName]"
      }
    }
    set timed [sta::db_to_sta_net $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    emit [$net getName] $type $pins [dict exists $clock_nets [$net getName]] [join $drivers] [join $cells] \
      [join $loads] [ff [$timed pin_capacitance $scene max]] [ff [$timed capacitance $scene max]]
    incr rows
  }
  close $out
  puts "SI NETS $rows"
  exit
}

# SETTINGS
emit setting crpr [sta::crpr_enabled]
emit setting crpr_mode $::sta_crpr_mode
emit setting analysis [sta::operating_condition_analysis_type]
emit setting recovery_removal $::sta_recovery_removal_checks_enabled
emit setting gated_clock $::sta_gated_clock_checks_enabled

# ENDPOINTS
# One path for each endpoint and check, as many as the timer finds, for the worst slack, the total negative slack
# and the count of failing endpoints of each side. Under the coupling factors some endpoints are also listed one by
# one: every failing one, or those of a file of side, pin, check and path group.
set first_slack [dict create]
set list_failing [expr {[info exists ::env(SI_LIST)] && $::env(SI_LIST) eq "failing"}]
set listed [dict create]
if {[info exists ::env(SI_ENDPOINTS)]} {
  set input [open $::env(SI_ENDPOINTS)]
  while {[gets $input line] >= 0} {
    lassign [split $line \t] side pin check group
    dict set listed $side "$pin $check $group" 1
  }
  close $input
}

# LAYOUT NETS
# Every net that is not a supply and has a driver and a load must carry parasitics, so a re-extraction can be
# held to the layout.
if {[info exists ::env(SI_NET_LIST)] && $::env(SI_TASK) eq "timing"} {
  set listing [open $::env(SI_NET_LIST) w]
  set rows 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { incr drivers } else { incr loads }
    }
    if {$drivers && $loads} {
      puts $listing [$net getName]
      incr rows
    }
  }
  puts $listing "END $rows"
  close $listing
}

# CLOCK ARRIVALS
# Late and early arrival of both edges at every input pin on a clock network, at each coupling factor, for the skew
# that coupling on the clock networks adds. Register clock pins are marked, since clock gates and buffers are
# loads of the networks too.
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value]} { return $value }
  return -
}

proc arrivals {factor} {
  if {![info exists ::env(SI_ARRIVALS)]} { return }
  if {![info exists ::clock_pins]} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set registers [get_full_name $pin] 1
    }
    set ::clock_pins {}
    foreach net [sta::find_all_clk_nets] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} { continue }
        set name [get_full_name $pin]
        lappend ::clock_pins [list $pin $name [dict exists $registers $name]]
      }
    }
  }
  foreach item $::clock_pins {
    lassign $item pin name register
    emit arrival $factor $name $register [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise] \
      [arrival $pin arrival_max_fall] [arrival $pin arrival_min_fall]
  }
}

proc endpoints {factor} {
  foreach side {max min} {
    set count 0
    set failing 0
    set total 0.0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
      set slack [$end slack]
      incr count
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      set key "[name [$end pin]] [$end check_role] [$end path_group_name]"
      if {$factor eq "1"} {
        dict set ::first_slack $side $key $slack
      } elseif {($::list_failing && $slack < 0) || [dict exists $::listed $side $key]} {
        set before [expr {[dict exists $::first_slack $side $key] ? [ns [dict get $::first_slack $side $key]] : "-"}]
        emit end $side [name [$end pin]] [$end check_role] [$end path_group_name] [ns $slack] $before
      }
    }
    emit ends $factor $side $count $failing [ns $total] [ns [sta::worst_slack_cmd $side]]
  }
}

proc probe {factor} {
  set net [get_nets $::env(SI_PROBE)]
  emit probe $factor $::env(SI_PROBE) [ff [$net capacitance $::scene max]] [ff [$net capacitance $::scene min]] \
    [ff [$net pin_capacitance $::scene max]]
}

# COUPLING FACTOR 1
# The parasitics as sign-off reads them: every coupling capacitance is grounded as it is. A breakdown session,
# which times a copy with part of the couplings grounded, needs only the factors.
if {$::env(SI_TASK) ni {timing breakdown}} {
  error "unknown task $::env(SI_TASK)"
}
if {$::env(SI_TASK) eq "timing"} {
  endpoints 1
  probe 1
  arrivals 1
}

# COUPLING FACTORS FOR CROSSTALK
# Late paths see every coupling capacitance multiplied by the late factor, as if each neighbour switched the other
# way at the same time, and early paths see it multiplied by the early factor, as if each switched with the net.
read_spef -max -coupling_reduction_factor $::env(SI_LATE_FACTOR) $::env(SI_SPEF)
read_spef -min -coupling_reduction_factor $::env(SI_EARLY_FACTOR) $::env(SI_SPEF)
if {$::env(SI_TASK) eq "timing"} {
  probe 2
  arrivals 2
}
endpoints 2
if {$::env(SI_TASK) eq "breakdown"} {
  close $out
  puts "SI TIMING DONE"
  exit
}

# WORST PATHS
# The worst few endpoints of each side over every path group, each with the nets of its launch clock, data and
# capture clock paths, and its slack at factor 1.
foreach side {max min} {
  set ranked {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count $::env(SI_PATHS) -endpoint_path_count 1] {
    lappend ranked [list [$end slack] $end]
  }
  set rank 0
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(SI_PATHS) - 1}]] {
    set end [lindex $item 1]
    incr rank
    set key "[name [$end pin]] [$end check_role] [$end path_group_name]"
    set before [expr {[dict exists $first_slack $side $key] ? [ns [dict get $first_slack $side $key]] : "-"}]
    # The launch clock pin follows the startpoint in the path, which runs from the endpoint back to the clock source.
    set start [name [get_property $end startpoint]]
    set pins [lmap pin [[$end path] pins] { name $pin }]
    set at [lsearch -exact $pins $start]
    set launch -
    if {$at >= 0 && $at + 1 < [llength $pins]} { set launch [lindex $pins [expr {$at + 1}]] }
    set capture [$end target_clk_path]
    set capture_pin -
    set edge rise
    if {$capture ne "NULL"} {
      set capture_pin [name [$capture pin]]
      if {[$capture edge] eq "v"} { set edge fall }
    }
    emit path $side $rank [ns [$end slack]] $before [$end check_role] $start [name [$end pin]] \
      [name [get_property $end startpoint_clock]] [name [$end target_clk]] $launch $capture_pin $edge
    set seen [dict create]
    foreach pin [lreverse [[$end path] pins]] {
      set net [name [$pin net]]
      if {$net eq "-" || [dict exists $seen $net]} { continue }
      dict set seen $net 1
      emit path_net $side $rank [expr {[dict exists $clock_nets $net] ? "launch" : "data"}] $net
    }
    if {$capture ne "NULL"} {
      foreach pin [lreverse [$capture pins]] {
        set net [name [$pin net]]
        if {$net eq "-" || [dict exists $seen capture/$net]} { continue }
        dict set seen capture/$net 1
        emit path_net $side $rank capture $net
      }
    }
  }
}

close $out
puts "SI TIMING DONE"
