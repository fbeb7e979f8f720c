# Lunette-LL scan flop swap

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Swap every DFFHQN for the SDFH of the same drive
# The masters differ in pin count, so each flop is made anew under its own
# name. CLK, D and QN keep their nets. SE and SI wait for the stitch after
# global placement, because a scan_en net with one load per flop makes the
# timing-driven placer's repeated buffering take hours.
set block [lunette_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} $name -> drive flavour] } {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    if { $scan_master eq "NULL" } {
      error "no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif { [[$inst getMaster] isSequential] && ![string match SDFH* $name] && ![string match ICG* $name] } {
    lappend kept "[$inst getName] ($name)"
  }
}
puts "Scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach entry $kept {
  puts "  not scanned: $entry"
}
