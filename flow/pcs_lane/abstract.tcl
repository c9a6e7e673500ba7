# ----------------------------------------------------------------------------
# abstract.tcl : pcs_lane LEF and slow-corner timing view for the top
# ----------------------------------------------------------------------------

source flow/pcs_lane/settings.tcl
source flow/common/platform.tcl
read_db $::env(DATABASE)

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Placed views have no clock tree, and one unbuffered clock net would give the
# view nanoseconds of latency. A tree built in this session only, and never
# saved, gives the top an estimate of the latency to come.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/pcs_lane.lef
write_timing_model -library_name pcs_lane_slow $build_dir/abstract/pcs_lane.lib
