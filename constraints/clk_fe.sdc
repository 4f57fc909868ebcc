# CLOCK
create_clock -name clk_fe -period 12.5 [get_ports clk_fe]
set_clock_uncertainty -setup 0.22 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fe]

# WEST: SAMPLE STREAM
set_input_delay {*}$outside -max 5.6 [get_ports {smp_tdata[*] smp_tuser[*] smp_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_tdata[*] smp_tuser[*] smp_tvalid}]
set_output_delay {*}$outside -max 5.6 [get_ports smp_tready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_tready]

# SOUTH: SCAN PORTS OF CHAIN 0
# As for chains 1 to 7 in constraints/clk_eq.sdc, with the same 3.65 ns.
set_input_delay {*}$outside -max 3.65 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 3.65 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]
