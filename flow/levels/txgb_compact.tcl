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

# EDGE BANDS
# The first route of this outline ran scan_out[6] along the south die edge on
# M4 and M6 and into the notch of scan_in[6] beside it, so the layers along
# each edge are blocked in a strip of 0.3 um at the die edge, which holds the
# pins (0.084 um deep) and their spacing.
set edge_band 0.3

# SPARE CELLS
# Five columns and three rows of groups, placed with the floorplan.
set spare_grid {5 3}
