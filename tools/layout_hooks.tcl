# the tree builder spends skew on setup unless it is bounded. At 30 ps it built the slice's
# tree 109 ps and the composer's 33 ps deeper, and the composer's registers spread as far as at 45 ps
set tree_options {-max_skew 45}

# setup repair goes on past the worst end, where that end cannot be met
set repair_settings {-close_reachable 1}
