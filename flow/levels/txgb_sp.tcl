# OUTLINE
# 60 % of the level's first synthesis, 7,340.0 um2 of cells and macros by
# their Liberty areas, over the core. The die is 2:1 with its height on the
# row pair grid.
set die_width 163.08
set die_height 81.54

# CHANNELS
# Release 2.0's channels, with tapped row pieces of 10 um.
set tapped_row_width 10.0
set bank_channel [expr {2.0 * $macro_halo + $tapped_row_width + $row_end_margin}]
set fifo_channel $bank_channel

# BANK COLUMNS
# The SRAM columns are twice as wide as the register files', and with both
# facing east the middle region lost the channel between them and the west
# column's write data crossed that column. The west column faces the input
# register instead, back to back with the east one, which took 1.3% off the
# first placement's wire length (r25).
set bank_pins_outward 1

# EDGE BANDS
# Release 2.0's blocked strip of 0.3 um at the die edge.
set edge_band 0.3

# SPARE CELLS
# Release 2.0's grid of five columns and three rows, placed with the floorplan.
set spare_grid {5 3}

# GATED GROUPS
# Release 2.1's hold cells sat mostly on scan paths between flops behind
# different gates, and its macro gates hung on trunk nets after the tree.
set scan_order_by_gate 1
set macro_gates_in_tree 1

# REPAIR
# With no margin, repair gives any slack above zero away for power and area.
# In release 2.1 the tree stage swapped the fec_frames counter's carry chain
# from LVT to RVT and left 25 ps, which routing could not give back, since
# the chain has almost no wire. The repair keeps 40 ps in hand instead.
set setup_margin 40

# PORT BUFFERS
# In the first layout, repair took out the buffer that placement had put on
# ring_rst_n, so the port met an inverter and the synchronizer's flops (r25).
# Every switching input gets a kept buffer of its own.
set port_buffer_always 1
