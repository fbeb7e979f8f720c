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
sources.VDD = [["M9", 20.720, 16.360], ["M9", 20.720, 19.360], ["M9", 20.720, 22.360], ["M9", 20.720, 25.360], ["M9", 20.720, 28.360], ["M9", 20.720, 116.360], ["M9", 20.720, 119.360], ["M9", 20.720, 122.360], ["M9", 20.720, 125.360], ["M9", 20.720, 128.360], ["M9", 70.720, 66.360], ["M9", 70.720, 69.360], ["M9", 70.720, 72.360], ["M9", 70.720, 75.360], ["M9", 70.720, 78.360], ["M9", 120.720, 16.360], ["M9", 120.720, 19.360], ["M9", 120.720, 22.360], ["M9", 120.720, 25.360], ["M9", 120.720, 28.360], ["M9", 120.720, 116.360], ["M9", 120.720, 119.360], ["M9", 120.720, 122.360], ["M9", 120.720, 125.360], ["M9", 120.720, 128.360], ["M9", 170.720, 66.360], ["M9", 170.720, 69.360], ["M9", 170.720, 72.360], ["M9", 170.720, 75.360], ["M9", 170.720, 78.360], ["M9", 220.720, 16.360], ["M9", 220.720, 19.360], ["M9", 220.720, 22.360], ["M9", 220.720, 25.360], ["M9", 220.720, 28.360], ["M9", 220.720, 116.360], ["M9", 220.720, 119.360], ["M9", 220.720, 122.360], ["M9", 220.720, 125.360], ["M9", 220.720, 128.360], ["M9", 270.720, 66.360], ["M9", 270.720, 69.360], ["M9", 270.720, 72.360], ["M9", 270.720, 75.360], ["M9", 270.720, 78.360]]
sources.VSS = [["M9", 17.120, 66.360], ["M9", 17.120, 69.360], ["M9", 17.120, 72.360], ["M9", 17.120, 75.360], ["M9", 17.120, 78.360], ["M9", 67.120, 16.360], ["M9", 67.120, 19.360], ["M9", 67.120, 22.360], ["M9", 67.120, 25.360], ["M9", 67.120, 28.360], ["M9", 67.120, 116.360], ["M9", 67.120, 119.360], ["M9", 67.120, 122.360], ["M9", 67.120, 125.360], ["M9", 67.120, 128.360], ["M9", 117.120, 66.360], ["M9", 117.120, 69.360], ["M9", 117.120, 72.360], ["M9", 117.120, 75.360], ["M9", 117.120, 78.360], ["M9", 167.120, 16.360], ["M9", 167.120, 19.360], ["M9", 167.120, 22.360], ["M9", 167.120, 25.360], ["M9", 167.120, 28.360], ["M9", 167.120, 116.360], ["M9", 167.120, 119.360], ["M9", 167.120, 122.360], ["M9", 167.120, 125.360], ["M9", 167.120, 128.360], ["M9", 217.120, 66.360], ["M9", 217.120, 69.360], ["M9", 217.120, 72.360], ["M9", 217.120, 75.360], ["M9", 217.120, 78.360], ["M9", 267.120, 16.360], ["M9", 267.120, 19.360], ["M9", 267.120, 22.360], ["M9", 267.120, 25.360], ["M9", 267.120, 28.360], ["M9", 267.120, 116.360], ["M9", 267.120, 119.360], ["M9", 267.120, 122.360], ["M9", 267.120, 125.360], ["M9", 267.120, 128.360]]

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
