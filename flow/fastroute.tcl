# Global route layers and capacity

# keep the kit's margin for pin access and vias on every layer
set_global_routing_layer_adjustment M2-M7 0.25

# M6 is the only layer that crosses the macro rows from east to west, and
# there it carries long straight runs with no pin to reach. Keep more of its
# tracks, because about 1,800 wires cross each cut of the bank rows, against
# 1,830 tracks left at the kit's margin.
set_global_routing_layer_adjustment M6 0.10

set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
