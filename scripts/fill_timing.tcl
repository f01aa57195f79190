set_thread_count $::env(NUM_CORES)

# DESIGN, PARASITICS, CONSTRAINTS
foreach lib $::env(FILL_LIBS) { read_liberty $lib }
set database $::env(FILL_DATABASE)
if {[file extension $database] eq ".def"} {
  foreach lef $::env(FILL_LEFS) { read_lef $lef }
  read_def $database
} else {
  read_db $database
}
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(FILL_REPORT) w]

proc endpoint_lines {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> name slack]} {
      lappend found [list $name $slack]
    }
  }
  return $found
}

# WORST SLACK
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $side slack reported: $text"
  }
  puts $report "worst $side $slack"
  with_output_to_variable text [list report_tns -$side -digits 4]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    error "no $side total negative slack reported: $text"
  }
  puts $report "tns $side $tns"
}

# WORST ENDPOINTS
# Five per path group, so that the five worst of the block are among them.
foreach side {max min} {
  with_output_to_variable text \
    [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 4]
  set found [endpoint_lines $text]
  if {$found eq {}} {
    error "no $side endpoint reported"
  }
  foreach item $found {
    puts $report "endpoint $side [lindex $item 0] [lindex $item 1]"
  }
}

# NAMED ENDPOINTS
# Slack of the endpoints that another session found worst. An endpoint can
# close paths of several groups, and the worst of them counts, as in the list.
if {[info exists ::env(FILL_ENDPOINTS)] && $::env(FILL_ENDPOINTS) ne ""} {
  set input [open $::env(FILL_ENDPOINTS)]
  set names [split [string trim [read $input]] \n]
  close $input
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {[llength $pin] != 1} {
      error "endpoint $name matches [llength $pin] pins"
    }
    with_output_to_variable text [list report_checks -to $pin -path_delay max -format end -digits 4]
    set found [endpoint_lines $text]
    if {$found eq {}} {
      error "no max path to $name"
    }
    set slacks [lmap item $found { lindex $item 1 }]
    puts $report "named max $name [tcl::mathfunc::min {*}$slacks]"
  }
}

puts $report "done"
close $report
