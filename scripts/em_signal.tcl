# DESIGN, PARASITICS, ACTIVITY
foreach lib $::env(EM_LIBS) { read_liberty $lib }
read_db $::env(EM_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(EM_SDC)
read_spef $::env(EM_SPEF)
read_saif -scope $::env(EM_SCOPE) $::env(EM_SAIF)
report_activity_annotation

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Every net of a clock network is held at its clock's rate, two transitions a period, even behind a clock gate
# that the workload keeps closed for long spells.
set clock_nets [dict create]
foreach clock_net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $clock_net] 1
}

proc clock_rate {pins} {
  set rate 0.0
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      set rate [expr {max($rate, 2.0e9 / [get_property $clock period])}]
    }
  }
  return $rate
}

# NET TABLE
# One row for every net that is not a supply: drivers with their cells and activity, loads, and the
# capacitance of this corner.
set table [open $::env(EM_NETS) w]
puts $table [join {net type routed drivers cells activity clock_rate c_total_f c_pin_f c_wire_f loads} \t]
set rows 0

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} { continue }
  set drivers {}
  set driver_pins {}
  set cells {}
  set activity {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers $name
      lappend cells [[[$iterm getInst] getMaster] getName]
      lappend activity [join [get_property [sta::db_to_sta_pin $iterm] activity] ,]
      lappend driver_pins [sta::db_to_sta_pin $iterm]
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port:[$bterm getName]"
      lappend cells port
      lappend activity [join [get_property [sta::db_to_sta_pin $bterm] activity] ,]
      lappend driver_pins [sta::db_to_sta_pin $bterm]
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  set timed [sta::db_to_sta_net $net]
  set routed [expr {[$net getWire] ne "NULL"}]
  set clock_rate [expr {[dict exists $clock_nets [$net getName]] ? [clock_rate $driver_pins] : "-"}]
  puts $table [join [list [$net getName] $type $routed [join $drivers] [join $cells] [join $activity] $clock_rate \
    [$timed capacitance $scene max] [$timed pin_capacitance $scene max] [$timed wire_capacitance $scene max] \
    [join $loads]] \t]
  incr rows
}
close $table

# ROUTED SHAPES
# Wires by layer and drawn width, vias by cut layer and number of cuts. Patches are kept apart because the
# router adds them over a wire or a via landing for minimum area or a notch, so they lie beside the current path.
if {$::env(EM_SHAPES) ne ""} {
  set table [open $::env(EM_SHAPES) w]
  puts $table [join {net kind layer size via count} \t]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set shape_rows 0

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} { continue }
    set found [dict create]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} {
          dict incr found [list fault - 0 "via without a definition"]
          continue
        }
        set cuts 0
        set cut_layer -
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
          }
        }
        if {$cuts == 0} {
          dict incr found [list fault - 0 "via [$via getName] without a cut"]
          continue
        }
        dict incr found [list via $cut_layer $cuts [$via getName]]
        continue
      }
      set layer [$shape getTechLayer]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      if {$layer eq "NULL" || $width <= 0} {
        dict incr found [list fault - 0 "wire without a layer or a size ([$shape getDX] x [$shape getDY])"]
        continue
      }
      set kind [expr {[$iterator isPatch] ? "patch" : "wire"}]
      dict incr found [list $kind [$layer getName] [format %.3f [expr {double($width) / $units}]] -]
    }
    dict for {key count} $found {
      puts $table [join [list [$net getName] {*}$key $count] \t]
      incr shape_rows
    }
  }
  close $table
  puts "EM SHAPES $shape_rows"
}

puts "EM NETS $rows"
