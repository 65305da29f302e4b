# LAYPNR OPTIONS
# Without a bound the tree builder spends skew on the data paths.
set tool_options(clock_tree_synthesis) [list -max_skew $clock_skew_bound]

# Hold repair pads only the ends that miss the margin. By default it also
# pads ends that meet it narrowly, and at global route that put over 400
# delay cells on lane inputs that already held.
set tool_options(repair_timing) {-hold_missed_only}
