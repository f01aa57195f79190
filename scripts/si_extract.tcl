read_db $::env(SI_DATABASE)

# VIA RESISTANCE
# Sign-off extracts with the resistance per cut of the kit's technology LEF, which is set on every cut layer of
# the database here.
set cuts [dict create]
set lef [open $::env(SI_TECH_LEF)]
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
    set type $word
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

foreach cut [[ord::get_db_tech] getLayers] {
  if {[$cut getType] ne "CUT"} { continue }
  set name [$cut getName]
  if {![dict exists $cuts $name]} {
    error "cut layer $name has no RESISTANCE in $::env(SI_TECH_LEF)"
  }
  $cut setResistance [dict get $cuts $name]
  puts "SI VIA $name [dict get $cuts $name]"
}

# EXTRACTION
# A threshold of 0 keeps every coupling as a coupling. The default grounds the smallest ones, on this layout about
# 5% of the coupled capacitance, which the coupling factors then miss.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SI_RULES) -coupling_threshold 0 {*}$::env(SI_EXTRACT_OPTIONS)
write_spef $::env(SI_EXTRACT_SPEF)
puts "SI EXTRACT DONE"
