# DESIGN AND CONSTRAINTS
# The mode is read as sign-off reads it, as in the crosstalk delay check.
foreach lib $::env(SI_LIBS) { read_liberty $lib }
read_db $::env(SI_DATABASE)
read_spef $::env(SI_SPEF)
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
read_spef $::env(SI_SPEF)

set out [open $::env(SI_OUT) w]
proc object {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} { set found [get_ports $name] }
  return $found
}
set fields {input_pins nets cap slew}

# FAILING PATHS AT THE FACTORS
# The worst path of every endpoint that fails with the coupling factors on, in full with both clock paths.
if {$::env(SI_TASK) eq "factored"} {
  read_spef -max -coupling_reduction_factor $::env(SI_LATE_FACTOR) $::env(SI_SPEF)
  read_spef -min -coupling_reduction_factor $::env(SI_EARLY_FACTOR) $::env(SI_SPEF)
  set count 0
  foreach side $::env(SI_SIDES) {
    puts $out "WORST\t$side\t[sta::worst_slack_cmd $side]"
  }
  foreach side $::env(SI_SIDES) {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 0] {
      set pin [get_full_name [$end pin]]
      puts $out "PATH\t$side\t$pin\t[$end slack]"
      with_output_to_variable text {
        report_checks -path_delay $side -format full_clock_expanded -fields $fields -digits 6 -to [object $pin]
      }
      puts $out $text
      puts $out "END PATH"
      incr count
    }
  }
  close $out
  puts "SI CAUSES DONE $count"
  exit
}

# THE SAME PATHS AT FACTOR 1
# Each line of the input names a side, an endpoint and the data pins after the startpoint with their edges, so
# that the timer takes the same path again without the factors.
if {$::env(SI_TASK) ne "unit"} { error "unknown task $::env(SI_TASK)" }
set input [open $::env(SI_THROUGH)]
set count 0
while {[gets $input line] >= 0} {
  set words [split $line \t]
  lassign $words side pin
  set arguments [list -path_delay $side -format full_clock_expanded -fields $fields -digits 6]
  foreach {edge name} [lrange $words 2 end] {
    lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [object $name]
  }
  with_output_to_variable text { report_checks {*}$arguments -to [object $pin] }
  puts $out "PATH\t$side\t$pin"
  puts $out $text
  puts $out "END PATH"
  incr count
}
close $input
close $out
puts "SI CAUSES DONE $count"
