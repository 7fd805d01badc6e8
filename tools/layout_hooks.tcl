# the tree builder spends skew on setup unless it is bounded, and the bound keeps
# the registers at the partition ports within reach of the mean arrival
set tree_options {-max_skew 30}
