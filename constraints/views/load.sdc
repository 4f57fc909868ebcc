# PORT LOADS
# The load of constraints/environment.sdc, for the flat timing that the views
# are checked against.
set_load 0.020 [all_outputs]
