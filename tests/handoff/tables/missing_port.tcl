# Partition groups without busy
set last [lindex $groups(prp_corr) end]
lset groups(prp_corr) end [lsearch -all -inline -not -exact $last busy]
