# GLOBAL ROUTING LAYERS
# The global router treats M6 as a transition layer over the partitions' M5 obstruction and
# halves its capacity there, although no via can land on M5 over a partition. That left M6,
# the only horizontal layer over the band channels, with 4 of its 9 tracks a gcell, and the
# router detoured the long nets until the routed wire was 60% longer than placed. The M6
# adjustment of -1.0 doubles the layer back. Outside the partitions M6 is then counted at
# twice its tracks; region adjustments that would correct it overflow the router's capacity
# counts, so the channels' M6 is left to detailed routing.
#
# Clock nets keep M4 and M5 for the short hops between padding buffers: held to M6 and M7, each
# hop took a via stack up and down and the padded groups came out 150 ps late. In the channels
# M2 and M3 also carry the rails' vias and every pin access, so they are derated to push long
# nets up.
proc set_top_global_routing {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.20 M5 0.20 M6 -1.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
