# Planted for make check-selftest: constraints as a top's sign-off run writes them, with port
# delays that name no reference register, which scripts/flat_timing.tcl must refuse.
set_input_delay 0.499950 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {axi_arready}]
set_input_delay 0.499950 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {ring_in_valid}]
