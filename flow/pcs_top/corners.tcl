# ----------------------------------------------------------------------------
# corners.tcl : pcs_top corners with the lane's view per corner
# ----------------------------------------------------------------------------

source flow/pcs_top/settings.tcl
set thread_count $::env(THREADS)

# The shared corner set reads one block view into both corners. The top reads
# the lane's slow and fast views apart, so block_libs stays empty there.
set block_libs {}
source flow/common/backend.tcl
read_liberty -corner slow $::env(LANE_SLOW_LIB)
read_liberty -corner fast $::env(LANE_FAST_LIB)
puts "views: lane slow $::env(LANE_SLOW_LIB), fast $::env(LANE_FAST_LIB)"

source flow/common/queries.tcl

# Shift mode, with the scan controls held by its case analysis
proc read_shift_view {} {
  read_sdc $::env(SHIFT_SDC)
}
