# Lunette-LL sign-off configuration

include = "signoff/lunette_ll.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/lunette_ll/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/lunette_ll/eco/6_final.odb"
gds = "build/orfs/results/asap7/lunette_ll/eco/6_final.gds"

# One constraint file serves both modes through SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/lunette_ll.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lunette_ll.sdc"]

# SRAMs: typical timing view only, behavioural models of the project's own
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

# Scan enable and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan step swaps in scan flops with SE on scan_en, and placement stitches the chains between scan_in and scan_out"

# Workload power and the bump feed points
# Each bump of the 50 um checkerboard feeds its rail at five points on the
# M9 strap under its pad. The flow writes these lines to power_sources.toml
# in its results, and the floorplan check compares them with the layout.
[power]
mode = "func"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [["M9", 19.100, 15.550], ["M9", 19.100, 18.550], ["M9", 19.100, 21.550], ["M9", 19.100, 24.550], ["M9", 19.100, 27.550], ["M9", 19.100, 115.550], ["M9", 19.100, 118.550], ["M9", 19.100, 121.550], ["M9", 19.100, 124.550], ["M9", 19.100, 127.550], ["M9", 69.100, 65.550], ["M9", 69.100, 68.550], ["M9", 69.100, 71.550], ["M9", 69.100, 74.550], ["M9", 69.100, 77.550], ["M9", 119.100, 15.550], ["M9", 119.100, 18.550], ["M9", 119.100, 21.550], ["M9", 119.100, 24.550], ["M9", 119.100, 27.550], ["M9", 119.100, 115.550], ["M9", 119.100, 118.550], ["M9", 119.100, 121.550], ["M9", 119.100, 124.550], ["M9", 119.100, 127.550], ["M9", 169.100, 65.550], ["M9", 169.100, 68.550], ["M9", 169.100, 71.550], ["M9", 169.100, 74.550], ["M9", 169.100, 77.550], ["M9", 219.100, 15.550], ["M9", 219.100, 18.550], ["M9", 219.100, 21.550], ["M9", 219.100, 24.550], ["M9", 219.100, 27.550], ["M9", 219.100, 115.550], ["M9", 219.100, 118.550], ["M9", 219.100, 121.550], ["M9", 219.100, 124.550], ["M9", 219.100, 127.550], ["M9", 269.100, 65.550], ["M9", 269.100, 68.550], ["M9", 269.100, 71.550], ["M9", 269.100, 74.550], ["M9", 269.100, 77.550]]
sources.VSS = [["M9", 15.500, 65.550], ["M9", 15.500, 68.550], ["M9", 15.500, 71.550], ["M9", 15.500, 74.550], ["M9", 15.500, 77.550], ["M9", 65.500, 15.550], ["M9", 65.500, 18.550], ["M9", 65.500, 21.550], ["M9", 65.500, 24.550], ["M9", 65.500, 27.550], ["M9", 65.500, 115.550], ["M9", 65.500, 118.550], ["M9", 65.500, 121.550], ["M9", 65.500, 124.550], ["M9", 65.500, 127.550], ["M9", 115.500, 65.550], ["M9", 115.500, 68.550], ["M9", 115.500, 71.550], ["M9", 115.500, 74.550], ["M9", 115.500, 77.550], ["M9", 165.500, 15.550], ["M9", 165.500, 18.550], ["M9", 165.500, 21.550], ["M9", 165.500, 24.550], ["M9", 165.500, 27.550], ["M9", 165.500, 115.550], ["M9", 165.500, 118.550], ["M9", 165.500, 121.550], ["M9", 165.500, 124.550], ["M9", 165.500, 127.550], ["M9", 215.500, 65.550], ["M9", 215.500, 68.550], ["M9", 215.500, 71.550], ["M9", 215.500, 74.550], ["M9", 215.500, 77.550], ["M9", 265.500, 15.550], ["M9", 265.500, 18.550], ["M9", 265.500, 21.550], ["M9", 265.500, 24.550], ["M9", 265.500, 27.550], ["M9", 265.500, 115.550], ["M9", 265.500, 118.550], ["M9", 265.500, 121.550], ["M9", 265.500, 124.550], ["M9", 265.500, 127.550]]
