source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# Each corner is written in a session of its own. With several corners
# loaded, a view takes the slow corner's clock-to-output and hides hold
# misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views/sdc

switch $corner {
  slow    { set libs $::env(LIB_FILES) }
  typical { set libs $::env(LIB_FILES_TYPICAL) }
  fast    { set libs $::env(LIB_FILES_FAST) }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/9_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The driving cell of the inputs names the slow library and would be counted
# into every arc of the model, so the views are written from a copy of the
# constraints without it. The chip gives each input its own driver.
set source_dir [file dirname $::env(SDC_FILE)]
foreach name [glob -directory $source_dir *.sdc] {
  set input [open $name]
  set output [open $views/sdc/[file tail $name] w]
  while {[gets $input line] >= 0} {
    if {[string match "*set_driving_cell*" $line]} { continue }
    puts $output $line
  }
  close $input
  close $output
}
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's rules hold one model, so every corner is extracted alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$route_rc_rules
set spef $views/${design_top}_$corner.spef
write_spef $spef
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
if {$corner ne "slow"} { file delete $spef }

# The abstract, netlist, parasitics and constraints do not depend on the
# corner, so the slow session writes them.
if {$corner eq "slow"} {
  file rename -force $spef $views/$design_top.spef
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  write_verilog $views/$design_top.v
  write_sdc -map_hpins $views/$design_top.sdc
}
