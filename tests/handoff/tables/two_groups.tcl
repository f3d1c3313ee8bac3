# Partition groups with busy also among the clock pins
lset groups(prp_corr) 0 [linsert [lindex $groups(prp_corr) 0] end busy]
