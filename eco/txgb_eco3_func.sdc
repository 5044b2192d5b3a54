source [file join [file dirname [info script]] .. constraints txgb_func.sdc]

# LANE 2 REGISTERS IN RESET
# From ECO 3 lane 2's output registers have an asynchronous reset, so a path runs from its
# synchronizer through their clear to the pins. The synchronizer's release rises on the second
# lane2_clk edge after the reset pin and meets the clear's removal, where no pin changes, and its
# assertion comes through the synchronizer's own asynchronous clear, a path from the reset pin
# that keeps that pin's bound. Recovery and removal at the registers stay timed. The bench checks
# in every run that lane 2's pins are zero from each release until the lane's first word.
set_false_path -from [get_cells u_lane2_reset_sync.second_q*] -to [get_ports lane2_data*]
