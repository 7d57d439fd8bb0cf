# ------------------------------------------------------------------------------
# tree_repair.tcl    Router's own evening of the built clock tree
# ------------------------------------------------------------------------------

# Hanging the tree ends by arrival still left the latest registers 81 ps
# after the earliest at SS on one placement. The tree is evened by skew
# alone, since a round judged by slack may keep skew on purpose.
repair_clock_tree -no_timing -max_skew $::clock_repair_skew
