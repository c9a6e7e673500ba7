# ----------------------------------------------------------------------------
# pcs_lane_common.sdc : pcs_lane clocks, ports and budgets
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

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

# The codeword-buffer SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# PHY inputs, west edge
set phy_inputs [get_ports {phy_data phy_valid}]
set_input_delay {*}$core_reference -max 450 $phy_inputs
# Negative minimum: the top balances this partition's registers against its
# own, and they may trail the top's registers by at most L = 75 ps at any
# corner, so hold repair for that skew happens in here, where the data arrives.
set_input_delay {*}$core_reference -min -75 $phy_inputs

# Controls from the top's registers
set top_inputs [get_ports {core_rst_n cw_hold}]
set_input_delay {*}$core_reference -max 300 $top_inputs
set_input_delay {*}$core_reference -min -75 $top_inputs

# Scan chain inputs, from the top's port or the partition below
set_input_delay {*}$core_reference -max 450 [get_ports scan_in]
set_input_delay {*}$core_reference -min -75 [get_ports scan_in]

# Outputs to the top's capture registers, east edge
set east_outputs [get_ports {out_data out_valid out_type out_cw_start stat_* scan_out}]
set_output_delay {*}$core_reference -max 500 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs
