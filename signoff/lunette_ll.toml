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
# Each bump of the 50 um checkerboard feeds its rail along every M9 strap of
# its rail wholly under its 16 um pad, at eight points 2 um apart. The flow
# writes these lines to power_sources.toml in its results, and the
# floorplan check compares them with the layout.
[power]
mode = "func"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [["M9", 24.472, 15.360], ["M9", 24.472, 17.360], ["M9", 24.472, 19.360], ["M9", 24.472, 21.360], ["M9", 24.472, 23.360], ["M9", 24.472, 25.360], ["M9", 24.472, 27.360], ["M9", 24.472, 29.360], ["M9", 18.472, 15.360], ["M9", 18.472, 17.360], ["M9", 18.472, 19.360], ["M9", 18.472, 21.360], ["M9", 18.472, 23.360], ["M9", 18.472, 25.360], ["M9", 18.472, 27.360], ["M9", 18.472, 29.360], ["M9", 24.472, 115.360], ["M9", 24.472, 117.360], ["M9", 24.472, 119.360], ["M9", 24.472, 121.360], ["M9", 24.472, 123.360], ["M9", 24.472, 125.360], ["M9", 24.472, 127.360], ["M9", 24.472, 129.360], ["M9", 18.472, 115.360], ["M9", 18.472, 117.360], ["M9", 18.472, 119.360], ["M9", 18.472, 121.360], ["M9", 18.472, 123.360], ["M9", 18.472, 125.360], ["M9", 18.472, 127.360], ["M9", 18.472, 129.360], ["M9", 78.472, 65.360], ["M9", 78.472, 67.360], ["M9", 78.472, 69.360], ["M9", 78.472, 71.360], ["M9", 78.472, 73.360], ["M9", 78.472, 75.360], ["M9", 78.472, 77.360], ["M9", 78.472, 79.360], ["M9", 72.472, 65.360], ["M9", 72.472, 67.360], ["M9", 72.472, 69.360], ["M9", 72.472, 71.360], ["M9", 72.472, 73.360], ["M9", 72.472, 75.360], ["M9", 72.472, 77.360], ["M9", 72.472, 79.360], ["M9", 66.472, 65.360], ["M9", 66.472, 67.360], ["M9", 66.472, 69.360], ["M9", 66.472, 71.360], ["M9", 66.472, 73.360], ["M9", 66.472, 75.360], ["M9", 66.472, 77.360], ["M9", 66.472, 79.360], ["M9", 126.472, 15.360], ["M9", 126.472, 17.360], ["M9", 126.472, 19.360], ["M9", 126.472, 21.360], ["M9", 126.472, 23.360], ["M9", 126.472, 25.360], ["M9", 126.472, 27.360], ["M9", 126.472, 29.360], ["M9", 120.472, 15.360], ["M9", 120.472, 17.360], ["M9", 120.472, 19.360], ["M9", 120.472, 21.360], ["M9", 120.472, 23.360], ["M9", 120.472, 25.360], ["M9", 120.472, 27.360], ["M9", 120.472, 29.360], ["M9", 126.472, 115.360], ["M9", 126.472, 117.360], ["M9", 126.472, 119.360], ["M9", 126.472, 121.360], ["M9", 126.472, 123.360], ["M9", 126.472, 125.360], ["M9", 126.472, 127.360], ["M9", 126.472, 129.360], ["M9", 120.472, 115.360], ["M9", 120.472, 117.360], ["M9", 120.472, 119.360], ["M9", 120.472, 121.360], ["M9", 120.472, 123.360], ["M9", 120.472, 125.360], ["M9", 120.472, 127.360], ["M9", 120.472, 129.360], ["M9", 174.472, 65.360], ["M9", 174.472, 67.360], ["M9", 174.472, 69.360], ["M9", 174.472, 71.360], ["M9", 174.472, 73.360], ["M9", 174.472, 75.360], ["M9", 174.472, 77.360], ["M9", 174.472, 79.360], ["M9", 168.472, 65.360], ["M9", 168.472, 67.360], ["M9", 168.472, 69.360], ["M9", 168.472, 71.360], ["M9", 168.472, 73.360], ["M9", 168.472, 75.360], ["M9", 168.472, 77.360], ["M9", 168.472, 79.360], ["M9", 228.472, 15.360], ["M9", 228.472, 17.360], ["M9", 228.472, 19.360], ["M9", 228.472, 21.360], ["M9", 228.472, 23.360], ["M9", 228.472, 25.360], ["M9", 228.472, 27.360], ["M9", 228.472, 29.360], ["M9", 222.472, 15.360], ["M9", 222.472, 17.360], ["M9", 222.472, 19.360], ["M9", 222.472, 21.360], ["M9", 222.472, 23.360], ["M9", 222.472, 25.360], ["M9", 222.472, 27.360], ["M9", 222.472, 29.360], ["M9", 216.472, 15.360], ["M9", 216.472, 17.360], ["M9", 216.472, 19.360], ["M9", 216.472, 21.360], ["M9", 216.472, 23.360], ["M9", 216.472, 25.360], ["M9", 216.472, 27.360], ["M9", 216.472, 29.360], ["M9", 228.472, 115.360], ["M9", 228.472, 117.360], ["M9", 228.472, 119.360], ["M9", 228.472, 121.360], ["M9", 228.472, 123.360], ["M9", 228.472, 125.360], ["M9", 228.472, 127.360], ["M9", 228.472, 129.360], ["M9", 222.472, 115.360], ["M9", 222.472, 117.360], ["M9", 222.472, 119.360], ["M9", 222.472, 121.360], ["M9", 222.472, 123.360], ["M9", 222.472, 125.360], ["M9", 222.472, 127.360], ["M9", 222.472, 129.360], ["M9", 216.472, 115.360], ["M9", 216.472, 117.360], ["M9", 216.472, 119.360], ["M9", 216.472, 121.360], ["M9", 216.472, 123.360], ["M9", 216.472, 125.360], ["M9", 216.472, 127.360], ["M9", 216.472, 129.360], ["M9", 276.472, 65.360], ["M9", 276.472, 67.360], ["M9", 276.472, 69.360], ["M9", 276.472, 71.360], ["M9", 276.472, 73.360], ["M9", 276.472, 75.360], ["M9", 276.472, 77.360], ["M9", 276.472, 79.360], ["M9", 270.472, 65.360], ["M9", 270.472, 67.360], ["M9", 270.472, 69.360], ["M9", 270.472, 71.360], ["M9", 270.472, 73.360], ["M9", 270.472, 75.360], ["M9", 270.472, 77.360], ["M9", 270.472, 79.360]]
sources.VSS = [["M9", 27.472, 65.360], ["M9", 27.472, 67.360], ["M9", 27.472, 69.360], ["M9", 27.472, 71.360], ["M9", 27.472, 73.360], ["M9", 27.472, 75.360], ["M9", 27.472, 77.360], ["M9", 27.472, 79.360], ["M9", 21.472, 65.360], ["M9", 21.472, 67.360], ["M9", 21.472, 69.360], ["M9", 21.472, 71.360], ["M9", 21.472, 73.360], ["M9", 21.472, 75.360], ["M9", 21.472, 77.360], ["M9", 21.472, 79.360], ["M9", 75.472, 15.360], ["M9", 75.472, 17.360], ["M9", 75.472, 19.360], ["M9", 75.472, 21.360], ["M9", 75.472, 23.360], ["M9", 75.472, 25.360], ["M9", 75.472, 27.360], ["M9", 75.472, 29.360], ["M9", 69.472, 15.360], ["M9", 69.472, 17.360], ["M9", 69.472, 19.360], ["M9", 69.472, 21.360], ["M9", 69.472, 23.360], ["M9", 69.472, 25.360], ["M9", 69.472, 27.360], ["M9", 69.472, 29.360], ["M9", 75.472, 115.360], ["M9", 75.472, 117.360], ["M9", 75.472, 119.360], ["M9", 75.472, 121.360], ["M9", 75.472, 123.360], ["M9", 75.472, 125.360], ["M9", 75.472, 127.360], ["M9", 75.472, 129.360], ["M9", 69.472, 115.360], ["M9", 69.472, 117.360], ["M9", 69.472, 119.360], ["M9", 69.472, 121.360], ["M9", 69.472, 123.360], ["M9", 69.472, 125.360], ["M9", 69.472, 127.360], ["M9", 69.472, 129.360], ["M9", 129.472, 65.360], ["M9", 129.472, 67.360], ["M9", 129.472, 69.360], ["M9", 129.472, 71.360], ["M9", 129.472, 73.360], ["M9", 129.472, 75.360], ["M9", 129.472, 77.360], ["M9", 129.472, 79.360], ["M9", 123.472, 65.360], ["M9", 123.472, 67.360], ["M9", 123.472, 69.360], ["M9", 123.472, 71.360], ["M9", 123.472, 73.360], ["M9", 123.472, 75.360], ["M9", 123.472, 77.360], ["M9", 123.472, 79.360], ["M9", 117.472, 65.360], ["M9", 117.472, 67.360], ["M9", 117.472, 69.360], ["M9", 117.472, 71.360], ["M9", 117.472, 73.360], ["M9", 117.472, 75.360], ["M9", 117.472, 77.360], ["M9", 117.472, 79.360], ["M9", 177.472, 15.360], ["M9", 177.472, 17.360], ["M9", 177.472, 19.360], ["M9", 177.472, 21.360], ["M9", 177.472, 23.360], ["M9", 177.472, 25.360], ["M9", 177.472, 27.360], ["M9", 177.472, 29.360], ["M9", 171.472, 15.360], ["M9", 171.472, 17.360], ["M9", 171.472, 19.360], ["M9", 171.472, 21.360], ["M9", 171.472, 23.360], ["M9", 171.472, 25.360], ["M9", 171.472, 27.360], ["M9", 171.472, 29.360], ["M9", 165.472, 15.360], ["M9", 165.472, 17.360], ["M9", 165.472, 19.360], ["M9", 165.472, 21.360], ["M9", 165.472, 23.360], ["M9", 165.472, 25.360], ["M9", 165.472, 27.360], ["M9", 165.472, 29.360], ["M9", 177.472, 115.360], ["M9", 177.472, 117.360], ["M9", 177.472, 119.360], ["M9", 177.472, 121.360], ["M9", 177.472, 123.360], ["M9", 177.472, 125.360], ["M9", 177.472, 127.360], ["M9", 177.472, 129.360], ["M9", 171.472, 115.360], ["M9", 171.472, 117.360], ["M9", 171.472, 119.360], ["M9", 171.472, 121.360], ["M9", 171.472, 123.360], ["M9", 171.472, 125.360], ["M9", 171.472, 127.360], ["M9", 171.472, 129.360], ["M9", 165.472, 115.360], ["M9", 165.472, 117.360], ["M9", 165.472, 119.360], ["M9", 165.472, 121.360], ["M9", 165.472, 123.360], ["M9", 165.472, 125.360], ["M9", 165.472, 127.360], ["M9", 165.472, 129.360], ["M9", 225.472, 65.360], ["M9", 225.472, 67.360], ["M9", 225.472, 69.360], ["M9", 225.472, 71.360], ["M9", 225.472, 73.360], ["M9", 225.472, 75.360], ["M9", 225.472, 77.360], ["M9", 225.472, 79.360], ["M9", 219.472, 65.360], ["M9", 219.472, 67.360], ["M9", 219.472, 69.360], ["M9", 219.472, 71.360], ["M9", 219.472, 73.360], ["M9", 219.472, 75.360], ["M9", 219.472, 77.360], ["M9", 219.472, 79.360], ["M9", 279.472, 15.360], ["M9", 279.472, 17.360], ["M9", 279.472, 19.360], ["M9", 279.472, 21.360], ["M9", 279.472, 23.360], ["M9", 279.472, 25.360], ["M9", 279.472, 27.360], ["M9", 279.472, 29.360], ["M9", 273.472, 15.360], ["M9", 273.472, 17.360], ["M9", 273.472, 19.360], ["M9", 273.472, 21.360], ["M9", 273.472, 23.360], ["M9", 273.472, 25.360], ["M9", 273.472, 27.360], ["M9", 273.472, 29.360], ["M9", 267.472, 15.360], ["M9", 267.472, 17.360], ["M9", 267.472, 19.360], ["M9", 267.472, 21.360], ["M9", 267.472, 23.360], ["M9", 267.472, 25.360], ["M9", 267.472, 27.360], ["M9", 267.472, 29.360], ["M9", 279.472, 115.360], ["M9", 279.472, 117.360], ["M9", 279.472, 119.360], ["M9", 279.472, 121.360], ["M9", 279.472, 123.360], ["M9", 279.472, 125.360], ["M9", 279.472, 127.360], ["M9", 279.472, 129.360], ["M9", 273.472, 115.360], ["M9", 273.472, 117.360], ["M9", 273.472, 119.360], ["M9", 273.472, 121.360], ["M9", 273.472, 123.360], ["M9", 273.472, 125.360], ["M9", 273.472, 127.360], ["M9", 273.472, 129.360], ["M9", 267.472, 115.360], ["M9", 267.472, 117.360], ["M9", 267.472, 119.360], ["M9", 267.472, 121.360], ["M9", 267.472, 123.360], ["M9", 267.472, 125.360], ["M9", 267.472, 127.360], ["M9", 267.472, 129.360]]

# Constant outputs and unread inputs that the interface specification sets
[[allow]]
what = "constant_output"
names = ["pl_rx_flit[69]", "pl_rx_flit[70]", "pl_rx_flit[71]", "pl_rx_flit[141]", "pl_rx_flit[142]", "pl_rx_flit[143]", "pl_rx_flit[213]", "pl_rx_flit[214]", "pl_rx_flit[215]", "pl_rx_flit[285]", "pl_rx_flit[286]", "pl_rx_flit[287]"]
reason = "bits 71 to 69 of each delivered payload are 0 (interface specification, protocol layer receive)"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "ahb_hresp is always 0, OKAY (interface specification, AHB-Lite)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[31]"]
reason = "no register of the register map has a readable bit 31, and an address with no register reads 0 (interface specification, register map)"

[[allow]]
what = "unread_input"
names = ["pl_tx_flit[69]", "pl_tx_flit[70]", "pl_tx_flit[71]", "pl_tx_flit[141]", "pl_tx_flit[142]", "pl_tx_flit[143]", "pl_tx_flit[213]", "pl_tx_flit[214]", "pl_tx_flit[215]", "pl_tx_flit[285]", "pl_tx_flit[286]", "pl_tx_flit[287]"]
reason = "bits 71 to 69 of each presented payload are ignored (interface specification, protocol layer transmit)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is word aligned, ahb_hsize is not checked and every access is a word, and an address phase needs only ahb_htrans[1] (interface specification, AHB-Lite)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the lane map registers hold six 5-bit fields in bits 29 to 0, and no other register has a writable bit 30 or 31 (interface specification, register map)"

# Clock-domain crossings (physical notes, constraints and exceptions)
[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.rst_n_meta"]
reason = "link_rst_n is an asynchronous input, taken by the 2-flop reset synchronizer of the link domain"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.rst_n_meta"]
reason = "fab_rst_n is an asynchronous input, taken by the 2-flop reset synchronizer of the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_handshake.acknowledge", "u_config_handshake.request", "u_status_handshake.acknowledge", "u_status_handshake.request"]
reason = "the four-phase request and acknowledge of the configuration and status handshakes each pass a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_handshake.hold_data"]
to = ["u_config_handshake.dst_data"]
reason = "the configuration bundle is held stable from request to acknowledge and taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_handshake.hold_data"]
to = ["u_status_handshake.dst_data"]
reason = "the status bundle is held stable from request to acknowledge and taken when the synchronized request arrives"
