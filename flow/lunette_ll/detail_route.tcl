# Lunette-LL detailed route with checkpoints

# The eight passes take about six hours here, longer than a session may
# last, and the router cannot resume a stopped run. This stage therefore
# routes up to pass LUNETTE_ROUTE_UNTIL, writes the wires as a checkpoint
# and stops; run again, it goes on from the latest checkpoint of the same
# global route. Without LUNETTE_ROUTE_UNTIL it routes to the last pass and
# writes 5_2_route.odb as the flow's own detail_route.tcl does.

source $::env(SCRIPTS_DIR)/load.tcl
utl::set_metrics_stage "detailedroute__{}"

# Find the pass count and the report arguments
# DETAILED_ROUTE_ARGS comes from flow/route.mk and ends the route after
# iteration ROUTE_PASSES - 1 (iterations count from 0).
set route_args $::env(DETAILED_ROUTE_ARGS)
set end_at [lsearch -exact $route_args -droute_end_iter]
if { $end_at < 0 } {
  error "detail_route: DETAILED_ROUTE_ARGS has no -droute_end_iter"
}
set last_pass [lindex $route_args [expr { $end_at + 1 }]]
set route_args [lreplace $route_args $end_at [expr { $end_at + 1 }]]
set stop_pass $last_pass
if { [env_var_exists_and_non_empty LUNETTE_ROUTE_UNTIL] } {
  set stop_pass [expr { min($::env(LUNETTE_ROUTE_UNTIL), $last_pass) }]
}
set report_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log]

# The router's own schedule, one line an iteration (size, offset, maze
# iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode,
# follow guides), read from OpenROAD 26Q2. A resumed route steps through it
# by hand from the pass after its checkpoint.
set schedule {
  {7 0 3 8 0 8 0.95 1 1}
  {7 -2 3 8 8 8 0.95 1 1}
  {7 -5 3 8 8 8 0.95 1 1}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -1 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}
  {7 0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
}
if { $last_pass >= [llength $schedule] } {
  error "detail_route: pass $last_pass lies past the known schedule"
}

# Find the latest checkpoint of this global route
# A checkpoint names the digest of the 5_1_grt.odb that it was routed from.
set checkpoints $::env(RESULTS_DIR)/route_passes
set grt_digest [lindex [exec sha256sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
set resume_pass -1
foreach digest_file [glob -nocomplain $checkpoints/pass_*.grt] {
  set pass [regsub {.*pass_([0-9]+)\.grt$} $digest_file {\1}]
  set stream [open $digest_file]
  set digest [string trim [read $stream]]
  close $stream
  if { $digest eq $grt_digest && $pass > $resume_pass && $pass < $stop_pass
       && [file exists $checkpoints/pass_$pass.odb] } {
    set resume_pass $pass
  }
}

# Route
if { $resume_pass < 0 } {
  load_design 5_1_grt.odb 5_1_grt.sdc
  if { ![grt::have_routes] } {
    error "detail_route: 5_1_grt.odb has no global route"
  }
  set_propagated_clock [all_clocks]
  puts "detail_route: passes 0 to $stop_pass of 0 to $last_pass from the global route"
  log_cmd detailed_route {*}$report_args {*}$route_args -droute_end_iter $stop_pass

  # Finish a route that ended with no violation before its stop
  if { [drt::detailed_route_num_drvs] == 0 } {
    set stop_pass $last_pass
  }
} else {
  load_design route_passes/pass_$resume_pass.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  puts "detail_route: passes [expr { $resume_pass + 1 }] to $stop_pass of 0 to $last_pass from the checkpoint after pass $resume_pass"
  log_cmd detailed_route -single_step_dr {*}$report_args {*}$route_args

  # Take in the checkpoint's wires and find their violations
  # The first step must be incremental (rip-up mode 3): a scheduled pass on
  # a new router crashes it, and a rip-up pass finds no violation to mend.
  log_cmd drt::step_dr 7 0 8 8 32 16 0.95 3 0
  for { set pass [expr { $resume_pass + 1 }] } { $pass <= $stop_pass } { incr pass } {
    log_cmd drt::step_dr {*}[lindex $schedule $pass]
    puts "detail_route: pass $pass done, router count [drt::detailed_route_num_drvs]"
  }
  drt::step_end
}

# Write a checkpoint and stop before the last pass
if { $stop_pass < $last_pass } {
  file mkdir $checkpoints
  write_db $checkpoints/pass_$stop_pass.odb
  set stream [open $checkpoints/pass_$stop_pass.grt w]
  puts $stream $grt_digest
  close $stream
  puts "detail_route: checkpoint after pass $stop_pass in $checkpoints/pass_$stop_pass.odb"
  error "detail_route: stopped after pass $stop_pass of $last_pass at LUNETTE_ROUTE_UNTIL; run the route again to go on"
}

# Finish as the flow's stage does
# A resumed router counts violations that it has already mended, so the
# count comes from a check of the final wires.
if { $resume_pass >= 0 } {
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc_check.rpt
  set violations 0
  set stream [open $::env(REPORTS_DIR)/5_route_drc_check.rpt]
  foreach line [split [read $stream] "\n"] {
    if { [string match "*violation type*" $line] } {
      incr violations
    }
  }
  close $stream
  puts "detail_route: $violations violations in the final wires by drt::check_drc"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "detail_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
