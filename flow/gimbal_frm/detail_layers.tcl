# Detailed routing keeps signals on M2 to M7, and M8 to the supply mesh.
set_routing_layers -clock M4-M7 -signal M2-M7
