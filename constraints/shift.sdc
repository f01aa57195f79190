# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Scan shift bypasses the reset synchronizers so that the reset pins reach every flop directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CORE CLOCK PORTS
set core_inputs [get_ports {w_smp_tdata[*] w_smp_tvalid slot_active n_bist_en n_bist_sel[*] n_bist_men n_bist_wen n_bist_ren n_bist_addr[*] n_bist_din[*] n_bist_bm[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {w_rate_word[*] w_rate_valid e_out_tdata[*] e_out_tuser[*] e_out_tvalid n_bist_dout[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.1 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# RING CLOCK PORTS
set ring_inputs [get_ports {n_ring_din n_ring_frame_in scan_in[7]}]
set ring_outputs [get_ports {n_ring_dout n_ring_frame_out scan_out[7]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.1 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
