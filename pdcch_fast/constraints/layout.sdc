source [file join [file dirname [info script]] func.sdc]

# LAYOUT AIM
# The layout stages up to the ECO time dci_ready against its aim of 310 ps instead of its
# 364.2 ps budget, so that their repairs keep its hold buffers and fanout inside the aim and the
# Liberty arc keeps room for the spread that chip timing adds. The final stage, the views, the
# hand-off and sign-off read func.sdc alone.
set dci_ready_aim 310
set_input_delay {*}$clk_edge -max [expr {904.224 - 30 - $dci_ready_aim}] [get_ports dci_ready]
