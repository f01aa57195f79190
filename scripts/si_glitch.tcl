# DESIGN AND PARASITICS
foreach lib $::env(GLITCH_LIBS) { read_liberty $lib }
read_db $::env(GLITCH_DATABASE)
read_spef $::env(GLITCH_SPEF)

# CONSTRAINTS
# The session is set up as the sign-off timer's is, so that slews and constants match those of the sign-off run.
source $::env(GLITCH_SDC_HELPER)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(GLITCH_MODE) SIGNOFF_CORNER $::env(GLITCH_CORNER) \
                          SIGNOFF_ROLE $::env(GLITCH_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(GLITCH_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

# The constraints ask for clock arrivals, after which the timer keeps each net's reduced model until the
# parasitics are read again.
read_spef $::env(GLITCH_SPEF)
puts "GLITCH SLACK setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ASYNCHRONOUS PINS
# A pin that sets or clears a register without its clock, by the cell's own arcs.
set asynchronous [dict create]
foreach cell [get_lib_cells */*] {
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "Reg Set/Clr" && [$arcs from] ne "NULL"} {
      dict set asynchronous "[$cell name]/[[$arcs from] bus_name]" 1
    }
  }
}

# CLOCK NETWORK
set clock_nets [dict create]
foreach clock_net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $clock_net] 1
}

# The fastest of both edges, early and late, at a pin that drives a net.
proc fastest_slew {pin} {
  set fastest {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        lappend fastest [$vertex slew $edge $side]
      }
    }
  }
  if {$fastest eq {}} { return - }
  return [tcl::mathfunc::min {*}$fastest]
}

# NET AND PIN TABLES
# Every net that is not a supply with its clock membership and the logic value that the constraints fix on it,
# and every pin of those nets with its cell, its side and the Liberty capacitance of this corner.
set nets [open $::env(GLITCH_NETS) w]
set pins [open $::env(GLITCH_PINS) w]
puts $nets [join {net type clock value drivers slew_s} \t]
puts $pins [join {net pin cell side cap_f asynchronous} \t]
set net_rows 0
set pin_rows 0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  set drivers 0
  set value -
  set slew -
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set cell [[[$iterm getInst] getMaster] getName]
    set port [$pin liberty_port]
    set cap [expr {$port eq "NULL" ? "-" : [$port capacitance $scene max]}]
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      set side driver
      incr drivers
      set value [sta::pin_sim_logic_value $pin]
      set slew [fastest_slew $pin]
    } else {
      set side load
    }
    set lib_pin "$cell/[[$iterm getMTerm] getName]"
    puts $pins [join [list $name [get_full_name $pin] $cell $side $cap [dict exists $asynchronous $lib_pin]] \t]
    incr pin_rows
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::get_port_pin_error port [$bterm getName]]
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set side driver
      incr drivers
      set value [sta::pin_sim_logic_value $pin]
      set slew [fastest_slew $pin]
    } else {
      set side load
    }
    puts $pins [join [list $name "port:[$bterm getName]" port $side - 0] \t]
    incr pin_rows
  }
  set clock [dict exists $clock_nets [get_full_name [sta::db_to_sta_net $net]]]
  puts $nets [join [list $name [$net getSigType] $clock $value $drivers $slew] \t]
  incr net_rows
}
close $nets
close $pins

puts "GLITCH NETS $net_rows"
puts "GLITCH PINS $pin_rows"
puts "GLITCH CLOCK NETS [dict size $clock_nets]"
