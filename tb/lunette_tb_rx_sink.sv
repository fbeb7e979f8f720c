// Protocol-layer receive sink

module lunette_tb_rx_sink
  import lunette_tb_pkg::*;
(
  input  logic         link_clk,
  input  logic [31:0]  cycle,

  // protocol receive port of the block
  input  logic [3:0]   pl_rx_valid,
  input  logic [287:0] pl_rx_flit,
  output logic [5:0]   pl_rx_ready,

  // delivered flits, for the receive scoreboard
  output logic [3:0]   pop_valid,
  output logic [287:0] pop_flit,
  output logic [127:0] pop_cycle,
  output logic [7:0]   pop_slot,

  // running counts of delivered flits, for the far end's credit checks
  output logic [31:0]  vna_delivered,
  output logic [59:0]  vn_delivered
);

  // behaviour, written by the testbench
  int         ready_percent = 100;
  logic [5:0] hold = '0;
  int         slots = 4;
  bit         check = 1'b0;

  // results
  int delivered = 0;
  int class_delivered [6] = '{0, 0, 0, 0, 0, 0};
  int vna_count = 0;
  int vn_count [2][6];

  logic [5:0] ready_q [4];

  initial begin
    vna_delivered = '0;
    vn_delivered = '0;
    pl_rx_ready = '0;
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        vn_count[v][c] = 0;
      end
    end
  end

  always @(posedge link_clk) begin
    logic [5:0] ready;
    logic [3:0] pv;
    logic [287:0] pf;
    logic [7:0] ps;
    pv = '0;
    pf = '0;
    ps = '0;

    // checks of the group shown in the cycle that just ended
    if (check) begin
      if (!(pl_rx_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        tb_error($sformatf("receive sink: valid slots %b are not contiguous from slot 0", pl_rx_valid));
      end
      if ((pl_rx_valid & ~width_mask(slots == 4 ? 2'd0 : slots == 2 ? 2'd1 : 2'd2)) != 0) begin
        tb_error($sformatf("receive sink: valid slots %b beyond the width of %0d slots", pl_rx_valid, slots));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (check && pl_rx_valid[k]) begin
        logic [71:0] f;
        f = pl_rx_flit[72*k +: 72];
        begin
          if (f[71:69] != 3'b000) begin
            tb_error($sformatf("receive sink: link-owned bits %b set in delivered flit %h", f[71:69], f));
          end
          if (f[66:64] <= 3'd5 && !ready_q[3][f[66:64]]) begin
            tb_error($sformatf("receive sink: class %0d flit %h shown without ready four cycles before", f[66:64], f));
          end
        end
        pv[k] = 1'b1;
        pf[72*k +: 72] = f;
        ps[2*k +: 2] = 2'(k);
        delivered++;
        if (f[66:64] <= 3'd5) begin
          class_delivered[f[66:64]]++;
          if (f[68:67] == VNA) begin
            vna_count++;
          end else if (f[68:67] != VN_NULL) begin
            vn_count[f[67]][f[66:64]]++;
          end
        end
      end
    end
    pop_valid <= pv;
    pop_flit <= pf;
    pop_cycle <= {4{cycle}};
    pop_slot <= ps;
    vna_delivered <= 32'(vna_count);
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        vn_delivered[5 * (6 * v + c) +: 5] <= 5'(vn_count[v][c]);
      end
    end

    // ready history, oldest in ready_q[3]
    ready_q[3] <= ready_q[2];
    ready_q[2] <= ready_q[1];
    ready_q[1] <= ready_q[0];
    ready_q[0] <= pl_rx_ready;

    for (int c = 0; c < 6; c++) begin
      ready[c] = !hold[c] && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    end
    pl_rx_ready <= ready;
  end

endmodule
