# Lunette-LL timing constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset,
# holds scan_mode at 0 and times the functional clocks with scan_en free, so
# that shift paths get hold repair too.
set lunette_mode flow
if { [info exists ::env(SIGNOFF_MODE)] } {
  set lunette_mode $::env(SIGNOFF_MODE)
}
if { $lunette_mode ni {flow func shift} } {
  error "unknown mode $lunette_mode"
}

# Fail on any name that matches nothing
proc lunette_ports { patterns } {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      error "no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}

# Clocks
if { $lunette_mode eq "shift" } {
  set link_period 10000.0
  set fab_period 10000.0
} else {
  set link_period 941.0
  set fab_period 2000.0
}
create_clock -name link_clk -period $link_period [lunette_ports link_clk]
create_clock -name fab_clk -period $fab_period [lunette_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Hold the test controls in sign-off modes
if { $lunette_mode eq "func" } {
  # Functional mode: scan shift is off and the reset synchronizers are in use.
  set_case_analysis 0 [lunette_ports {scan_en scan_mode}]
} elseif { $lunette_mode eq "shift" } {
  # Shift mode: every scan flop takes SI, every clock gate is open, and the
  # reset synchronizers are bypassed.
  set_case_analysis 1 [lunette_ports {scan_en scan_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The tester loads every output alike in shift mode.
if { $lunette_mode eq "shift" } {
  set_load 10 [all_outputs]
} else {
  set_load 4 [lunette_ports {phy_tx_*}]
  set_load 6 [lunette_ports {pl_rx_valid* pl_rx_flit* pl_tx_ready pl_tx_credit*}]
  set_load 10 [lunette_ports {ahb_hrdata* ahb_hreadyout ahb_hresp fab_irq scan_out*}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets, from the mean clock arrival at the registers
set link_edge [at_mean_arrival link_clk]
set fab_edge [at_mean_arrival fab_clk]
if { $lunette_mode eq "shift" } {
  set phy_budget [expr { 0.3 * $link_period }]
  set pl_budget [expr { 0.3 * $link_period }]
  set ahb_budget [expr { 0.3 * $fab_period }]
  set link_other [expr { 0.3 * $link_period }]
  set fab_other [expr { 0.3 * $fab_period }]
} else {
  set phy_budget 380
  set pl_budget 470
  set ahb_budget 900
  set link_other [expr { 0.4 * $link_period }]
  set fab_other [expr { 0.4 * $fab_period }]
}

# PHY interface
set phy_inputs [lunette_ports {phy_rx_data* phy_rx_valid}]
set phy_outputs [lunette_ports {phy_tx_data* phy_tx_valid}]
set_input_delay {*}$link_edge -max $phy_budget $phy_inputs
set_input_delay {*}$link_edge -min 0 $phy_inputs
set_output_delay {*}$link_edge -max $phy_budget $phy_outputs
set_output_delay {*}$link_edge -min 0 $phy_outputs

# Protocol layer interface
set pl_inputs [lunette_ports {pl_rx_ready* pl_tx_valid* pl_tx_flit*}]
set pl_outputs [lunette_ports {pl_rx_valid* pl_rx_flit* pl_tx_ready pl_tx_credit*}]
set_input_delay {*}$link_edge -max $pl_budget $pl_inputs
set_input_delay {*}$link_edge -min 0 $pl_inputs
set_output_delay {*}$link_edge -max $pl_budget $pl_outputs
set_output_delay {*}$link_edge -min 0 $pl_outputs

# AHB-Lite and fabric sideband
set ahb_inputs [lunette_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set ahb_outputs [lunette_ports {ahb_hrdata* ahb_hreadyout ahb_hresp fab_irq}]
set_input_delay {*}$fab_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# Link reset
set_input_delay {*}$link_edge -max $link_other [lunette_ports link_rst_n]
set_input_delay {*}$link_edge -min 0 [lunette_ports link_rst_n]

# Scan ports
# The test controls reach both domains. Each chain lies in one domain, and
# the flow puts the fab_clk chain on the last scan port.
set test_inputs [lunette_ports {scan_en scan_mode}]
set_input_delay {*}$link_edge -max $link_other $test_inputs
set_input_delay {*}$link_edge -min 0 $test_inputs
set_input_delay {*}$fab_edge -max $fab_other $test_inputs -add_delay
set_input_delay {*}$fab_edge -min 0 $test_inputs -add_delay
set fab_scan_in [lunette_ports {scan_in[31]}]
set fab_scan_out [lunette_ports {scan_out[31]}]
set link_scan_in [lsearch -all -inline -not -exact [lunette_ports {scan_in*}] $fab_scan_in]
set link_scan_out [lsearch -all -inline -not -exact [lunette_ports {scan_out*}] $fab_scan_out]
set_input_delay {*}$link_edge -max $link_other $link_scan_in
set_input_delay {*}$link_edge -min 0 $link_scan_in
set_input_delay {*}$fab_edge -max $fab_other $fab_scan_in
set_input_delay {*}$fab_edge -min 0 $fab_scan_in
set_output_delay {*}$link_edge -max $link_other $link_scan_out
set_output_delay {*}$link_edge -min 0 $link_scan_out
set_output_delay {*}$fab_edge -max $fab_other $fab_scan_out
set_output_delay {*}$fab_edge -min 0 $fab_scan_out

# Crossings between link_clk and fab_clk
# Configuration goes from fab_clk to link_clk and status comes back, each as
# a bundle held stable under a four-phase request and acknowledge whose
# request and acknowledge pass 2-flop synchronizers in lunette_sync. One link
# cycle bounds the skew within a bundle, well inside the two destination
# cycles that the synchronized request needs. Hold does not apply between
# asynchronous clocks.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks link_clk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fab_clk]

# Asynchronous resets
# link_rst_n and fab_rst_n are asynchronous inputs, each taken by the 2-flop
# reset synchronizer of its own domain. One cycle of that domain bounds the
# flight to the synchronizer, and hold does not apply.
set_max_delay $link_period -ignore_clock_latency -from [lunette_ports link_rst_n]
set_false_path -hold -from [lunette_ports link_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [lunette_ports fab_rst_n]
set_false_path -hold -from [lunette_ports fab_rst_n]

# Test controls in the flow
if { $lunette_mode eq "flow" } {
  # The flow times functional mode with the reset synchronizers in use, as
  # sign-off does. Only scan_en stays free, so that shift paths get hold repair.
  set_case_analysis 0 [lunette_ports scan_mode]
  # scan_en is constant in functional mode, and shift mode runs at 10 ns,
  # where its tree has nine tenths of the period to spare, so its setup is
  # not timed here. Sign-off times both modes with it held.
  set_false_path -setup -from [lunette_ports scan_en]
}
