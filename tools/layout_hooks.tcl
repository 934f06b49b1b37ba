# laypnr commands that the layout scripts call by purpose

# Keeps nets to a range of routing layers, such as M6-M7
proc route_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers [get_nets $nets]
  }
}

# Setup repair that changes cells of failing paths alone (-few_cells), with
# the moves given, such as vt_swap
proc repair_setup_of_failing_paths {args} {
  repair_timing -setup -few_cells {*}$args
}
