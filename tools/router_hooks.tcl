# Router options beyond OpenROAD's, for the layout scripts in flow/

# Clock tree
# The tree builder spends skew on data paths unless -max_skew bounds it, and
# by default delays a whole tree to spare hold buffers on paths into a later
# one. The flow balances the two clocks itself, so that is turned off.
set cts_router_options [list -max_skew $cts_max_skew -no_tree_balance]

# Hold repair
# The router's hold repair also keeps slack in hand at ends that meet the
# margin unless told otherwise, and in the ECO stage of R56 it put 901
# buffers on 35 missed ends and about 550 ends that met. The flow pads only
# the missed ends, at every stage.
set hold_router_options [list -hold_missed_only]
