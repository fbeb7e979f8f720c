// Lunette-LL link layer

module lunette_ll #(
  parameter int VN_QUEUE_DEPTH = 8
) (
  // link clock and reset
  input  logic          link_clk,
  input  logic          link_rst_n,

  // PHY receive
  input  logic [319:0]  phy_rx_data,
  input  logic          phy_rx_valid,

  // PHY transmit
  output logic [319:0]  phy_tx_data,
  output logic          phy_tx_valid,

  // protocol layer receive
  output logic [3:0]    pl_rx_valid,
  output logic [287:0]  pl_rx_flit,
  input  logic [5:0]    pl_rx_ready,

  // protocol layer transmit
  input  logic [3:0]    pl_tx_valid,
  input  logic [287:0]  pl_tx_flit,
  output logic          pl_tx_ready,
  output logic [12:0]   pl_tx_credit,

  // fabric clock, reset and interrupt
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  output logic          fab_irq,

  // AHB-Lite subordinate
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

endmodule
