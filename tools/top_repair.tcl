# Top placement and repair settings

# Buy period with area in the bands
# The bands are under a tenth full, so cell area costs little there, and the
# default price left the spine on small repeaters.
set_opt_config -area_per_period 20 -close_reachable 1 -disable_buffer_pruning 1
