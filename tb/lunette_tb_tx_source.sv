// Protocol-layer transmit source

module lunette_tb_tx_source
  import lunette_tb_pkg::*;
(
  input  logic         link_clk,
  input  logic [31:0]  cycle,

  // protocol transmit port of the block
  output logic [3:0]   pl_tx_valid,
  output logic [287:0] pl_tx_flit,
  input  logic         pl_tx_ready,
  input  logic [12:0]  pl_tx_credit,

  // accepted flits, for the transmit scoreboard
  output logic [3:0]   push_valid,
  output logic [287:0] push_flit,
  output logic [127:0] push_cycle,
  output logic [7:0]   push_slot
);

  localparam int LOW_FLAG = 1;
  localparam int SECOND_OF_CLASS = 2;
  localparam int BEYOND_WIDTH = 3;
  localparam int NULL_VN = 4;

  // traffic, written by the testbench
  int         rate = 0;
  int         weight [3] = '{0, 0, 100};
  logic [5:0] classes = 6'h3F;
  int         slots = 4;
  int         inject = 0;
  int         inject_type = -1;
  bit         active = 1'b0;
  int         single_group = 0;
  bit         fill_beyond = 1'b0;

  // results
  int         accepted = 0;
  int         errors_accepted = 0;
  int         error_groups_accepted = 0;
  int         escape_accepted = 0;
  int         vna_accepted = 0;

  logic [12:0] credit_q = '0;
  logic [3:0]  error_slots;
  int          group_inject;

  // a flit of a given type with random link-owned bits, which the block ignores
  function automatic logic [71:0] flit_of_type(input int credit_kind);
    logic [71:0] p;
    if (credit_kind == 0) begin
      p = random_body(VNA, 3'($urandom_range(5)));
      while (!classes[p[66:64]]) begin
        p = random_body(VNA, 3'($urandom_range(5)));
      end
    end else begin
      p = random_body(2'((credit_kind - 1) / 6), 3'((credit_kind - 1) % 6));
    end
    p[71:69] = 3'($urandom_range(7));
    return p;
  endfunction

  function automatic int pick_type(input logic [12:0] allowed, input logic [12:0] used);
    int pick;
    int choices [$];
    if (weight[2] > 0 && allowed[0]) begin
      choices.push_back(0);
    end
    for (int x = 1; x < 13; x++) begin
      int v;
      v = (x - 1) / 6;
      if (weight[v] > 0 && allowed[x] && !used[x] && classes[(x - 1) % 6]) begin
        choices.push_back(x);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    if (choices[0] == 0 && choices.size() > 1) begin
      pick = $urandom_range(weight[0] + weight[1] + weight[2] - 1);
      if (pick < weight[2]) begin
        return 0;
      end
      return choices[1 + $urandom_range(choices.size() - 2)];
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  always @(posedge link_clk) begin
    logic [3:0] valid;
    logic [287:0] flits;
    logic [12:0] used;
    int count;

    // acceptance of the group shown in the cycle that just ended
    push_valid <= '0;
    if (active && pl_tx_valid[0] && pl_tx_ready) begin
      logic [3:0] pv;
      logic [287:0] pf;
      logic [7:0] ps;
      int n;
      pv = '0;
      pf = '0;
      ps = '0;
      n = 0;
      for (int k = 0; k < 4; k++) begin
        if (pl_tx_valid[k]) begin
          if (error_slots[k]) begin
            errors_accepted++;
            refused_payload[pl_tx_flit[72*k +: 69]] = 1'b1;
          end else begin
            pv[n] = 1'b1;
            pf[72*n +: 72] = pl_tx_flit[72*k +: 72];
            ps[2*n +: 2] = 2'(k);
            n++;
            accepted++;
            if (pl_tx_flit[72*k + 67 +: 2] == VNA) begin
              vna_accepted++;
            end else begin
              escape_accepted++;
            end
          end
        end
      end
      if ((pl_tx_valid & error_slots) != 0) begin
        error_groups_accepted++;
      end
      if (group_inject != 0 && inject == group_inject) begin
        inject = 0;
      end
      if (n > 0) begin
        single_group = 0;
      end
      push_valid <= pv;
      push_flit <= pf;
      push_cycle <= {4{cycle}};
      push_slot <= ps;
    end

    // a new group each cycle, typed by the credit flags of two cycles before it shows
    valid = '0;
    flits = '0;
    used = '0;
    count = 0;
    error_slots = '0;
    group_inject = 0;
    for (int k = 0; k < slots; k++) begin
      int x;
      if (single_group > 0 ? k >= single_group : (rate == 0 || $urandom_range(99) >= rate)) begin
        break;
      end
      x = pick_type(credit_q, used);
      if (x < 0) begin
        break;
      end
      if (x > 0) begin
        used[x] = 1'b1;
      end
      flits[72*k +: 72] = flit_of_type(x);
      valid[k] = 1'b1;
      count++;
    end

    // valid bits past the width in every full group, each a protocol error
    if (fill_beyond && count == slots) begin
      for (int k = slots; k < 4; k++) begin
        flits[72*k +: 72] = flit_of_type(0);
        valid[k] = 1'b1;
        error_slots[k] = 1'b1;
      end
    end

    // protocol errors on request
    case (inject)
      LOW_FLAG: begin
        int x;
        x = -1;
        if (inject_type >= 0 && !credit_q[inject_type]) begin
          x = inject_type;
        end
        if (x >= 0 && count < slots) begin
          flits[72*count +: 72] = flit_of_type(x);
          valid[count] = 1'b1;
          error_slots[count] = 1'b1;
          group_inject = inject;
        end
      end
      SECOND_OF_CLASS: begin
        if (inject_type > 0 && credit_q[inject_type] && count + 2 <= slots && !used[inject_type]) begin
          flits[72*count +: 72] = flit_of_type(inject_type);
          flits[72*(count + 1) +: 72] = flit_of_type(inject_type);
          valid[count] = 1'b1;
          valid[count + 1] = 1'b1;
          error_slots[count + 1] = 1'b1;
          group_inject = inject;
        end
      end
      BEYOND_WIDTH: begin
        if (slots < 4 && count == slots) begin
          flits[72*slots +: 72] = flit_of_type(0);
          valid[slots] = 1'b1;
          error_slots[slots] = 1'b1;
          group_inject = inject;
        end
      end
      NULL_VN: begin
        if (count < slots) begin
          flits[72*count +: 72] = flit_of_type(0);
          flits[72*count + 67 +: 2] = VN_NULL;
          valid[count] = 1'b1;
          error_slots[count] = 1'b1;
          group_inject = inject;
        end
      end
      default: ;
    endcase

    pl_tx_valid <= valid;
    pl_tx_flit <= flits;
    credit_q <= pl_tx_credit;
  end

endmodule
