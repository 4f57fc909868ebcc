# ENVIRONMENT
# The inputs have no driving cell and the outputs no load, because
# write_timing_model would add the clock port's driver to every arc, and would
# count an output load twice, once in the arrival and again in the table. There
# are no derates either: write_timing_model sets them aside, and the flat timing
# that the views are checked against must see the same conditions.
set_max_fanout 8 [current_design]
