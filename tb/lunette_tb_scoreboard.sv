// Flit scoreboard, in order per virtual network and class

module lunette_tb_scoreboard
  import lunette_tb_pkg::*;
#(
  parameter string NAME = "scoreboard"
) (
  input  logic         link_clk,

  // flits as sent
  input  logic [3:0]   push_valid,
  input  logic [287:0] push_flit,
  input  logic [127:0] push_cycle,
  input  logic [7:0]   push_slot,

  // flits as delivered
  input  logic [3:0]   pop_valid,
  input  logic [287:0] pop_flit,
  input  logic [127:0] pop_cycle,
  input  logic [7:0]   pop_slot
);

  typedef struct {
    logic [68:0] payload;
    int          stamp;
    int          slot;
    bit          droppable;
    bit          measured;
  } entry_t;

  entry_t queues [32][$];
  int          forgotten [logic [68:0]];
  bit          delivered [logic [68:0]];

  // controls, written by the testbench
  bit measure = 1'b0;
  bit loss_window = 1'b0;
  int latency_limit = 1000000;
  int latency_exact = -1;
  bit check_slot = 1'b0;
  logic [31:0] measure_streams = '1;

  // results
  int pushed = 0;
  int popped = 0;
  int lost = 0;
  int latency_max = 0;
  int latency_min = 1000000;
  int latency_count = 0;

  task automatic open_loss_window();
    for (int s = 0; s < 32; s++) begin
      foreach (queues[s][i]) begin
        queues[s][i].droppable = 1'b1;
      end
    end
    loss_window = 1'b1;
  endtask

  task automatic close_loss_window();
    loss_window = 1'b0;
  endtask

  task automatic start_measure(input int limit, input int exact, input bit slot_rule);
    latency_max = 0;
    latency_min = 1000000;
    latency_count = 0;
    latency_limit = limit;
    latency_exact = exact;
    check_slot = slot_rule;
    measure = 1'b1;
  endtask

  task automatic stop_measure();
    measure = 1'b0;
  endtask

  // flits not yet delivered that must still arrive
  function automatic int pending();
    int count;
    count = 0;
    for (int s = 0; s < 32; s++) begin
      foreach (queues[s][i]) begin
        if (!queues[s][i].droppable) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // flits that a state loss allowed to vanish
  task automatic forget_droppable();
    for (int s = 0; s < 32; s++) begin
      entry_t kept [$];
      kept.delete();
      foreach (queues[s][i]) begin
        if (queues[s][i].droppable) begin
          lost++;
          forgotten[queues[s][i].payload] = queues[s][i].stamp;
        end else begin
          kept.push_back(queues[s][i]);
        end
      end
      queues[s] = kept;
    end
  endtask

  task automatic report_pending();
    for (int s = 0; s < 32; s++) begin
      if (queues[s].size() > 0) begin
        $display("%s: VN %0d class %0d holds %0d flits, first %h", NAME, s / 8, s % 8,
                 queues[s].size(), queues[s][0].payload);
      end
    end
  endtask

  always @(posedge link_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push_valid[k]) begin
        entry_t e;
        e.payload = push_flit[72*k +: 69];
        e.stamp = int'(push_cycle[32*k +: 32]);
        e.slot = int'(push_slot[2*k +: 2]);
        e.droppable = loss_window;
        e.measured = measure && measure_streams[stream_of(push_flit[72*k +: 72])];
        queues[stream_of(push_flit[72*k +: 72])].push_back(e);
        payload_origin[e.payload] = NAME;
        pushed++;
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (pop_valid[k]) begin
        logic [71:0] f;
        int s;
        int latency;
        f = pop_flit[72*k +: 72];
        s = stream_of(f);
        if (f[68:67] == VN_NULL || f[66:64] > 3'd5) begin
          tb_error($sformatf("%s: delivered a flit of no stream, %h", NAME, f));
          continue;
        end

        // entries that a state loss made droppable may be skipped, nothing else
        while (queues[s].size() > 0 && queues[s][0].payload != f[68:0] && queues[s][0].droppable) begin
          forgotten[queues[s][0].payload] = queues[s][0].stamp;
          void'(queues[s].pop_front());
          lost++;
        end
        if (forgotten.exists(f[68:0])) begin
          tb_error($sformatf("%s: delivered %h, sent at cycle %0d before a state loss that should have dropped it",
                             NAME, f, forgotten[f[68:0]]));
          if (queues[s].size() > 0 && queues[s][0].payload != f[68:0]) begin
            continue;
          end
        end
        if (queues[s].size() == 0) begin
          tb_error($sformatf("%s: %s flit %h (VN %0d class %0d)", NAME,
                             delivered.exists(f[68:0]) ? "repeated"
                             : refused_payload.exists(f[68:0]) ? "protocol-error" : "unexpected",
                             f, f[68:67], f[66:64]));
          continue;
        end
        if (queues[s][0].payload != f[68:0]) begin
          int position;
          position = -1;
          foreach (queues[s][i]) begin
            if (position < 0 && queues[s][i].payload == f[68:0]) begin
              position = i;
            end
          end
          tb_error($sformatf("%s: VN %0d class %0d delivered %h, expected %h (%s)", NAME, f[68:67], f[66:64],
                             f[68:0], queues[s][0].payload,
                             position >= 0 ? $sformatf("%0d places early", position)
                             : delivered.exists(f[68:0]) ? "delivered before"
                             : refused_payload.exists(f[68:0]) ? "presented as a protocol error"
                             : payload_origin.exists(f[68:0]) ? {"sent on the ", payload_origin[f[68:0]], " side"}
                             : "never sent"));
          void'(queues[s].pop_front());
          continue;
        end
        popped++;
        delivered[f[68:0]] = 1'b1;
        if (queues[s][0].measured && measure) begin
          latency = int'(pop_cycle[32*k +: 32]) - queues[s][0].stamp;
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_limit) begin
            tb_error($sformatf("%s: latency %0d cycles for %h, limit %0d", NAME, latency, f, latency_limit));
          end
          if (latency_exact >= 0 && latency != latency_exact) begin
            tb_error($sformatf("%s: latency %0d cycles for %h, expected %0d", NAME, latency, f, latency_exact));
          end
          if (check_slot && int'(pop_slot[2*k +: 2]) != queues[s][0].slot) begin
            tb_error($sformatf("%s: flit %h left in slot %0d, accepted in slot %0d", NAME, f,
                               pop_slot[2*k +: 2], queues[s][0].slot));
          end
        end
        void'(queues[s].pop_front());
      end
    end
  end

endmodule
