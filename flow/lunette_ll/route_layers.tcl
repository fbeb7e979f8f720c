# Lunette-LL global routing resources
#
# The first detailed route (run 08) ended its first pass with 72,578
# violations, 43,000 of them on M2 and 17,000 on M3, most of them end-of-line
# keep-outs and shorts beside cell pins, while global routing had left M5
# to M7 at 10 to 27% of their resource. Global routing therefore reserves
# more of M2 and M3 for pin access and sends long wires up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
