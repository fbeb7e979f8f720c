# Lunette-LL routed ECO, second process: route the nets that the repair changed
#
# eco.tcl repairs the routed design, takes the wires off the nets of the
# cells that it added or changed, updates their global routes and writes
# 5_3_eco_repaired.odb. This process reads that database without the
# timing libraries, so that the router has the machine's memory to itself,
# routes the open nets, and writes the ECO's 5_route.odb. Sign-off times
# the result.

source $::env(SCRIPTS_DIR)/util.tcl
set eco_results $::env(LUNETTE_ECO_RESULTS)
read_db $eco_results/5_3_eco_repaired.odb
source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Nets without wires are the ones to route
set open 0
foreach net [[lunette_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr open
  }
}
puts "ECO route: $open nets without wires"

# The last iteration follows the routing stage's (ECO_ROUTE_PASSES in
# flow/route.mk); the router counts its iterations from 0.
if { ![info exists ::env(LUNETTE_ECO_ROUTE_END_ITER)] } {
  error "LUNETTE_ECO_ROUTE_END_ITER is not set (flow/route.mk)"
}
detailed_route -output_drc $eco_results/eco_drc.rpt -droute_end_iter $::env(LUNETTE_ECO_ROUTE_END_ITER) \
  -drc_report_iter_step 1 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $eco_results/eco_antennas.log

write_db $eco_results/5_route.odb
puts "ECO route: wrote $eco_results/5_route.odb"
