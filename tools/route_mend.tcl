# ROUTING MARKERS: the router's own mending step
# Sourced by the layout's scripts where a routed layout is mended (flow/window_apply.tcl). laypnr's
# finish_route mends the markers that its detailed router left, and returns how many remain. Another
# router gives mend_routing its own way, or leaves ROUTE_MEND_HOOK empty.
proc mend_routing {} {
  finish_route
}
