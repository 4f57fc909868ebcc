# RESETS
# Each reset pin enters the first stage of a two-stage synchronizer in every
# domain that it clears, so the internal resets assert and release on a clock
# edge. Bound the raw pins into those first stages.
set reset_synchronizers [get_pins {*_reset_sync.stage1*/D}]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {eq_rst_n fe_rst_n}] -to $reset_synchronizers
# A synchronizer's first stage has no hold relation to the pin
set_false_path -hold -from [get_ports {eq_rst_n fe_rst_n}]

# FIFO POINTERS
# Each Gray pointer bit enters its own two-stage synchronizer. The path into the
# first stage is bounded below the faster clock's period.
set pointer_synchronizers [get_pins {fifo.write_gray_sync.stage1*/D fifo.read_gray_sync.stage1*/D}]
set_max_delay 7.0 -ignore_clock_latency -to $pointer_synchronizers
# A synchronizer's first stage has no hold relation to the other clock
set_false_path -hold -to $pointer_synchronizers
