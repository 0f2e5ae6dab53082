# Global routing resources. The strip carries most of its traffic east to west, from the bank
# pairs at both ends into the hub and along the lane slices, so the horizontal layers M2, M4 and
# M6 fill first while the vertical ones stay under a third used. Detailed routing of the first
# pass cleared every violation with the platform's 25% reserve taken off all layers, so the
# horizontal layers keep 10%.
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.10
}
