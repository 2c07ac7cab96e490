# Global route capacity by layer
# M2 to M4 keep a quarter of their tracks for pin access. M5 to M7 hold no pins. Only M6 runs
# east and west over the SRAMs, between their grid straps, and with a reserve of 15% there it
# still ended a track short at the pin edge of engine 2's SRAM, with the tracks free.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
