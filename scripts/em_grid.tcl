read_db $::env(EM_DATABASE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(EM_SHAPES) w]
puts $out "units $units"

proc microns {value} {
  global units
  return [format %.4f [expr {double($value) / $units}]]
}

proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# A via's cuts are its boxes on the cut layer, whether it is a generated array or a single tech via.
proc via_text {net_name box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  if {$via eq "NULL" || $via eq ""} {
    return "via $net_name unknown - - 0 [box_text $box]"
  }
  set cuts 0
  set cut_layer -
  foreach cut [$via getBoxes] {
    set layer [$cut getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    }
  }
  return "via $net_name [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [box_text $box]"
}

# SUPPLY WIRES AND VIAS
foreach net_name $::env(EM_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    puts "EM NET $net_name missing"
    exit 1
  }
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        puts $out [via_text $net_name $box]
        foreach shape [$box getViaBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            puts $out "enclosure $net_name [$layer getName] [box_text $shape]"
          }
        }
        incr vias
      } else {
        puts $out "wire $net_name [[$box getTechLayer] getName] [box_text $box] [$box getWireShapeType]"
        incr wires
      }
    }
  }

  # Supply pins of macros and cells, placed: the solver takes them as wires of the net.
  set macro_pins 0
  set cell_pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "cell"}]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
        set rect [$shape getBox]
        $transform apply $rect
        puts $out "$kind $net_name [$layer getName] [box_text $rect] [$inst getName]/[[$iterm getMTerm] getName]"
        incr ${kind}_pins
      }
    }
  }
  puts "EM NET $net_name wires $wires vias $vias macro_pins $macro_pins cell_pins $cell_pins"
}
close $out
puts "EM END"
