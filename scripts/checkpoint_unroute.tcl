# Trial: take the wires of given nets out of a detailed-route checkpoint
#
# A route resumed from a checkpoint (flow/lunette_ll/detail_route.tcl)
# stopped in its incremental step with DRT-1231, a pin without an access
# point, on nets that the checkpoint had routed (run 27). This takes the
# wires of the nets on the pins named in CHECKPOINT_PINS out of the
# checkpoint CHECKPOINT_DB and writes it back, so that the resumed router
# routes them again from their guides. Not part of the build.
#
# usage: CHECKPOINT_DB=... CHECKPOINT_PINS="inst/pin ..." openroad -exit scripts/checkpoint_unroute.tcl

read_db $::env(CHECKPOINT_DB)
set block [ord::get_db_block]
foreach name [split [string trim $::env(CHECKPOINT_PINS)] " "] {
  # Instance names keep the netlist's escapes (u_a.b\[3\]$_DFF_P_)
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" || $inst eq "" } {
    error "checkpoint_unroute: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" || $iterm eq "" } {
    error "checkpoint_unroute: no pin $name"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if { $wire eq "NULL" || $wire eq "" } {
    puts "checkpoint_unroute: [$net getName] has no wire"
    continue
  }
  odb::dbWire_destroy $wire
  puts "checkpoint_unroute: wires of [$net getName] taken out ([llength [$net getGuides]] guides kept)"
}
write_db $::env(CHECKPOINT_DB)
