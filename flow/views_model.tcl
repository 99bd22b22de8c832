# ----------------------------------------------------------------------------
# views_model.tcl
# Port slack of the timing model in a wrapper
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_groups.tcl]

# The cell Liberty is read only for the SDC's driving cells. The model's
# late view serves the late side of every check, its early view the other.
read_liberty $::env(VIEW_CELL_LIB)
read_liberty -max $::env(VIEW_LATE)
read_liberty -min $::env(VIEW_EARLY)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

# The hand-off SDC as it stands, with no helper loaded
read_sdc $::env(VIEW_SDC)

set_signoff_analysis
if {[info exists ::env(VIEW_GROUP_SLACK)]} {
  write_group_slack $::env(VIEW_GROUP_SLACK)
}
if {[info exists ::env(VIEW_PORT_SLACK)]} {
  write_port_slack $::env(VIEW_PORT_SLACK)
}
