# Global routing capacity

# Keep 90% of the tracks on M4 to M7 for global routing, against the platform's 75% on every
# layer. The upper layers carry long straight wires with few vias, while M2 and M3 keep the
# platform's margin for reaching cell pins. With 75% everywhere, a one-pass route of the
# placed design overflowed by 120,526, 82,298 of it on M3, and with 90% above M3 by 19,100
# (run r10).
set_global_routing_layer_adjustment M4-M7 0.10
