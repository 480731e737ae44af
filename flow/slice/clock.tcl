# TREE BUILD
# One tree from the clk pin in the middle of the spine edge. Wire above the last buffer level is held to
# M5-M6 by the global router's clock layer range, and is estimated here with those layers' resistance.
# Leaf clusters of up to 30 flops within 40 um gave the shortest insertion at SS that still keeps every
# clock pin under the 80 ps slew limit. Smaller clusters add a level, and larger ones slow the leaves.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -dont_use_dummy_load
