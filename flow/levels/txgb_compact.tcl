# OUTLINE
# 60 % of the patched synthesis, 6,948.4 um2 of cells and macros, over the
# core. The die is 2:1 with its height on the row pair grid, which puts both
# sides on the M2 and M3 tracks and the width on the site grid.
set die_width 158.76
set die_height 79.38

# CHANNELS
# Beside every macro column, a tapped row piece between two halos. With the
# 14 um pieces of txgb, the east bank column and lane 2's FIFO would leave
# 14.5 um, too narrow for any row, so the pieces here are 10 um, which still
# take one tap each.
set tapped_row_width 10.0
set bank_channel [expr {2.0 * $macro_halo + $tapped_row_width + $row_end_margin}]
set fifo_channel $bank_channel

# SPARE CELLS
# Five columns and three rows of groups, placed with the floorplan.
set spare_grid {5 3}
