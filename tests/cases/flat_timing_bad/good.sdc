# ----------------------------------------------------------------------------
# good.sdc : reachable 1.0 GHz constraint for the small hierarchy
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports data_in*]
set_output_delay 100 -clock core_clk [get_ports data_out*]
