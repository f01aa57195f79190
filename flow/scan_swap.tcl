source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan swap: port $scan_enable_port is missing or unconnected"
}
set enable_net [$enable_port getNet]

# SWAP
# The scan twin has two more pins, so the database cannot swap the master in
# place. Each flop is rebuilt under its own name with the same connections.
# This runs before the power grid, because swaps on a database with the grid
# in place have crashed the tool.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    if {[regexp {^sg13g2_.*df} $master_name] && [string first sdf $master_name] < 0} {
      lappend skipped $master_name
    }
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_flop_map $master_name]]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [[$iterm getMTerm] getName]
    set twin_iterm [$scan_flop findITerm $pin]
    if {$twin_iterm eq "NULL"} {
      error "scan swap: [$twin getName] has no pin $pin for $name"
    }
    $iterm disconnect
    $twin_iterm connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}
if {$skipped ne {}} {
  error "scan swap: no scan twin for [lsort -unique $skipped]"
}
puts "scan swap: $swapped flops now scan flops, SCE on $scan_enable_port"

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low; in shift
# mode they must pass the clock like the gates of the RTL.
set gates 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [lsearch -exact $scan_clock_gates [[$inst getMaster] getName]] < 0} { continue }
  set net [$sce getNet]
  if {$net eq $enable_net} { continue }
  $sce disconnect
  $sce connect $enable_net
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[[$tie getMaster] getType] ne "BLOCK"} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
  incr gates
}
puts "scan swap: $gates inferred clock gates now take SCE from $scan_enable_port"

# SAVE
write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
