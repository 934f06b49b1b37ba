# laypnr commands that the layout scripts call by purpose

# Keeps nets to a range of routing layers, such as M6-M7
proc route_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers [get_nets $nets]
  }
}
