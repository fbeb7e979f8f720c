// Four-phase bundle crossing

module lunette_handshake
  import lunette_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int SETTLE_CYCLES = 4
) (
  input  logic             scan_en,

  // source domain
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_start,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_taken,
  output logic             src_busy,

  // destination domain
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                   request;
  logic                   acknowledge;
  logic                   request_sync;
  logic                   acknowledge_sync;
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   source_idle;
  logic                   hold_enable;
  logic                   hold_clk;
  logic [WIDTH-1:0]       hold_data;
  logic                   capture;
  logic                   capture_enable;
  logic                   capture_clk;

  // synchronize both handshake lines
  lunette_sync u_request_sync (
    .clk (dst_clk),
    .d (request),
    .q (request_sync)
  );

  lunette_sync u_acknowledge_sync (
    .clk (src_clk),
    .d (acknowledge),
    .q (acknowledge_sync)
  );

  // source side
  // The destination can still see the old request for up to three of its
  // cycles after the request falls, also when either side was reset, and may
  // capture again then. The hold register therefore stays untouched for
  // SETTLE_CYCLES after every fall of the request.
  assign source_idle = !request && !acknowledge_sync && (settle_count == '0);
  assign src_taken = src_start && source_idle && !src_rst;
  assign src_busy = !source_idle;
  assign hold_enable = src_taken && src_load;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      settle_count <= SETTLE_BITS'(SETTLE_CYCLES);
    end else begin
      if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      if (src_taken) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        settle_count <= SETTLE_BITS'(SETTLE_CYCLES);
      end
    end
  end

  lunette_clock_gate u_hold_gate (
    .clk (src_clk),
    .enable (hold_enable),
    .test_enable (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= src_data;
  end

  // destination side
  // The bundle goes straight from the hold register into the capture
  // register, so the crossing is bounded by one max-delay constraint.
  assign capture = request_sync && !acknowledge && !dst_rst;
  assign capture_enable = capture || dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= capture;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  lunette_clock_gate u_capture_gate (
    .clk (dst_clk),
    .enable (capture_enable),
    .test_enable (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else begin
      dst_data <= hold_data;
    end
  end

endmodule
