# Lunette-LL synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate clocks of enabled registers
# Yosys can only tie the test enable, so new gates are moved onto scan_en.
proc clock_gate_cells {} {
  set names [tee -q -s result.string select -list t:ICG*]
  return [lmap name [split [string trim $names] "\n"] { lindex [split $name /] end }]
}
set rtl_gates [clock_gate_cells]
clockgate -pos $::env(LUNETTE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(LUNETTE_CLOCK_GATE_MIN_FLOPS)
set inferred_gates {}
foreach gate [clock_gate_cells] {
  if { $gate ne "" && $gate ni $rtl_gates } { lappend inferred_gates $gate }
}
yosys cd $::env(DESIGN_NAME)
foreach gate $inferred_gates {
  connect -port $gate SE scan_en
}
yosys cd ..
puts "Clock gates: [llength $rtl_gates] from the RTL, [llength $inferred_gates] inferred"

# Map in the primary Vt and without scan flops
# Repair swaps to the faster flavours later, where slack asks for them, and
# the floorplan step swaps in the scan flops.
set primary_args [concat $lib_dont_use_args -dont_use SDF*]
foreach vt [env_var_or_empty OTHER_VT] {
  lappend primary_args -dont_use *_ASAP7_75t_[string map {VT ""} $vt]
}
set abc_args [list -script $abc_script {*}$lib_args {*}$primary_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]

# Map flops and latches
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$primary_args
opt

# Map logic
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
