set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# NETLIST WALKS
# A clock root is found through buffers, inverters and clock gates.
proc clock_root {net} {
  global scan_clock_gates
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $scan_clock_gates} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# Drivers left without loads are removed back to the first shared net.
proc prune_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
      if {[$iterm isOutputSignal]} { set live 1 }
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    if {!$live} {
      odb::dbInst_destroy $inst
      foreach input [lsort -unique $inputs] { prune_dead_net $input }
    }
  }
}

# FLOPS BY CLOCK
set flops_of [dict create]
set domain_of [dict create]
set root_of_net [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $root_of_net $key]} { dict set root_of_net $key [clock_root $clock_net] }
  set root [dict get $root_of_net $key]
  if {![dict exists $scan_chains $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $root [list $inst $x $y]
  dict set domain_of [$inst getName] $root
}

# SYNCHRONIZER FIRST STAGES
# A first stage is a flop under a synchronizer wrapper whose D does not come
# from a flop of the same wrapper, or any flop fed straight from a flop of
# the other clock. A chain must never end on one.
set first_stages [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain_of $name]} { continue }
  set source [driver_inst [$inst findITerm D]]
  set source_name [expr {$source eq "NULL" ? "" : [$source getName]}]
  set in_wrapper 0
  foreach pattern $scan_sync_wrappers {
    if {[string match $pattern [string map {\\ {}} $name]]} { set in_wrapper 1 }
  }
  set prefix [regsub {[./][^./]*$} $name ""]
  set source_prefix [regsub {[./][^./]*$} $source_name ""]
  if {$in_wrapper && !([dict exists $domain_of $source_name] && $source_prefix eq $prefix)} {
    dict set first_stages $name 1
  }
  if {[dict exists $domain_of $source_name] \
      && [dict get $domain_of $source_name] ne [dict get $domain_of $name]} {
    dict set first_stages $name 1
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# ORDER BY LOCATION
# Each clock's flops are cut into strips of equal count from west to east.
# A chain climbs the west half of its strip and comes back down the east
# half, so it starts and ends near the south edge where the scan pins are.
set chains {}
dict for {clock count} $scan_chains {
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order {}
    foreach flop [concat $up $down] { lappend order [lindex $flop 0] }

    set turns 0
    while {[dict exists $first_stages [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      if {[incr turns] > [llength $order]} {
        error "scan stitch: every flop of a $clock chain is a synchronizer first stage"
      }
    }
    lappend chains [list $clock $order]
  }
}

# STITCH
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no port pair $scan_in_port/$scan_out_port for chain $index"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_port connect $net
  }

  puts $chain_file "chain $index clock $clock in [$in_port getName] out [$out_port getName] length [llength $order]"
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]__scan_q"]
      $q connect $net
    }
    puts $chain_file [string map {\\ {}} [$flop getName]]
  }

  # The RTL ties the scan outputs low. The tie and its port buffer are
  # removed once the output is moved onto the chain.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    prune_dead_net $old_net
  }

  # A tie that other loads share keeps its net, which still carries the port's name;
  # a netlist written from the DEF would then join it to the port.
  set stale [$block findNet [$out_port getName]]
  if {$stale ne "NULL"} {
    $stale rename "scan_tie_$index"
  }
  $out_port connect $net
  puts "scan stitch: chain $index on $clock, [llength $order] flops"
  incr index
}
close $chain_file
