# ----------------------------------------------------------------------------
# pcs_top_common.sdc : pcs_top clocks, ports, budgets and crossings
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test controls
# ============================================================================
# Scan enable is held at the mode's value: 0 for functional timing, 1 for shift.
set_case_analysis $scan_state [get_ports scan_en]
# Scan mode is held with it: it opens the clock gates and bypasses resets in shift.
set_case_analysis $scan_state [get_ports scan_mode]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The deskew SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]


# ============================================================================
# Drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports lane_*]

# ============================================================================
# Core clock ports
# ============================================================================
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# PHY inputs, west edge
set_input_delay {*}$core_reference -max 400 [get_ports phy_*]
set_input_delay {*}$core_reference -min 0 [get_ports phy_*]

# Lane streams, east edge
set_output_delay {*}$core_reference -max 500 [get_ports lane_*]
set_output_delay {*}$core_reference -min 0 [get_ports lane_*]

# Scan chains 0 to 3
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_reference -max 400 $core_scan_in
set_input_delay  {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 500 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out

# ============================================================================
# APB clock ports
# ============================================================================
set apb_reference [at_mean_arrival apb_clk]

# APB completer, south edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$apb_reference -max 5000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Scan chain 4
set_input_delay  {*}$apb_reference -max 400 [get_ports {scan_in[4]}]
set_input_delay  {*}$apb_reference -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_reference -max 500 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[4]}]

# ============================================================================
# Asynchronous resets
# ============================================================================
set reset_ports [get_ports {core_rst_n apb_rst_n}]

# Resets assert asynchronously at the synchronizers and, in scan mode, through
# their bypass. One core period bounds the wire from the south-edge pins.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset release is retimed by the synchronizers, so no hold relation exists.
set_false_path -hold -from $reset_ports

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Core to APB: status bits and the handshake acknowledge enter two-flop
# synchronizers, and counts are sampled from the holding register only after
# the acknowledge is through them. One core period keeps each word's bits close.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Core to APB: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# APB to core: the bonding request and the handshake request enter two-flop
# synchronizers. One core period keeps each crossing within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# APB to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
