// Memory BIST, March C-

module lunette_bist
  import lunette_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             bist_start,
  input  logic             bist_stop,

  // wrapper access
  output bist_req_t        bist_pool,
  output bist_req_t        bist_retry,
  input  logic [4:0][63:0] bist_pool_rdata,
  input  logic [4:0][63:0] bist_retry_rdata,

  // result
  output logic             bist_busy,
  output logic             bist_done,
  output logic [9:0]       bist_result
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int MACROS = 5;

  logic             running;
  logic             finishing;
  logic [2:0]       element;
  logic             second_op;
  logic [7:0]       addr;
  logic             single_op;
  logic             down;
  logic             write;
  logic             value;
  logic             last_addr;
  logic             pool_active;
  logic             pool_enable;
  logic             retry_enable;
  logic             request_write;
  logic             request_value;
  logic [7:0]       request_addr;
  logic             pool_check;
  logic             retry_check;
  logic             drained;
  logic [1:0]       pool_check_delay;
  logic [1:0]       retry_check_delay;
  logic [1:0]       expect_delay;
  logic [MACROS-1:0] pool_fail;
  logic [MACROS-1:0] retry_fail;

  // decode the element {w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0}
  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign write = (element == 3'd0) || second_op;
  assign value = (element == 3'd1 || element == 3'd3) ? second_op
               : (element == 3'd2 || element == 3'd4) ? !second_op
               : 1'b0;
  assign last_addr = down ? (addr == 8'h00) : (addr == 8'hFF);

  // The pool macros have 128 rows and sit out the upper half of each sweep.
  assign pool_active = running && !addr[7];

  // step through the elements
  always_ff @(posedge clk) begin
    if (rst || bist_stop) begin
      running <= 1'b0;
      finishing <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'h00;
    end else if (bist_start) begin
      running <= 1'b1;
      finishing <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'h00;
    end else if (running) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_addr) begin
          addr <= down ? addr - 8'd1 : addr + 8'd1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          finishing <= 1'b1;
        end else begin
          element <= element + 3'd1;
          addr <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
        end
      end
    end else if (finishing && drained) begin
      finishing <= 1'b0;
    end
  end

  // register the requests to all five wrappers of each kind
  always_ff @(posedge clk) begin
    if (rst || bist_stop) begin
      pool_enable <= 1'b0;
      retry_enable <= 1'b0;
    end else begin
      pool_enable <= pool_active;
      retry_enable <= running;
    end
    request_write <= write;
    request_value <= value;
    request_addr <= addr;
  end

  assign bist_pool.enable = pool_enable;
  assign bist_pool.write = request_write;
  assign bist_pool.addr = request_addr;
  assign bist_pool.wdata = {64{request_value}};
  assign bist_retry.enable = retry_enable;
  assign bist_retry.write = request_write;
  assign bist_retry.addr = request_addr;
  assign bist_retry.wdata = {64{request_value}};

  // Compare read data two cycles after the read request.
  assign pool_check = pool_enable && !request_write;
  assign retry_check = retry_enable && !request_write;
  assign drained = !pool_enable && !retry_enable && (pool_check_delay == '0) && (retry_check_delay == '0);

  always_ff @(posedge clk) begin
    if (rst || bist_stop || bist_start) begin
      pool_check_delay <= '0;
      retry_check_delay <= '0;
    end else begin
      pool_check_delay <= {pool_check_delay[0], pool_check};
      retry_check_delay <= {retry_check_delay[0], retry_check};
    end
    expect_delay <= {expect_delay[0], request_value};
  end

  always_ff @(posedge clk) begin
    if (rst || bist_start) begin
      pool_fail <= '0;
      retry_fail <= '0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        if (pool_check_delay[1] && (bist_pool_rdata[i] != {64{expect_delay[1]}})) begin
          pool_fail[i] <= 1'b1;
        end
        if (retry_check_delay[1] && (bist_retry_rdata[i] != {64{expect_delay[1]}})) begin
          retry_fail[i] <= 1'b1;
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst || bist_start || bist_stop) begin
      bist_done <= 1'b0;
    end else if (finishing && drained) begin
      bist_done <= 1'b1;
    end
  end

  assign bist_busy = running || finishing;
  assign bist_result = {retry_fail, pool_fail};

endmodule
