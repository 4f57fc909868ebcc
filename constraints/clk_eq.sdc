# CLOCK
create_clock -name clk_eq -period 7.299 [get_ports clk_eq]
set_clock_uncertainty -setup 0.22 [get_clocks clk_eq]
set_clock_uncertainty -hold 0.05 [get_clocks clk_eq]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_eq]

# EAST: SYMBOL STREAM
set_output_delay {*}$outside -max 4.75 [get_ports {sym_tdata[*] sym_tuser[*] sym_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_tdata[*] sym_tuser[*] sym_tvalid}]
set_input_delay {*}$outside -max 3.3 [get_ports sym_tready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_tready]

# NORTH: CONFIGURATION STREAMS
set_input_delay {*}$outside -max 2.9 [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set_output_delay {*}$outside -max 2.9 [get_ports {cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast}]

# NORTH: SUPERFRAME TIMER
set_input_delay {*}$outside -max 3.65 [get_ports {dwell_strobe dwell_slot[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {dwell_strobe dwell_slot[*]}]

# SOUTH: SCAN PORTS OF CHAINS 1 TO 7
# In functional mode scan_en holds every scan mux on its data input, so scan_in
# reaches no register, while the chains' last registers still drive scan_out.
# Both get half the period.
set_input_delay {*}$outside -max 3.65 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 3.65 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
