set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def [file normalize $::env(RESULTS_DIR)/5_place.def]

# PLACEMENT VIEW
# The supply straps would hide the cells. Below about 1.5 pixels a row the
# cells are not drawn at all, so the scale is held at 2.5 um a pixel.
set picture [file normalize $::env(RESULTS_DIR)/bicske_sync.png]
file delete $picture
save_image -resolution 2.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
