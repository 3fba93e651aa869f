# LAYER CAPACITY
# The macros' obstructions cover M1 to M4, so over the SRAMs the crossbar's east-west wires have M6 alone, and
# the linker spine and the mouths of the bank channels take them all. The platform keeps a quarter of every layer
# back for the detailed router. Here every layer keeps 6%: at a quarter, and still at a tenth, the spine and the
# channel mouths overflowed by a track at a few edges, which the detailed router then routed without a violation.
# At 5% and at 3%, one edge at a bank channel's mouth stayed a track over (run r13).
set_global_routing_layer_adjustment M2-M7 0.06

# Over the SRAMs M6 is the only east-west layer, and the detailed router has no pins or vias to reach there, so it
# keeps all its tracks. With 6% kept back, five edges where the crossbar's wires leave bank 5 for its pin channel
# stayed a track over (run r27).
set_global_routing_layer_adjustment M6 0.0

# The vertical layers above the SRAMs' obstructions, M5 and M7, keep all their tracks as well. At a bank
# channel's mouth the macro corner takes M3 from the gcell, and with 6% kept back on M5 and M7 one edge at the
# north-east corner of bank 9 stayed a track over (run r48).
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M7 0.0
