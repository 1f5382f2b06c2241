# Router hooks: commands of the router's own, behind procs that the
# layout's scripts call.

# Keeps the given nets to a range of routing layers. The range is stored in
# the database, where the router's estimates, repairs and routers read it,
# and buffers that a repair puts on such a net take it over.
proc assign_net_layers { nets layers } {
  if { [llength $nets] == 0 } {
    return
  }
  set_net_routing -layers $layers [get_nets $nets]
}

# Raises the session's effort for the setup repair that follows: more
# rounds of repair, and cells placed again around new buffers.
proc raise_repair_effort {} {
  set_effort high
}
