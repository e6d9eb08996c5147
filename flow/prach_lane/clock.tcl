# CLOCK TREE
# One tree from core_clk through the instantiated clock gates, whose test enable is scan_en.
# Clusters of at most eight sinks keep the kit's fanout limit of 8, which binds clock nets too.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 160 {*}$tool_cts_options
