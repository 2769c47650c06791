# Keeps the routes of the nets named to a range of layers, such as M2-M3, in
# both routers.
proc layout_keep_net_layers {names layers} {
    if {[llength $names]} { set_net_routing -layers $layers [get_nets $names] }
}
