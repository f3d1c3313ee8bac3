# Setup round of the top on its routed database
# The routed ECO repairs on the extraction with global-route estimates for
# what it changes. On the development build of the fitted wire values its
# rounds came within 0.007, 0.054 and 0.064 ns of the extraction after
# routing, and routing the decode paths again moved them by up to 0.7 ns, so
# the finished top's setup is set here: the round repairs towards 0.25 ns in
# each mode, which leaves room for the round's own error and for the 0.04 ns
# that sign-off has read below the flow's extraction (clean build at
# 0155cef). Its hold margin of 0.03 ns adds no hold cells where the round
# before left hold met. The outputs get 0.1 ns more hold in shift mode, for
# the flat mean of clk_scan (flow/eco_routed.tcl).
ECO_SETUP = ECO_OUTPUT_HOLD_MARGIN=0.1 ECO_HOLD_MARGIN=0.03 ECO_SETUP_MARGIN=0.25 ECO_CAP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_ROUNDS=1 \
  ECO_SETUP_GUARD=0.6 ECO_SETUP_GUARD_FILE=5_8_eco_setup_nets.txt RUN_SCRIPT=$(PRP_ROOT)/flow/eco_routed.tcl
