// Transmit CRC generation

module lunette_tx_crc
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  // verilator lint_off UNUSEDSIGNAL
  input  link_config_t           link_config,
  // verilator lint_on UNUSEDSIGNAL

  // assembled group from stage 3
  input  logic                   assembled_valid,
  input  logic [SLOTS-1:0][71:0] assembled_flit,

  // replay group, which takes the place of stage 3's group
  input  logic                   replay_valid,
  input  logic [SLOTS-1:0][71:0] replay_flit,

  // finished flits into stage 6
  output logic                   finished_valid,
  output logic [SLOTS-1:0][79:0] finished_flit
);

  // Each CRC is affine in the payload, so every output bit is a constant
  // XOR a balanced tree over a fixed subset of payload bits. The subsets are
  // found at elaboration from the reference functions.
  function automatic logic [7:0][71:0] crc8_masks();
    logic [7:0][71:0] masks;
    logic [7:0] column;
    for (int i = 0; i < 72; i++) begin
      column = crc8_payload(72'b1 << i) ^ crc8_payload(72'b0);
      for (int b = 0; b < 8; b++) begin
        masks[b][i] = column[b];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0] first_contribution(input logic [71:0] data);
    return crc16_update(crc16_update(16'hFFFF, data), 72'b0);
  endfunction

  function automatic logic [15:0][71:0] first_masks();
    logic [15:0][71:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 72; i++) begin
      column = first_contribution(72'b1 << i) ^ first_contribution(72'b0);
      for (int b = 0; b < 16; b++) begin
        masks[b][i] = column[b];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][71:0] second_masks();
    logic [15:0][71:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 72; i++) begin
      column = crc16_update(16'h0000, 72'b1 << i);
      for (int b = 0; b < 16; b++) begin
        masks[b][i] = column[b];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][71:0]  CRC8_MASK = crc8_masks();
  localparam logic [7:0]        CRC8_OFFSET = crc8_payload(72'b0);
  localparam logic [15:0][71:0] FIRST_MASK = first_masks();
  localparam logic [15:0]       FIRST_OFFSET = first_contribution(72'b0);
  localparam logic [15:0][71:0] SECOND_MASK = second_masks();

  logic [SLOTS-1:0] slot_used;
  logic             last_slot [SLOTS];

  assign slot_used = width_slots(link_config.width);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      last_slot[i] = slot_used[i] && (i == SLOTS - 1 || !slot_used[i + 1]);
    end
  end

  // select the replay group and compute the CRC shares of each slot

  logic                   group_valid;
  logic [SLOTS-1:0][71:0] group_flit;
  logic [SLOTS-1:0][7:0]  group_crc8;
  logic [SLOTS-1:0][15:0] group_first;
  logic [SLOTS-1:0][15:0] group_second;
  logic [SLOTS-1:0]       group_role_first;
  logic [SLOTS-1:0]       group_role_second;
  logic                   pair_position;
  logic                   pair_position_next;
  logic                   control_in_pair;

  assign group_valid = replay_valid || assembled_valid;
  assign group_flit = replay_valid ? replay_flit : assembled_flit;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int b = 0; b < 8; b++) begin
        group_crc8[i][b] = CRC8_OFFSET[b] ^ (^(group_flit[i] & CRC8_MASK[b]));
      end
      for (int b = 0; b < 16; b++) begin
        group_first[i][b] = FIRST_OFFSET[b] ^ (^(group_flit[i] & FIRST_MASK[b]));
        group_second[i][b] = ^(group_flit[i] & SECOND_MASK[b]);
      end
    end
  end

  // walk the pairs in wire order, restarting at INIT and RETRY_ACK
  always_comb begin
    logic position;
    logic control;
    logic restart;
    position = group_valid && pair_position;
    control_in_pair = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      control = group_flit[i][71];
      restart = group_flit[i][70:68] == CTL_INIT || group_flit[i][70:68] == CTL_RETRY_ACK;
      group_role_first[i] = 1'b0;
      group_role_second[i] = 1'b0;
      if (slot_used[i] && group_valid) begin
        if (control) begin
          control_in_pair = control_in_pair || (link_config.crc16 && position);
          if (restart) begin
            position = 1'b0;
          end
        end else begin
          group_role_first[i] = link_config.crc16 && !position;
          group_role_second[i] = link_config.crc16 && position;
          position = !position;
        end
      end
    end
    pair_position_next = position;
  end

  // check that no control flit goes where a pair's second flit is due
  assert property (@(posedge clk) disable iff (rst) !control_in_pair);

  logic                   stage4_valid;
  logic [SLOTS-1:0][71:0] stage4_flit;
  logic [SLOTS-1:0][7:0]  stage4_crc8;
  logic [SLOTS-1:0][15:0] stage4_first;
  logic [SLOTS-1:0][15:0] stage4_second;
  logic [SLOTS-1:0]       stage4_role_first;
  logic [SLOTS-1:0]       stage4_role_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_role_first <= '0;
      stage4_role_second <= '0;
      pair_position <= 1'b0;
    end else begin
      stage4_valid <= group_valid;
      stage4_role_first <= group_role_first;
      stage4_role_second <= group_role_second;
      pair_position <= pair_position_next;
    end
  end

  always_ff @(posedge clk) begin
    stage4_flit <= group_flit;
    stage4_crc8 <= group_crc8;
    stage4_first <= group_first;
    stage4_second <= group_second;
  end

  // finish each pair

  // A first flit in the last slot pairs with slot 0 of the group now in
  // stage 4, and a second flit in slot 0 with the last slot of the group
  // that left stage 5 a cycle ago.
  logic [7:0] previous_first_low;
  logic [SLOTS-1:0][7:0] crc_field;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      crc_field[i] = stage4_crc8[i];
      if (stage4_role_first[i]) begin
        if (last_slot[i]) begin
          crc_field[i] = stage4_first[i][15:8] ^ group_second[0][15:8];
        end else begin
          crc_field[i] = stage4_first[i][15:8] ^ stage4_second[(i + 1) % SLOTS][15:8];
        end
      end
      if (stage4_role_second[i]) begin
        if (i == 0) begin
          crc_field[i] = previous_first_low ^ stage4_second[i][7:0];
        end else begin
          crc_field[i] = stage4_first[i - 1][7:0] ^ stage4_second[i][7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_valid <= 1'b0;
    end else begin
      finished_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      finished_flit[i] <= {crc_field[i], stage4_flit[i]};
      if (last_slot[i]) begin
        previous_first_low <= stage4_first[i][7:0];
      end
    end
  end

endmodule
