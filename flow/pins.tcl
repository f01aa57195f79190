# PIN PLAN
# Every signal pin keeps the side, layer, centre and size that the plan gives,
# which are release 1.2's. The chip floorplan is built on them, so the placer
# chooses no pin position here.
set plan_file [file join [file dirname [info script]] pin_plan.tsv]
set plan {}
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} { continue }
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    error "pins: unreadable plan line '$line'"
  }
  lassign $fields name side layer x y width height
  if {[dict exists $plan $name]} {
    error "pins: $name planned twice"
  }
  dict set plan $name [list $side $layer $x $y $width $height]
}
close $handle

# PORTS AGAINST THE PLAN
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS}} { lappend ports $name }
}
set unplanned [lmap name $ports { expr {[dict exists $plan $name] ? [continue] : $name} }]
set orphans [lmap name [dict keys $plan] { expr {$name in $ports ? [continue] : $name} }]
if {$unplanned ne {}} {
  error "pins: no plan entry for [join $unplanned {, }]"
}
if {$orphans ne {}} {
  error "pins: planned pins without a port: [join $orphans {, }]"
}

# PLACEMENT
set counts {}
dict for {name entry} $plan {
  lassign $entry side layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict incr counts $side
}
dict for {side count} $counts {
  puts "pins: $count on the $side side from the plan"
}
