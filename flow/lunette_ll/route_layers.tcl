# Lunette-LL global routing resources
#
# The first detailed route (run 08) ended its first pass with 72,578
# violations, 43,000 of them on M2 and 17,000 on M3, most of them end-of-line
# keep-outs and shorts beside cell pins, while global routing had left M5
# to M7 at 10 to 27% of their resource. Global routing therefore reserves
# more of M2 and M3 for pin access and sends long wires up.
#
# Run 13's grid takes more of M6 and M7 (M7 landings under every M9 strap,
# M6 and M7 straps over each SRAM), and its global route left 1,165 gcells
# over capacity after 30 extra iterations, all in the north-east corner
# above the retry row, where the transmit assembly, the credit check and
# the retry write data meet the protocol pins. M4 and M5 to M7 keep less
# in reserve, so that the long wires there find room; M2 and M3 keep their
# reserve for pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05
