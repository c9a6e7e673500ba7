# ----------------------------------------------------------------------------
# pcs_top_shift.sdc : pcs_top scan shift mode at 100 MHz
# ----------------------------------------------------------------------------

set core_period 10000
set scan_state  1

source [file join [file dirname [info script]] pcs_top_common.sdc]
