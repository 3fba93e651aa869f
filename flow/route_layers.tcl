# LAYER CAPACITY
# The macros' obstructions cover M1 to M4, so over the SRAMs the crossbar's east-west wires have M6 alone, and
# the linker spine and the mouths of the bank channels take them all. The platform keeps a quarter of every layer
# back for the detailed router. Here every layer keeps 6%: at a quarter, and still at a tenth, the spine and the
# channel mouths overflowed by a track at a few edges, which the detailed router then routed without a violation.
# At 5% and at 3%, one edge at a bank channel's mouth stayed a track over (run r13).
set_global_routing_layer_adjustment M2-M7 0.06
