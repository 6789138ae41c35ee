# GLOBAL ROUTING LAYERS
# The global router blocks its top layer wherever a macro obstructs the layer below. With M7 on top, M7
# would take on the slices' M6 obstructions, two thirds of every slice, and no net could run north or south
# over a slice, so all of them crowded into the 5 um channels. M8 is therefore given to the global router
# with no capacity, which leaves M7 open over the slices. route_layers.tcl sets M7 back as the top signal
# layer before detailed routing, which takes its layers from the database.
# At 0.25 on M2 to M7 the residue after 30 rounds was 551 overflows, on the edges of the channels and in the
# south band; at 0.10 a global route alone on run T02's database after the tree left one. The average use is under a fifth of
# every layer, so detailed routing has the room that the adjustment no longer keeps.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -clock M4-M7 -signal M2-M8
