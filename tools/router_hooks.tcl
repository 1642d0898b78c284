# Router options beyond OpenROAD's, for the layout scripts in flow/

# Clock tree
# The tree builder spends skew on data paths unless -max_skew bounds it, and
# by default delays a whole tree to spare hold buffers on paths into a later
# one. The flow balances the two clocks itself, so that is turned off.
set cts_router_options [list -max_skew $cts_max_skew -no_tree_balance]
