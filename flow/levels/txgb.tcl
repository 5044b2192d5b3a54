# OUTLINE
# Frozen with the RTL at 52 % utilization of the first synthesis.
set die_width 169.56
set die_height 84.78

# CHANNELS
# Beside every macro column, a tapped row piece between two halos.
set bank_channel [expr {2.0 * $macro_halo + $tapped_row_width + $row_end_margin}]
set fifo_channel $bank_channel

# EDGE BANDS
# No strip at the die edge is blocked.
set edge_band 0

# SPARE CELLS
# Added after routing by the spare-cell stage of release 1.3.
set spare_grid {}
