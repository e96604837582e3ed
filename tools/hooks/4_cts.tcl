# laypnr options for the clock tree stage (flow/4_cts.tcl)

# Skew bound within each tree (the setting tree_max_skew), and a leaf slew that keeps the
# clock pins under 60 ps at the typical corner. Without -max_skew laypnr spends skew on timing.
set tree_options [list -max_skew $tree_max_skew -max_slew 45]
