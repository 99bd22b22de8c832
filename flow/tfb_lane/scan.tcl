# ----------------------------------------------------------------------------
# scan.tcl
# Lane flops swapped for their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_stage pdn
source $flow_dir/scan_swap.tcl
save_stage scan
