# CLOCKS
create_clock -name clk -period 8.447 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Functional mode keeps the reset synchronizers in the path and holds scan shift off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in every functional cycle, so the scan inputs of the flops are not timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# WEST: SAMPLES IN, RATE WORD OUT
set_input_delay {*}$core -max 3.4 [get_ports {w_smp_tdata[*] w_smp_tvalid}]
set_input_delay {*}$core -min 0.1 [get_ports {w_smp_tdata[*] w_smp_tvalid}]
set_output_delay {*}$core -max 3.4 [get_ports {w_rate_word[*] w_rate_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {w_rate_word[*] w_rate_valid}]

# EAST: DEROTATED STREAM
set_output_delay {*}$core -max 4.2 [get_ports {e_out_tdata[*] e_out_tuser[*] e_out_tvalid}]
set_output_delay {*}$core -min 0.0 [get_ports {e_out_tdata[*] e_out_tuser[*] e_out_tvalid}]

# SOUTH: TIME SLOT
set_input_delay {*}$core -max 4.6 [get_ports slot_active]
set_input_delay {*}$core -min 0.1 [get_ports slot_active]

# NORTH: MEMORY BIST
set_input_delay {*}$core -max 4.2 [get_ports {n_bist_en n_bist_sel[*] n_bist_men n_bist_wen n_bist_ren n_bist_addr[*] n_bist_din[*] n_bist_bm[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {n_bist_en n_bist_sel[*] n_bist_men n_bist_wen n_bist_ren n_bist_addr[*] n_bist_din[*] n_bist_bm[*]}]
set_output_delay {*}$core -max 4.2 [get_ports {n_bist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {n_bist_dout[*]}]

# NORTH: REGISTER RING
set_input_delay {*}$ring -max 20.0 [get_ports {n_ring_din n_ring_frame_in}]
set_input_delay {*}$ring -min 0.1 [get_ports {n_ring_din n_ring_frame_in}]
set_output_delay {*}$ring -max 20.0 [get_ports {n_ring_dout n_ring_frame_out}]
set_output_delay {*}$ring -min 0.0 [get_ports {n_ring_dout n_ring_frame_out}]

# SOUTH: SCAN PORTS
# Chains 0 to 6 are on clk and chain 7 on ring_clk.
set_input_delay {*}$core -max 4.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max 4.2 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.1 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4.2 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
