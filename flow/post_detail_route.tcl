# After the flow's detailed routing and its own antenna repair, which keeps no
# margin: every pin over the antenna margin gets a diode, and its net is
# routed again with the step's own arguments (flow/pin_diodes.tcl)
source $::env(FLOW_DIR)/pin_diodes.tcl
repair_antenna_margin drt_$::env(FLOW_VARIANT) { detailed_route {*}$::all_args }
