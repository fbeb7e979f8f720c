// Round-robin arbiter

module lunette_rx_arbiter #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] served,
  output logic [WIDTH-1:0] grant
);

  // Requests above the last served one go first. The caller reports a grant
  // as served once it is used, which may be a cycle after it was given.
  logic [WIDTH-1:0] priority_q;
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;

  // set every bit at and above the lowest set bit, in log depth
  function automatic logic [WIDTH-1:0] fill_up(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] result;
    result = bits;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // keep only the lowest set bit
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] bits);
    return bits & ~(fill_up(bits) << 1);
  endfunction

  assign priority_mask = (|served) ? (fill_up(served) << 1) : priority_q;
  assign masked_request = request & priority_mask;
  assign grant = (|masked_request) ? lowest(masked_request) : lowest(request);

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_q <= '0;
    end else begin
      priority_q <= priority_mask;
    end
  end

endmodule
