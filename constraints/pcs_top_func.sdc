# ----------------------------------------------------------------------------
# pcs_top_func.sdc : pcs_top functional mode, core clock at 1.0 GHz
# ----------------------------------------------------------------------------

set core_period 1000
set scan_state  0

source [file join [file dirname [info script]] pcs_top_common.sdc]
