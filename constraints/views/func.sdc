# MODE
# As constraints/func.sdc, with the environment of the timing views.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/views/environment.sdc
source constraints/clk_eq.sdc
source constraints/clk_fe.sdc
source constraints/crossings.sdc
