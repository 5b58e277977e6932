# Spine layer assignment

# Keep the long nets on the spine layers
# The flow script sets spine_nets and spine_layers. Buffers that repair adds later
# take the layers over from the net that they cut.
set_net_routing -layers $spine_layers [get_nets $spine_nets]
puts "spine layers: [llength $spine_nets] nets on $spine_layers"

# Keep the nets that cross the bank row on the layers over the banks
if {[info exists crossing_nets] && [llength $crossing_nets]} {
  set_net_routing -layers [string map {: -} $crossing_layers] [get_nets $crossing_nets]
  puts "spine layers: [llength $crossing_nets] crossing nets on $crossing_layers"
}
