// Receive CRC terms of one slot

module lunette_rx_crc_slot
  import lunette_pkg::*;
(
  input  logic [79:0] flit,
  output logic        crc8_good,
  output logic        control_ok,
  output logic [15:0] first_check,
  output logic [15:0] second_check
);

  // The package CRC functions are bit-serial, and synthesis keeps their XOR
  // chains about 20 levels deep. Each CRC is therefore rebuilt here as one
  // parity per result bit over the payload bits that feed it, with masks and
  // constants taken from the same functions at elaboration.

  // CRC-8 of the payload
  function automatic logic [7:0][71:0] crc8_masks();
    logic [7:0][71:0] masks;
    logic [7:0]       remainder;
    for (int j = 0; j < 72; j++) begin
      remainder = crc8_payload(72'(1) << j) ^ crc8_payload(72'h0);
      for (int i = 0; i < 8; i++) begin
        masks[i][j] = remainder[i];
      end
    end
    return masks;
  endfunction

  // CRC-16 of a control flit, over bits 71:64 and 47:0
  function automatic logic [15:0][71:0] control_masks();
    logic [15:0][71:0] masks;
    logic [15:0]       remainder;
    for (int j = 0; j < 72; j++) begin
      remainder = crc16_control(72'(1) << j) ^ crc16_control(72'h0);
      for (int i = 0; i < 16; i++) begin
        masks[i][j] = remainder[i];
      end
    end
    return masks;
  endfunction

  // CRC-16 pair terms from the zero state
  // A first flit is carried on through the 72 bits of the second.
  function automatic logic [15:0][71:0] pair_masks(input logic first);
    logic [15:0][71:0] masks;
    logic [15:0]       remainder;
    for (int j = 0; j < 72; j++) begin
      remainder = crc16_update(16'h0000, 72'(1) << j);
      if (first) begin
        remainder = crc16_update(remainder, 72'h0);
      end
      for (int i = 0; i < 16; i++) begin
        masks[i][j] = remainder[i];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][71:0]  CRC8_MASKS = crc8_masks();
  localparam logic [7:0]        CRC8_ZERO = crc8_payload(72'h0);
  localparam logic [15:0][71:0] CONTROL_MASKS = control_masks();
  localparam logic [15:0]       CONTROL_ZERO = crc16_control(72'h0);
  localparam logic [15:0][71:0] FIRST_MASKS = pair_masks(1'b1);
  localparam logic [15:0][71:0] SECOND_MASKS = pair_masks(1'b0);

  logic [71:0] payload;
  logic [7:0]  crc_field;
  logic [7:0]  crc8_syndrome;
  logic [15:0] control_syndrome;
  logic [15:0] first_term;
  logic [15:0] second_term;
  logic        control_format;

  assign payload = flit[71:0];
  assign crc_field = flit[79:72];

  // syndromes are zero when the CRC matches
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      crc8_syndrome[i] = ^(payload & CRC8_MASKS[i]) ^ CRC8_ZERO[i] ^ crc_field[i];
    end
    for (int i = 0; i < 16; i++) begin
      control_syndrome[i] = ^(payload & CONTROL_MASKS[i]) ^ CONTROL_ZERO[i] ^ payload[48+i];
    end
  end

  // same result as control_good()
  assign control_format = payload[HDR_CTL] && payload[70:68] <= CTL_CREDIT_VN1 && payload[67:64] == 4'b0;
  assign crc8_good = crc8_syndrome == 8'h00;
  assign control_ok = control_format && crc8_good && control_syndrome == 16'h0000;

  // pair terms with the CRC field folded in
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      first_term[i] = ^(payload & FIRST_MASKS[i]);
      second_term[i] = ^(payload & SECOND_MASKS[i]);
    end
  end

  assign first_check = first_term ^ {crc_field, 8'h00};
  assign second_check = second_term ^ {8'h00, crc_field};

endmodule
