# Layer range of single nets, which the router keeps to where it can. A net that
# already has wire outside the range is routed anew.
proc net_layer_range {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}
