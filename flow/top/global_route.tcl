# Global route capacity on the horizontal layers that carry the spine
# The platform keeps a quarter of every layer in reserve. On M4 and M6, which take the spine's
# wires along the banks' pin edges and round the keep-out, a reserve of 15% is kept instead:
# with a quarter, the few gcell edges left over capacity there all had free tracks.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
