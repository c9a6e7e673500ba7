# ----------------------------------------------------------------------------
# bad.sdc : impossible 100 ps period for the small hierarchy
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 100 [get_ports core_clk]
set_input_delay 10 -clock core_clk [get_ports data_in*]
set_output_delay 10 -clock core_clk [get_ports data_out*]
