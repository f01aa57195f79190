# SPANS
# North and south pins enter through the channels. West and east pins sit
# in a band across the middle of the core, where the stream runs.
set east_top [expr {$profile_row eq "below" ? $profile_y : $north_bottom}]
set band_low [expr {($south_top + $east_top - $pin_band_height) / 2}]
set band_high [expr {$band_low + $pin_band_height}]
set north_span [format "%.2f-%.2f" [expr {$c1_lx + $pin_channel_margin}] [expr {$c1_ux - $pin_channel_margin}]]
set south_span [format "%.2f-%.2f" [expr {$c2_lx + $pin_channel_margin}] [expr {$c2_ux - $pin_channel_margin}]]
set west_span [format "%.2f-%.2f" $band_low $band_high]
set east_span $west_span

# SIDES
set placed_ports {}
dict for {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -unique -dictionary $names]
  if {$names eq {}} {
    error "pins: no port on the $side side"
  }
  switch $side {
    north { set region top:$north_span }
    south { set region bottom:$south_span }
    west  { set region left:$west_span }
    east  { set region right:$east_span }
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] on the $side side, $region"
  lappend placed_ports {*}$names
}

set missing {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} { lappend missing [get_full_name $port] }
}
if {$missing ne {}} {
  error "pins: no side for [join $missing {, }]"
}

# BUSES
# Bits of a bus stay together and in order, so the neighbouring block can
# meet them with a plain bus.
set buses {}
foreach name $placed_ports {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} { dict lappend buses $bus $name }
}
dict for {bus bits} $buses {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -min_distance 2 -min_distance_in_tracks
