# CLOCK TREE
# laypnr's tree builder takes a skew limit (-max_skew), and a macro gate as a sink with
# the time behind it (set_cts_config -leaf_gates). OpenROAD's builder takes neither.
if {[llength $leaf_gates]} {
  set_cts_config -leaf_gates [get_cells $leaf_gates]
}
clock_tree_synthesis -max_skew $clock_max_skew
