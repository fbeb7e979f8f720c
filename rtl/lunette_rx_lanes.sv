// Receive lane map and gearbox

module lunette_rx_lanes
  import lunette_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  link_config_t link_config,

  // PHY receive
  input  logic [319:0] phy_rx_data,
  input  logic         phy_rx_valid,

  // stage 3 register
  output rx_group_t    rx_group
);

  logic [LANES-1:0][15:0] physical_lane;
  logic                   physical_valid;
  logic [LANES-1:0][15:0] mapped_lane;
  logic [LANES-1:0][15:0] logical_lane;
  logic                   logical_valid;
  logic [SLOTS-1:0][79:0] group_flit;
  logic                   group_valid;
  logic [SLOTS-1:0]       group_slot_valid;

  // stage 1: PHY input register
  always_ff @(posedge clk) begin
    physical_lane <= phy_rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      physical_valid <= 1'b0;
    end else begin
      physical_valid <= phy_rx_valid;
    end
  end

  // stage 2: logical lane l takes physical lane rx_map[l]
  // A map entry of 20 or more matches no physical lane, so the lane reads 0.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mapped_lane[l] = 16'b0;
      for (int p = 0; p < LANES; p++) begin
        if (link_config.rx_map[l] == 5'(p)) begin
          mapped_lane[l] = mapped_lane[l] | physical_lane[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logical_lane <= mapped_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      logical_valid <= 1'b0;
    end else begin
      logical_valid <= physical_valid;
    end
  end

  // stage 3: slot k is logical bits 80k+79 to 80k at every width
  always_ff @(posedge clk) begin
    group_flit <= logical_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_slot_valid <= '0;
    end else begin
      group_valid <= logical_valid;
      group_slot_valid <= logical_valid ? width_slots(link_config.width) : '0;
    end
  end

  assign rx_group.valid = group_valid;
  assign rx_group.slot_valid = group_slot_valid;
  assign rx_group.flit = group_flit;

endmodule
