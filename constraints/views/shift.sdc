# MODE
# As constraints/shift.sdc, with the environment of the timing views.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/views/environment.sdc
source constraints/scan_clk.sdc
