# Planted for make check-selftest: two reference registers for one clock, which
# scripts/flat_timing.tcl must refuse.
set_input_delay 0.499950 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_a.q_reg/CLK}] [get_ports {axi_arready}]
set_input_delay 0.499950 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_b.q_reg/CLK}] [get_ports {axi_rvalid}]
set_input_delay 0.499950 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_c.q_reg/CLK}] [get_ports {ring_in_valid}]
