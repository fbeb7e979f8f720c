// Transmit input register and credit check

module lunette_tx_credit
  import lunette_pkg::*;
#(
  parameter int VN_QUEUE_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  link_config_t           link_config,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]             link_state,
  input  logic                   state_reset,

  // protocol layer transmit
  input  logic [SLOTS-1:0]       pl_tx_valid,
  input  logic [SLOTS-1:0][71:0] pl_tx_flit,
  output logic                   pl_tx_ready,
  output logic [12:0]            pl_tx_credit,

  // credits returned by the other end
  // verilator lint_off UNUSEDSIGNAL
  input  rx_remote_t             rx_remote,
  // verilator lint_on UNUSEDSIGNAL

  // reasons to hold the port
  input  logic                   replay_busy,
  input  logic                   retry_room,
  input  logic                   control_stall,

  // a group is at the port or in stage 1 or 2
  output logic                   credit_busy,

  // checked group into slot assembly
  output logic [SLOTS-1:0]       checked_valid,
  output logic [SLOTS-1:0][71:0] checked_flit,

  output logic                   proto_error_event
);

  localparam int TYPES = 13;
  localparam logic [9:0] VNA_LIMIT = 10'(VNA_CREDITS - 16);
  localparam logic [4:0] VN_LIMIT = 5'(VN_QUEUE_DEPTH - 4);

  // register the group at the port

  logic                   accept;
  logic [SLOTS-1:0]       input_valid;
  logic [SLOTS-1:0][71:0] input_flit;
  logic                   input_clk;

  assign accept = pl_tx_valid[0] && pl_tx_ready;

  lunette_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= pl_tx_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= accept ? pl_tx_valid : '0;
    end
  end

  // keep the flags of the last three cycles
  logic [TYPES-1:0] credit_history [3];

  logic [SLOTS-1:0]             slot_used;
  logic [SLOTS-1:0]             slot_vna;
  logic [SLOTS-1:0][TYPES-1:1]  slot_vn;
  logic [SLOTS-1:0]             slot_good;
  logic [2:0]                   vna_charge;
  logic [TYPES-1:1]             vn_charge;

  assign slot_used = width_slots(link_config.width);

  // A flit is good when it is inside the width, names a network and a
  // class, met its flag three cycles ago (two before it was presented) and
  // is the first of its VN0 or VN1 class in the group.
  always_comb begin
    logic [TYPES-1:1] earlier;
    logic             vn_allowed;
    earlier = '0;
    vna_charge = 3'd0;
    vn_charge = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_vna[i] = input_flit[i][68:67] == VN_VNA && input_flit[i][66:64] <= 3'd5;
      slot_vn[i] = '0;
      for (int c = 0; c < 6; c++) begin
        slot_vn[i][1 + c] = input_flit[i][68:67] == VN_VN0 && input_flit[i][66:64] == 3'(c);
        slot_vn[i][7 + c] = input_flit[i][68:67] == VN_VN1 && input_flit[i][66:64] == 3'(c);
      end
      vn_allowed = |(slot_vn[i] & credit_history[2][TYPES-1:1] & ~earlier);
      slot_good[i] = input_valid[i] && slot_used[i]
                  && ((slot_vna[i] && credit_history[2][0]) || vn_allowed);
      if (input_valid[i] && slot_used[i]) begin
        earlier = earlier | slot_vn[i];
      end
      vna_charge = vna_charge + 3'(slot_good[i] && slot_vna[i]);
      vn_charge = vn_charge | (slot_good[i] ? slot_vn[i] : '0);
    end
  end

  // Counters of credits sent and outstanding. A set from the other end
  // replaces the received count, so outstanding is then sent minus the
  // value. The flags compare the count before the charge with the limit
  // less each possible charge, to keep the adder off the flag path.
  logic [9:0]             vna_sent;
  logic [9:0]             vna_outstanding;
  logic [TYPES-1:1][4:0]  vn_sent;
  logic [TYPES-1:1][4:0]  vn_outstanding;

  logic [9:0]             vna_base;
  logic [4:0]             vna_fits;
  logic [TYPES-1:1][4:0]  vn_base;
  logic [TYPES-1:0]       credit_next;

  always_comb begin
    if (rx_remote.vna_set) begin
      vna_base = vna_sent - rx_remote.vna_value;
    end else begin
      vna_base = vna_outstanding - 10'(rx_remote.vna_inc);
    end
    for (int k = 0; k <= 4; k++) begin
      vna_fits[k] = vna_base <= VNA_LIMIT - 10'(k);
    end
    credit_next[0] = vna_fits[vna_charge];
    for (int t = 1; t < TYPES; t++) begin
      if (rx_remote.vn_set[(t - 1) / 6]) begin
        vn_base[t] = vn_sent[t] - rx_remote.vn_total[(t - 1) / 6][(t - 1) % 6];
      end else begin
        vn_base[t] = vn_outstanding[t];
      end
      credit_next[t] = vn_base[t] <= VN_LIMIT - 5'(vn_charge[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_reset) begin
      vna_sent <= '0;
      vna_outstanding <= '0;
      vn_sent <= '0;
      vn_outstanding <= '0;
      pl_tx_credit <= '1;
    end else begin
      vna_sent <= vna_sent + 10'(vna_charge);
      vna_outstanding <= vna_base + 10'(vna_charge);
      for (int t = 1; t < TYPES; t++) begin
        vn_sent[t] <= vn_sent[t] + 5'(vn_charge[t]);
        vn_outstanding[t] <= vn_base[t] + 5'(vn_charge[t]);
      end
      pl_tx_credit <= credit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_history[0] <= '1;
      credit_history[1] <= '1;
      credit_history[2] <= '1;
    end else begin
      credit_history[0] <= pl_tx_credit;
      credit_history[1] <= credit_history[0];
      credit_history[2] <= credit_history[1];
    end
  end

  // register the checked group without the link-owned header bits
  logic checked_clk;

  lunette_clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (|input_valid),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      checked_flit[i] <= {3'b000, input_flit[i][68:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= '0;
      proto_error_event <= 1'b0;
    end else begin
      checked_valid <= slot_good;
      proto_error_event <= input_valid != slot_good;
    end
  end

  // drive pl_tx_ready

  always_ff @(posedge clk) begin
    if (rst) begin
      pl_tx_ready <= 1'b0;
    end else begin
      pl_tx_ready <= link_state == LINK_UP && !state_reset && !replay_busy && retry_room
                  && !control_stall;
    end
  end

  assign credit_busy = pl_tx_ready || |input_valid || |checked_valid;

  // check that no count goes past its initial credit
  assert property (@(posedge clk) disable iff (rst)
    vna_outstanding <= 10'(VNA_CREDITS));

  for (genvar t = 1; t < TYPES; t++) begin : g_vn_check
    assert property (@(posedge clk) disable iff (rst)
      vn_outstanding[t] <= 5'(VN_QUEUE_DEPTH));
  end

  // check that the width never changes under a group in stage 1 or 2
  assert property (@(posedge clk) disable iff (rst)
    link_config == $past(link_config) || (!pl_tx_ready && input_valid == '0 && checked_valid == '0));

endmodule
