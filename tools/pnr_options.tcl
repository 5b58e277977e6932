# Router options beyond OpenROAD's

# Build the tree without skew on purpose
# laypnr's tree builder and its setup repair spend skew on timing unless
# -max_skew bounds it. At 30 ps the repair still moved 16 registers 43 ps
# late, and sign-off holds every port register within 41 ps of the mean
# arrival. With 0 the tree is balanced and repair leaves it as built.
dict set tool_options clock_tree_synthesis {-max_skew 0}

# Price slack higher once the tree is built
# By default repair stops a few ps short of its setup margin when the next
# steps cost more area than they gain.
dict set tool_options set_opt_config {-area_per_period 10}
