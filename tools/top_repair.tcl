# Top placement and repair settings

# Buy period with area in the bands
# The bands are under a tenth full, so cell area costs little there, and the
# default price left the spine on small repeaters.
set_opt_config -area_per_period 20 -close_reachable 1 -disable_buffer_pruning 1

# Copy late registers with far loads
# The top logic's reset register and the BIST and register-ring registers each
# drive loads across the 1.5 mm strip, and on the routes their nets missed the
# cycle by up to 600 ps. The copies share the loads out by place.
set_opt_config -copy_registers any
