# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
# The sky130 netlist is built from these files too, with that kit's buffer of the same drive.
set port_driver sg13g2_buf_2
if {[info exists ::env(SDC_PORT_DRIVER)]} {
  set port_driver $::env(SDC_PORT_DRIVER)
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.015 [all_outputs]

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only the reset synchronizers in functional mode, so their
# paths are bounded like a crossing instead of being timed against a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check applies to an asynchronous assertion, and the synchronizers retime the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# Requests and acknowledges cross by toggles through two- and three-flop synchronizers, and the command and read
# data are held until acknowledged, so each crossing only needs a bound on its delay.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizers, not the clock relation, keep the captured values stable across the crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
