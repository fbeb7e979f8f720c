// Link-domain status and counters

module lunette_status
  import lunette_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  link_events_t events,
  input  logic [1:0]   link_state,
  input  logic         state_kept,
  input  logic         config_apply,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [9:0]   bist_result,

  input  logic         status_taken,
  output logic [87:0]  status
);

  // layout of the status copy, kept equal in lunette_ahb_regs
  typedef struct packed {
    logic [1:0]  link_state;
    logic        config_applied;
    logic        bist_busy;
    logic        bist_done;
    logic        state_kept;
    logic [15:0] crc_errors;
    logic [15:0] replays;
    logic [15:0] proto_errors;
    logic [15:0] parity_errors;
    logic [9:0]  bist_result;
    logic [7:0]  causes;
  } status_bundle_t;

  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       count_room;
  logic [COUNTERS-1:0]       count_enable;
  logic [COUNTERS-1:0]       count_clk;
  logic [COUNTERS-1:0][15:0] count;
  logic                      config_applied;
  logic                      bist_done_seen;
  logic [7:0]                new_causes;
  logic [7:0]                pending_causes;
  status_bundle_t            bundle;

  // saturating counters
  assign count_event[0] = events.crc_error;
  assign count_event[1] = events.replay;
  assign count_event[2] = events.proto_error;
  assign count_event[3] = events.parity_error;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign count_room[i] = count[i] != 16'hFFFF;
    assign count_enable[i] = count_event[i] || rst;

    lunette_clock_gate u_gate (
      .clk (clk),
      .enable (count_enable[i]),
      .test_enable (scan_en),
      .gated_clk (count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (rst) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 16'(count_room[i]);
      end
    end
  end

  // applied configuration and BIST completion
  always_ff @(posedge clk) begin
    if (rst) begin
      config_applied <= 1'b0;
      bist_done_seen <= 1'b0;
    end else begin
      if (config_apply) begin
        config_applied <= 1'b1;
      end
      bist_done_seen <= bist_done;
    end
  end

  // interrupt causes, held until the next copy is taken
  assign new_causes[0] = events.state_lost;
  assign new_causes[1] = count_event[0] && count_room[0];
  assign new_causes[2] = count_event[2] && count_room[2];
  assign new_causes[3] = count_event[3] && count_room[3];
  assign new_causes[4] = events.link_down;
  assign new_causes[5] = bist_done && !bist_done_seen;
  assign new_causes[6] = events.mismatch;
  assign new_causes[7] = events.bad_retry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_causes <= '0;
    end else if (status_taken) begin
      pending_causes <= new_causes;
    end else begin
      pending_causes <= pending_causes | new_causes;
    end
  end

  // status copy
  assign bundle.link_state = link_state;
  assign bundle.config_applied = config_applied;
  assign bundle.bist_busy = bist_busy;
  assign bundle.bist_done = bist_done;
  assign bundle.state_kept = state_kept;
  assign bundle.crc_errors = count[0];
  assign bundle.replays = count[1];
  assign bundle.proto_errors = count[2];
  assign bundle.parity_errors = count[3];
  assign bundle.bist_result = bist_result;
  assign bundle.causes = pending_causes;
  assign status = bundle;

endmodule
