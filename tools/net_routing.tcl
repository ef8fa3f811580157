# ==============================================================================
# net_routing.tcl          Routing layers of named nets
# ==============================================================================

# The router's own per-net layer range, which global and detailed routing and
# the repairs keep, and which buffers added later on the net take over.
proc keep_nets_on_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets $nets]
}
