# ----------------------------------------------------------------------------
# pcs_lane_func.sdc : lane constraints broken for the flow gate's test
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../../constraints/pcs_lane_func.sdc]

# A port name that does not exist
set_output_delay 100 -clock core_clk [get_ports out_missing]

# An output left without its budget
unset_output_delay -clock core_clk [get_ports out_valid]
