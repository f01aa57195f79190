source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# One corner a session, in the functional mode of sign-off.
set corner $::env(PATHS_CORNER)
switch $corner {
  slow { set libs $::env(LIB_FILES) }
  fast { set libs $::env(LIB_FILES_FAST) }
  default { error "paths: unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Sign-off's own extraction where a run has left it (PATHS_PARASITICS names
# its folder), else the hand-off SPEF of the corner, which takes the same
# capacitance scaling.
if {[info exists ::env(PATHS_PARASITICS)] && $::env(PATHS_PARASITICS) ne ""} {
  set found [glob -nocomplain $::env(PATHS_PARASITICS)/${corner}*.spef]
  if {[llength $found] != 1} { error "paths: expected one $corner SPEF in $::env(PATHS_PARASITICS)" }
  set spef [lindex $found 0]
} else {
  set spef $::env(VIEWS_DIR)/${design_top}_$corner.spef
}
read_spef $spef

# RELEASE 1.1 FIGURES
# PATHS_BESIDE names release 1.1's report of the same corner, whose slacks
# are printed beside these.
set beside {}
if {[info exists ::env(PATHS_BESIDE)] && $::env(PATHS_BESIDE) ne ""} {
  set input [open $::env(PATHS_BESIDE)]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|pin\s|$)} $line]} { continue }
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> pin_name setup hold]} {
      error "paths: unread line in $::env(PATHS_BESIDE): $line"
    }
    dict set beside $pin_name [list $setup $hold]
  }
  close $input
}

# MACRO ENABLE PINS
# Where a pin is driven by a gate of ECO 1, the path through the gate's B_N
# input is the functional one. test_mode is a constant in this mode.
set block [ord::get_db_block]
set report [open $::env(PATHS_REPORT) w]
puts $report "# $corner corner, constraints $::env(PATHS_SDC), parasitics $spef"
if {[dict size $beside] > 0} {
  puts $report "# release 1.1 from $::env(PATHS_BESIDE)"
  puts $report [format "%-34s %-28s %10s %10s %14s %14s" pin driver setup_ns hold_ns release11_setup release11_hold]
} else {
  puts $report [format "%-34s %-28s %10s %10s" pin driver setup_ns hold_ns]
}
set missing {}
set least_hold ""
foreach slot [lsort [dict keys $fp_macro_patterns]] {
  set macro [macro_of $slot]
  foreach pin {A_MEN A_BIST_MEN} {
    set pin_name "[$macro getName]/$pin"
    set net [[$macro findITerm $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "paths: $pin_name has no driver" }
    set through {}
    if {[[$driver getMaster] getName] eq "sg13g2_nor2b_1" && [string match eco1_* [$driver getName]]} {
      set through [list -through [get_pins [$driver getName]/B_N]]
    }
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths {*}$through -to [get_pins $pin_name] -path_delay $side] 0]
      if {$path eq ""} {
        lappend missing "$pin_name $side"
        lappend slacks none
        continue
      }
      set slack [get_property $path slack]
      lappend slacks [format %.3f $slack]
      if {$side eq "min" && ($least_hold eq "" || $slack < $least_hold)} { set least_hold $slack }
    }
    set line [format "%-34s %-28s %10s %10s" $pin_name [$driver getName] {*}$slacks]
    if {[dict size $beside] > 0} {
      set release [expr {[dict exists $beside $pin_name] ? [dict get $beside $pin_name] : {none none}}]
      if {![dict exists $beside $pin_name]} { lappend missing "$pin_name in release 1.1" }
      append line [format " %14s %14s" {*}$release]
    }
    puts $report $line
  }
}
if {$least_hold ne ""} {
  puts $report [format "# least hold %.3f ns, against the flow's SRAM hold margin of %.3f ns" $least_hold $cts_sram_hold_margin]
}
close $report

# Every enable pin must be timed, or the report is of no use.
if {$missing ne {}} { error "paths: not timed: [join $missing {, }]" }
