// Transmit gearbox and lane map

module lunette_tx_lanes
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  // verilator lint_off UNUSEDSIGNAL
  input  link_config_t           link_config,
  // verilator lint_on UNUSEDSIGNAL

  // finished flits from stage 5
  input  logic                   finished_valid,
  input  logic [SLOTS-1:0][79:0] finished_flit,

  // PHY transmit
  output logic [319:0]           phy_tx_data,
  output logic                   phy_tx_valid
);

  logic [SLOTS-1:0]      slot_used;
  logic [LANES-1:0][15:0] logical_lane;
  logic [LANES-1:0][15:0] physical_lane;

  // pack the used slots and zero the rest
  assign slot_used = width_slots(link_config.width);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logical_lane[5*k +: 5] = slot_used[k] ? finished_flit[k] : 80'b0;
    end
  end

  // map logical lane l onto physical lane tx_map[l]
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      physical_lane[p] = 16'b0;
      for (int l = 0; l < LANES; l++) begin
        if (link_config.tx_map[l] == 5'(p)) begin
          physical_lane[p] = physical_lane[p] | logical_lane[l];
        end
      end
    end
  end

  // register the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_tx_data <= '0;
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_data <= physical_lane;
      phy_tx_valid <= finished_valid;
    end
  end

  // check that the map never changes under a finished group
  assert property (@(posedge clk) disable iff (rst)
    link_config == $past(link_config) || !finished_valid);

endmodule
