set_thread_count $::env(NUM_CORES)

# DESIGN
set database $::env(FILL_DATABASE)
if {[file extension $database] eq ".def"} {
  foreach lef $::env(FILL_LEFS) { read_lef $lef }
  read_def $database
} else {
  read_db $database
}

# FILL AS A GROUNDED NET
# The fill floats on silicon. Held at ground here it takes at least as much
# charge from every wire, so the extraction bounds what floating fill adds.
if {$::env(FILL_BOXES) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  set input [open $::env(FILL_BOXES)]
  while {[gets $input line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "fill layer $layer_name is not in the technology"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $input
  if {$count == 0} {
    error "no fill boxes in $::env(FILL_BOXES)"
  }
  puts "FILL BOXES $count"
}

# EXTRACTION
extract_parasitics -ext_model_file $::env(FILL_RC_RULES)
write_spef $::env(FILL_SPEF)
