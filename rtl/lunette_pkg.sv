// Lunette-LL shared types and functions

package lunette_pkg;

  // flit format
  typedef logic [71:0] payload_t;
  typedef logic [79:0] wire_flit_t;

  localparam int SLOTS = 4;
  localparam int LANES = 20;

  localparam int HDR_CTL = 71;
  localparam int HDR_ACK = 70;
  localparam int HDR_VCR = 69;

  localparam logic [1:0] VN_VN0 = 2'd0;
  localparam logic [1:0] VN_VN1 = 2'd1;
  localparam logic [1:0] VN_VNA = 2'd2;
  localparam logic [1:0] VN_NULL = 2'd3;

  localparam logic [2:0] CTL_INIT = 3'd0;
  localparam logic [2:0] CTL_RETRY_REQ = 3'd1;
  localparam logic [2:0] CTL_RETRY_ACK = 3'd2;
  localparam logic [2:0] CTL_ACK_VNA = 3'd3;
  localparam logic [2:0] CTL_CREDIT_VN0 = 3'd4;
  localparam logic [2:0] CTL_CREDIT_VN1 = 3'd5;

  localparam logic [1:0] WIDTH_FULL = 2'd0;
  localparam logic [1:0] WIDTH_HALF = 2'd1;
  localparam logic [1:0] WIDTH_QUARTER = 2'd2;

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  localparam int VNA_CREDITS = 512;
  localparam int RETRY_TIMEOUT = 128;

  // fields of an INIT flit
  typedef struct packed {
    logic       seen;
    logic       kept;
    logic       crc16;
    logic [1:0] width;
    logic       answer;
  } init_fields_t;

  // configuration carried by a commit
  typedef struct packed {
    logic                  link_enable;
    logic                  crc16;
    logic [1:0]            width;
    logic                  bist_run;
    logic [LANES-1:0][4:0] rx_map;
    logic [LANES-1:0][4:0] tx_map;
  } link_config_t;

  // receive group after the gearbox (stage 3 register)
  typedef struct packed {
    logic                        valid;
    logic [SLOTS-1:0]            slot_valid;
    logic [SLOTS-1:0][79:0]      flit;
  } rx_group_t;

  // good protocol flits in wire order, from the receive check to steering
  typedef struct packed {
    logic [SLOTS-1:0]            valid;
    logic [SLOTS-1:0][71:0]      flit;
  } rx_deliver_t;

  // what the received stream says about the local transmit direction
  typedef struct packed {
    logic [2:0]            ack_inc;
    logic                  ack_set;
    logic [11:0]           ack_value;
    logic [2:0]            vna_inc;
    logic                  vna_set;
    logic [9:0]            vna_value;
    logic [1:0]            vn_set;
    logic [1:0][5:0][4:0]  vn_total;
    logic                  retry_req;
    logic [11:0]           retry_seq;
  } rx_remote_t;

  // memory BIST access to one wrapper
  typedef struct packed {
    logic        enable;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;
  } bist_req_t;

  // counter and interrupt events into the status copy
  typedef struct packed {
    logic crc_error;
    logic replay;
    logic proto_error;
    logic parity_error;
    logic bad_retry;
    logic mismatch;
    logic state_lost;
    logic link_down;
  } link_events_t;

  // CRC-8, polynomial 0x07, initial value 0xFF, bit 71 first
  function automatic logic [7:0] crc8_payload(input logic [71:0] data);
    logic [7:0] r;
    logic feedback;
    r = 8'hFF;
    for (int i = 71; i >= 0; i--) begin
      feedback = r[7] ^ data[i];
      r = {r[6:0], 1'b0};
      if (feedback) r = r ^ 8'h07;
    end
    return r;
  endfunction

  // CRC-16 step over a 72-bit payload from a given state
  function automatic logic [15:0] crc16_update(input logic [15:0] state, input logic [71:0] data);
    logic [15:0] r;
    logic feedback;
    r = state;
    for (int i = 71; i >= 0; i--) begin
      feedback = r[15] ^ data[i];
      r = {r[14:0], 1'b0};
      if (feedback) r = r ^ 16'h1021;
    end
    return r;
  endfunction

  // CRC-16 of a pair, first flit then second
  function automatic logic [15:0] crc16_pair(input logic [71:0] first, input logic [71:0] second);
    return crc16_update(crc16_update(16'hFFFF, first), second);
  endfunction

  // CRC-16 of a control flit over bits 71:64 and 47:0
  function automatic logic [15:0] crc16_control(input logic [71:0] data);
    logic [15:0] r;
    logic [55:0] covered;
    logic feedback;
    covered = {data[71:64], data[47:0]};
    r = 16'hFFFF;
    for (int i = 55; i >= 0; i--) begin
      feedback = r[15] ^ covered[i];
      r = {r[14:0], 1'b0};
      if (feedback) r = r ^ 16'h1021;
    end
    return r;
  endfunction

  // control flit payload with its body CRC filled in
  function automatic logic [71:0] control_payload(input logic [2:0] kind, input logic [47:0] fields);
    logic [71:0] p;
    p = {1'b1, kind, 4'b0, 16'b0, fields};
    p[63:48] = crc16_control(p);
    return p;
  endfunction

  // control flit checks, both CRCs and the format rules
  function automatic logic control_good(input logic [79:0] flit);
    return flit[71] && (flit[70:68] <= CTL_CREDIT_VN1) && (flit[67:64] == 4'b0)
        && (flit[79:72] == crc8_payload(flit[71:0]))
        && (flit[63:48] == crc16_control(flit[71:0]));
  endfunction

  // even parity, one bit for each 9 payload bits
  function automatic logic [7:0] parity8(input logic [71:0] data);
    logic [7:0] p;
    for (int i = 0; i < 8; i++) begin
      p[i] = ^data[9*i +: 9];
    end
    return p;
  endfunction

  // slots in use at a width
  function automatic logic [SLOTS-1:0] width_slots(input logic [1:0] width);
    case (width)
      WIDTH_HALF: return 4'b0011;
      WIDTH_QUARTER: return 4'b0001;
      default: return 4'b1111;
    endcase
  endfunction

endpackage
