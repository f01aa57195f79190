source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(NUM_CORES)

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)

# DESIGN, PARASITICS, CONSTRAINTS
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
if {[file extension $database] eq ".def"} {
  foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
  read_def $database
} else {
  read_db $database
}
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set lines {}
set faults {}

proc note {text} {
  lappend ::lines $text
}

proc judge {ok text} {
  lappend ::lines "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { lappend ::faults $text }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# CLOCK ARRIVAL
# Midway between early and late, as the planned SRAM lead is counted. Empty
# where no rising arrival of the clock is reported.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}

# SRAM BRANCHES
# The clock gate of each macro also clocks a register of its wrapper, which
# leads with the macro by design. Such registers are found by walking from
# the macro's clock pin up through buffers to the gate, then down through
# buffers to every sink, and they are kept out of the balanced tree's skew.
proc passes_clock {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc branch_registers {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [passes_clock [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[passes_clock $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found [plain [$inst getName]]
      }
    }
  }
  return $found
}

set macros {}
set branch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set clock_pin [$inst findITerm $cts_macro_clock_pin]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    judge 0 "[plain [$inst getName]]: no net on $cts_macro_clock_pin"
    continue
  }
  dict set macros [plain [$inst getName]] 1
  foreach name [branch_registers [$clock_pin getNet]] { dict set branch $name 1 }
}

# REGISTERS AND MACROS PER CLOCK
note "clock report, corner $corner: $database, parasitics $::env(CLOCK_SPEF)"
note "arrivals are in ns, midway between early and late, and a lead is the mean register arrival less the macro's"
set clocked_macros {}
with_output_to_variable skew_text { report_clock_skew -digits 3 }
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set tree {}
  set macro_arrivals {}
  set unread {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set at [arrival $pin $name]
    set inst [plain [get_full_name [$pin instance]]]
    if {$at eq ""} {
      lappend unread [get_full_name $pin]
    } elseif {[dict exists $macros $inst]} {
      dict set macro_arrivals [plain [get_full_name $pin]] $at
      dict set clocked_macros $inst 1
    } else {
      lappend registers $at
      if {![dict exists $branch $inst]} { lappend tree $at }
    }
  }

  note ""
  judge [expr {[llength $registers] > 0}] "$name: [llength $registers] registers are clocked"
  set first [expr {$unread eq {} ? {} : ", first [lindex $unread 0]"}]
  judge [expr {[llength $unread] == 0}] "$name: arrival read at every register and macro ([llength $unread] unread$first)"
  if {[llength $registers] == 0} { continue }

  set sorted [lsort -real $registers]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set tree [lsort -real $tree]
  set tree_low [lindex $tree 0]
  set tree_high [lindex $tree end]

  set reported ""
  foreach paragraph [split [string map {"\n\n" \x01} $skew_text] \x01] {
    if {[regexp "^\\s*Clock $name\n.*\\s(-?\[0-9.\]+) setup skew" $paragraph -> reported]} { break }
  }
  judge [expr {$reported ne ""}] "$name: report_clock_skew gives a setup skew"

  note [format "%s: insertion delay %.3f min, %.3f mean, %.3f max over %d registers" \
    $name $low $mean $high [llength $registers]]
  note [format "%s: skew %.3f over all registers, %.3f over the %d registers of the balanced tree" \
    $name [expr {$high - $low}] [expr {$tree_high - $tree_low}] [llength $tree]]
  set figures [list insertion_min $low insertion_mean $mean insertion_max $high \
    skew [expr {$high - $low}] tree_skew [expr {$tree_high - $tree_low}]]
  if {$reported ne ""} {
    note [format "%s: report_clock_skew %.3f (setup, with uncertainty and CRPR)" $name $reported]
    lappend figures report_clock_skew $reported
  }
  foreach {figure value} $figures {
    lappend lines [format "FIGURE %s_%s %.4f" $name $figure $value]
  }

  if {[dict size $macro_arrivals] == 0} {
    note "$name: no macro on this clock, and no skew bound for it in the specification"
    continue
  }

  note [format "%-34s %8s %8s" "macro clock pin" arrival lead]
  set leads {}
  dict for {pin at} $macro_arrivals {
    note [format "%-34s %8.3f %8.3f" $pin $at [expr {$mean - $at}]]
    lappend leads [list [expr {$mean - $at}] $pin]
  }
  set leads [lsort -real -index 0 $leads]
  lassign [lindex $leads 0] least least_pin
  lassign [lindex $leads end] most most_pin
  lappend lines [format "FIGURE %s_sram_lead_min %.4f" $name $least] [format "FIGURE %s_sram_lead_max %.4f" $name $most]

  # The lead is planned against the mean register arrival. Every macro must
  # still be clocked ahead of the earliest register of the balanced tree, so
  # the tree's spread below the mean must stay under the least lead.
  judge [expr {$mean - $tree_low < $least}] [format \
    "%s: skew below the mean %.3f ns is under the least SRAM lead %.3f ns (%s)" \
    $name [expr {$mean - $tree_low}] $least $least_pin]

  # The lead is planned at the slow corner, where the tree step aims each
  # branch to within its tolerance.
  if {$corner eq "slow"} {
    set bound [expr {$cts_sram_lead + $cts_branch_tolerance}]
    judge [expr {$least > 0 && $most <= $bound}] [format \
      "%s: SRAM lead %.3f (%s) to %.3f ns (%s), within 0 to %.3f ns (planned %.2f ns)" \
      $name $least $least_pin $most $most_pin $bound $cts_sram_lead]
  } else {
    judge [expr {$least > 0}] [format "%s: SRAM lead %.3f (%s) to %.3f ns, above 0" $name $least $least_pin $most]
  }
}

note ""
set missing {}
foreach inst [dict keys $macros] {
  if {![dict exists $clocked_macros $inst]} { lappend missing $inst }
}
judge [expr {[dict size $macros] > 0 && $missing eq {}}] \
  "[dict size $clocked_macros] of [dict size $macros] macros have a clock arrival[expr {$missing eq {} ? {} : ", not [join $missing]"}]"

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$faults ne {}} {
  error "clock report: [llength $faults] checks failed at the $corner corner"
}
