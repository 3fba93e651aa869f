# LAYER CAPACITY
# The macros' obstructions cover M1 to M4, so over the SRAMs the crossbar's east-west wires have M6 alone, and
# the linker spine and the mouths of the bank channels take them all. The platform keeps a quarter of every layer
# back for the detailed router. Every layer keeps a tenth, because at a quarter the spine overflowed by a track
# an edge while detailed routing left no violation there.
set_global_routing_layer_adjustment M2-M7 0.10
