# Lunette-LL routing trial: does the detailed router route only the nets of
# an ECO on a routed database, and at what cost?
#
# Reads ECO_TRIAL_DB (a routed database), takes the wires off every
# ECO_TRIAL_EVERY-th routed signal net with three or more pins, up to
# ECO_TRIAL_NETS nets, as an ECO that moves their pins would, and keeps the
# global-route guides of those nets only: the other nets keep their wires
# and lose their guides. It then runs the first detailed pass at
# ECO_TRIAL_THREADS threads and counts the nets that have wires afterwards.
# The router prints its progress, minutes and memory; the log is the
# record. This is a trial for the ECO stage, not a stage of the flow.
#
# Run as: ECO_TRIAL_DB=... openroad -no_init -exit scripts/route_eco_trial.tcl

proc trial_input {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "$name is not set"
  }
  return $default
}

set db_file [trial_input ECO_TRIAL_DB ""]
set every [trial_input ECO_TRIAL_EVERY 97]
set limit [trial_input ECO_TRIAL_NETS 300]
read_db $db_file
set_thread_count [trial_input ECO_TRIAL_THREADS 4]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Take the wires off the chosen nets, and the guides off all others
set routed 0
set picked {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  incr routed
  if { [llength $picked] < $limit && [llength [$net getITerms]] >= 3 && $routed % $every == 0 } {
    odb::dbWire_destroy [$net getWire]
    lappend picked [$net getName]
  }
}
set keep [dict create]
foreach name $picked {
  dict set keep $name 1
}
foreach net [$block getNets] {
  if { ![dict exists $keep [$net getName]] } {
    $net clearGuides
  }
}
puts "ECO trial: $routed routed signal nets, wires taken off [llength $picked], guides kept on those only"
if { [llength $picked] == 0 } {
  error "no net was chosen"
}

detailed_route -droute_end_iter 0 -verbose 1

# Count the nets with wires
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 } {
    incr unrouted
  }
}
set missed 0
foreach name $picked {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    incr missed
  }
}
puts "ECO trial: after the first pass, $missed of the [llength $picked] chosen nets and $unrouted signal nets in all have no wire"
