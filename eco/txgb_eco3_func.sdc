source [file join [file dirname [info script]] .. constraints txgb_func.sdc]

# LANE 2 PINS IN RESET
# From ECO 3 the synchronized lane 2 reset also gates lane 2's pins. Its release rises on the
# second lane2_clk edge after the reset pin, and the output registers took zero on that edge and
# the one before, so the pins do not change. Its assertion comes through the synchronizer's
# asynchronous clear, a path from the reset pin that keeps that pin's bound. The bench checks
# in every run that lane 2's pins are zero from each release until the lane's first word.
set_false_path -from [get_cells u_lane2_reset_sync.second_q*] -to [get_ports lane2_data*]
