foreach lib $::env(EM_LIBS) { read_liberty $lib }
read_db $::env(EM_DATABASE)
read_sdc $::env(EM_SDC)
read_spef $::env(EM_SPEF)
read_saif -scope $::env(EM_SCOPE) $::env(EM_SAIF)
report_activity_annotation
report_power -digits 6
puts "EM END"
