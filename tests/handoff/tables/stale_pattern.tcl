# Partition groups with pass_abort under a name that the database lacks
set descriptor [lindex $groups(prp_corr) 3]
lset groups(prp_corr) 3 [lreplace $descriptor [lsearch -exact $descriptor pass_abort] [lsearch -exact $descriptor pass_abort] pass_cancel]
