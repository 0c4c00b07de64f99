# Setup repair before routing changes only the cells of failing paths. By
# default the layout tool sizes every cell together once any end fails
# (RSZ-9969): after the tree of release 1.0 a 0.24 ns miss on DFI outputs
# removed 2,820 buffers and added 2,963 across the whole block.
set ::setup_repair_args {-few_cells}
