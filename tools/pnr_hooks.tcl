# the tree builder spends skew on data paths unless -max_skew bounds it, and the port registers
# must stay near the mean arrival for sign-off's clock check
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]
