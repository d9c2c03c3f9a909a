# Top level clock trees of the 35b derivative

# Keep leaves within the kit's fanout limit of 8, and bound the skew that the builder may spend on timing
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_skew 0.2 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
