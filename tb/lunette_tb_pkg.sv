// Lunette-LL testbench package

package lunette_tb_pkg;

  // flit header
  localparam int CTL = 71;
  localparam int ACK = 70;
  localparam int VCR = 69;

  localparam logic [1:0] VN0 = 2'd0;
  localparam logic [1:0] VN1 = 2'd1;
  localparam logic [1:0] VNA = 2'd2;
  localparam logic [1:0] VN_NULL = 2'd3;

  localparam logic [2:0] INIT = 3'd0;
  localparam logic [2:0] RETRY_REQ = 3'd1;
  localparam logic [2:0] RETRY_ACK = 3'd2;
  localparam logic [2:0] ACK_VNA = 3'd3;
  localparam logic [2:0] CREDIT_VN0 = 3'd4;
  localparam logic [2:0] CREDIT_VN1 = 3'd5;

  localparam logic [71:0] NULL_PAYLOAD = 72'h18_0000_0000_0000_0000;

  // link and storage sizes
  localparam int POOL_FLITS = 512;
  localparam int VN_QUEUE_DEPTH = 8;
  localparam int RETRY_ENTRIES = 1024;
  localparam int RETRY_MARGIN = 48;
  localparam int RETRY_TIMEOUT = 128;
  localparam int QUIET_CYCLES = 128;
  // A RETRY_REQ waits for no null slot. In the 8-bit mode it takes the
  // receive check, one stall and the transmit pipeline, 14 cycles from the
  // corrupted flit to the far end, and the limit adds two cycles.
  localparam int REQUEST_LIMIT = 16;

  // link states as reported in STATUS
  localparam int LINK_DOWN = 0;
  localparam int LINK_INIT = 1;
  localparam int LINK_UP = 2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RX_MAP0 = 12'h010;
  localparam logic [11:0] REG_TX_MAP0 = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h040;
  localparam logic [11:0] REG_REPLAYS = 12'h044;
  localparam logic [11:0] REG_PROTO_ERRORS = 12'h048;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h04C;
  localparam logic [11:0] REG_BIST_RESULT = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_0001;

  // interrupt causes
  localparam int IRQ_STATE_LOST = 0;
  localparam int IRQ_CRC = 1;
  localparam int IRQ_PROTO = 2;
  localparam int IRQ_PARITY = 3;
  localparam int IRQ_LINK_DOWN = 4;
  localparam int IRQ_BIST_DONE = 5;
  localparam int IRQ_MISMATCH = 6;
  localparam int IRQ_BAD_RETRY = 7;

  // AHB transfers of the testbench's manager
  localparam int AHB_IDLE = 0;
  localparam int AHB_WRITE = 1;
  localparam int AHB_READ = 2;
  localparam int AHB_BUSY = 3;
  localparam int AHB_OTHER = 4;

  // which scoreboard took each payload, to name the source of a stray flit
  string payload_origin [logic [68:0]];

  // payloads that the protocol layer presented as protocol errors
  bit refused_payload [logic [68:0]];

  // error count shared by every checker
  int error_count = 0;
  int error_limit = 5;

  function automatic void tb_error(input string message);
    error_count++;
    if (error_count <= 20 || error_limit > 20) begin
      $display("ERROR @%0t: %s", $time, message);
    end
  endfunction

  // generic CRC over the top bits of a vector, most significant bit first
  function automatic logic [15:0] crc_bits(input logic [15:0] state, input logic [15:0] poly,
                                          input int crc_width, input logic [143:0] data,
                                          input int count);
    logic [15:0] r;
    logic feedback;
    logic [15:0] top_bit;
    r = state;
    top_bit = 16'h1 << (crc_width - 1);
    for (int i = count - 1; i >= 0; i--) begin
      feedback = ((r & top_bit) != 0) ^ data[i];
      r = (r << 1) & ((17'h1_0000 >> (16 - crc_width)) - 1);
      if (feedback) begin
        r = r ^ poly;
      end
    end
    return r;
  endfunction

  function automatic logic [7:0] crc8(input logic [71:0] payload);
    return crc_bits(16'hFF, 16'h07, 8, {72'b0, payload}, 72);
  endfunction

  function automatic logic [15:0] crc16_pair(input logic [71:0] first, input logic [71:0] second);
    return crc_bits(16'hFFFF, 16'h1021, 16, {first, second}, 144);
  endfunction

  function automatic logic [15:0] crc16_control(input logic [71:0] payload);
    return crc_bits(16'hFFFF, 16'h1021, 16, {88'b0, payload[71:64], payload[47:0]}, 56);
  endfunction

  // build a control flit payload with its body CRC
  function automatic logic [71:0] control_payload(input logic [2:0] kind, input logic [47:0] fields);
    logic [71:0] p;
    p = {1'b1, kind, 4'b0, 16'b0, fields};
    p[63:48] = crc16_control(p);
    return p;
  endfunction

  // add the CRC-8 field to a payload
  function automatic logic [79:0] with_crc8(input logic [71:0] payload);
    return {crc8(payload), payload};
  endfunction

  function automatic logic control_good(input logic [79:0] flit);
    return flit[CTL] && flit[70:68] <= CREDIT_VN1 && flit[67:64] == 4'b0
        && flit[79:72] == crc8(flit[71:0]) && flit[63:48] == crc16_control(flit[71:0]);
  endfunction

  function automatic logic [47:0] init_fields(input logic seen, input logic kept, input logic crc16,
                                             input logic [1:0] width, input logic answer);
    logic [47:0] f;
    f = '0;
    f[47] = seen;
    f[46] = kept;
    f[45] = crc16;
    f[44:43] = width;
    f[42] = answer;
    return f;
  endfunction

  function automatic int width_slots(input logic [1:0] width);
    case (width)
      2'd1: return 2;
      2'd2: return 1;
      default: return 4;
    endcase
  endfunction

  function automatic logic [3:0] width_mask(input logic [1:0] width);
    return 4'((1 << width_slots(width)) - 1);
  endfunction

  // credit type of a protocol flit: 0 VNA, 1 to 6 VN0, 7 to 12 VN1
  function automatic int credit_type(input logic [1:0] vn, input logic [2:0] flit_class);
    if (vn == VNA) begin
      return 0;
    end
    return 1 + 6 * int'(vn) + int'(flit_class);
  endfunction

  // scoreboard stream of a protocol flit
  function automatic int stream_of(input logic [71:0] payload);
    return 8 * int'(payload[68:67]) + int'(payload[66:64]);
  endfunction

  function automatic logic [71:0] random_body(input logic [1:0] vn, input logic [2:0] flit_class);
    return {3'b000, vn, flit_class, $urandom(), $urandom()};
  endfunction

  // check values of the specification
  function automatic int crc_self_test();
    int failures;
    failures = 0;
    if (crc8(72'h31_3233_3435_3637_3839) != 8'hFB) failures++;
    if (crc_bits(16'hFFFF, 16'h1021, 16, {72'b0, 72'h31_3233_3435_3637_3839}, 72) != 16'h29B1) failures++;
    if (crc8(72'h0) != 8'h0F) failures++;
    if (crc8(72'h12_3456_789A_BCDE_F012) != 8'hCA) failures++;
    if (crc8(72'hFE_DCBA_9876_5432_10AB) != 8'h26) failures++;
    if (crc16_pair(72'h12_3456_789A_BCDE_F012, 72'hFE_DCBA_9876_5432_10AB) != 16'hF211) failures++;
    if (crc16_pair(72'h0, 72'h0) != 16'h45AB) failures++;
    return failures;
  endfunction

endpackage
