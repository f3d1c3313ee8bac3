# Clock cells free for placement repair
# Each unit's clock enable also feeds the core wake gate, and repair must be
# able to buffer in front of the kept gate's enable pin (ODB-1211, RSZ-3006).
source $::env(FLOW_DIR)/clock_cells.tcl
keep_clock_cells 0
