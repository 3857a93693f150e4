# RXLL global route layers

# Keep the clock nets on M5 and above
# The layer ranges set in the floorplan step do not reach this step, so without this the clock
# nets were routed on M2 and M3, and came out up to 60 ps later than the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
