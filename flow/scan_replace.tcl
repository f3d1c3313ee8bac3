# Scan flops, ahead of the power grid

# scan_replace crashes on this kit once the power grid exists, so flops are swapped here
scan_replace

# scan_replace puts new instances in place of the flops, and the exceptions
# written on the old flops' pins are left with empty lists, which the flow
# writes out as a blanket set_max_delay. The constraints are therefore read
# afresh from the source SDC.
sta::clear_sta
read_sdc $::env(PRP_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
