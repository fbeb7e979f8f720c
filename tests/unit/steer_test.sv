// Receive steering unit test

`timescale 1ns / 1ps

module steer_test;
  import lunette_pkg::*;

  parameter int DEPTH = 8;

  logic                 clk;
  logic                 rst;
  link_config_t         link_config;
  logic                 state_reset;
  rx_deliver_t          rx_deliver;
  logic [3:0]           pl_rx_valid;
  logic [287:0]         pl_rx_flit;
  logic [5:0]           pl_rx_ready;
  logic [2:0]           vna_release;
  logic [1:0][5:0][2:0] vn_release;
  bist_req_t            bist_pool;
  logic [4:0][63:0]     bist_pool_rdata;
  logic                 parity_error;

  lunette_rx_steer #(
    .VN_QUEUE_DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .link_config     (link_config),
    .state_reset     (state_reset),
    .rx_deliver      (rx_deliver),
    .pl_rx_valid     (pl_rx_valid),
    .pl_rx_flit      (pl_rx_flit),
    .pl_rx_ready     (pl_rx_ready),
    .vna_release     (vna_release),
    .vn_release      (vn_release),
    .bist_pool       (bist_pool),
    .bist_pool_rdata (bist_pool_rdata),
    .parity_error    (parity_error)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // scoreboard
  longint      now;
  int          errors;
  logic [5:0]  ready_ring [16];
  // Flits sent and not yet shown, per stream. These are fixed rings
  // because arrays of queues are mishandled by the simulator in use.
  logic [68:0] expected [18][1024];
  int          expected_head [18];
  int          expected_size [18];
  int          vna_credit;
  int          vn_credit [12];
  longint      shown_flits;
  int          parity_pulses;
  longint      whole_due;
  int          whole_size;
  int          whole_groups;

  // measurement window
  bit          window_on;
  longint      window_cycles;
  longint      window_flits;
  longint      window_reads;
  longint      window_writes;
  int          staged_peak;
  int          staged_total;
  bit          debug_on;
  longint      debug_from;
  int          rows_written;

  // traffic generator settings
  bit          random_on;
  int          group_percent;
  int          slot_percent;
  int          weight_vn0;
  int          weight_vn1;
  int          weight_vna;
  logic [5:0]  class_enable;
  logic [3:0]       directed_valid [$];
  logic [3:0][71:0] directed_flit [$];

  // protocol layer ready settings
  bit          ready_random;
  logic [5:0]  ready_fixed;
  int          ready_high_max;
  int          ready_low_max;
  int          ready_timer [6];

  longint unsigned rng_state;

  // step the xorshift generator
  function automatic logic [63:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  // draw a number below the bound
  function automatic int random_below(int bound);
    return int'(random_word() % 64'(bound));
  endfunction

  function automatic int width_flits();
    case (link_config.width)
      WIDTH_HALF: return 2;
      WIDTH_QUARTER: return 1;
      default: return 4;
    endcase
  endfunction

  // build a protocol flit with random link bits, which must read back as 0
  function automatic logic [71:0] make_flit(int stream);
    logic [71:0] flit;
    flit[71] = 1'b0;
    flit[70] = 1'(random_below(2));
    flit[69] = 1'(random_below(2));
    flit[68:67] = 2'(stream / 6);
    flit[66:64] = 3'(stream % 6);
    flit[63:0] = random_word();
    return flit;
  endfunction

  function automatic bit credit_free(int stream);
    return (stream < 12) ? (vn_credit[stream] > 0) : (vna_credit > 0);
  endfunction

  function automatic void take_credit(int stream);
    if (stream < 12) begin
      vn_credit[stream]--;
    end else begin
      vna_credit--;
    end
  endfunction

  function automatic logic [68:0] expected_front(int stream);
    return expected[stream][expected_head[stream]];
  endfunction

  function automatic void expected_push(int stream, logic [68:0] flit);
    expected[stream][(expected_head[stream] + expected_size[stream]) % 1024] = flit;
    expected_size[stream]++;
  endfunction

  function automatic void expected_pop(int stream);
    expected_head[stream] = (expected_head[stream] + 1) % 1024;
    expected_size[stream]--;
  endfunction

  function automatic bit model_empty();
    for (int s = 0; s < 18; s++) begin
      if (expected_size[s] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int model_count();
    int total;
    total = 0;
    for (int s = 0; s < 18; s++) begin
      total += expected_size[s];
    end
    return total;
  endfunction

  // pick a stream with credit left, or -1
  function automatic int pick_stream();
    int network;
    int class_index;
    int draw;
    int total;
    total = weight_vn0 + weight_vn1 + weight_vna;
    draw = random_below(total);
    network = (draw < weight_vn0) ? 0 : ((draw < weight_vn0 + weight_vn1) ? 1 : 2);
    for (int tries = 0; tries < 12; tries++) begin
      class_index = random_below(6);
      if (class_enable[class_index] && credit_free(6 * network + class_index)) begin
        return 6 * network + class_index;
      end
    end
    return -1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR cycle %0d: %s", now, message);
    end
  endtask

  // forget all stored flits, as a state reset does
  task automatic clear_model();
    for (int s = 0; s < 18; s++) begin
      expected_head[s] = 0;
      expected_size[s] = 0;
    end
    vna_credit = VNA_CREDITS;
    for (int q = 0; q < 12; q++) begin
      vn_credit[q] = DEPTH;
    end
  endtask

  // check the flits shown in the cycle that ends now
  task automatic check_output();
    logic [71:0]          flit;
    int                   stream;
    int                   shown;
    logic [2:0]           vna_count;
    logic [1:0][5:0][2:0] vn_count;
    shown = 0;
    vna_count = '0;
    vn_count = '0;
    if (!(pl_rx_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("valid slots %b not contiguous", pl_rx_valid));
    end
    if ($countones(pl_rx_valid) > width_flits()) begin
      fail($sformatf("%0d flits shown at width %0d", $countones(pl_rx_valid), width_flits()));
    end
    for (int m = 0; m < 4; m++) begin
      if (pl_rx_valid[m]) begin
        flit = pl_rx_flit[72*m +: 72];
        shown++;
        if (flit[71:69] != 3'b000) begin
          fail($sformatf("slot %0d link bits %b not cleared", m, flit[71:69]));
        end
        if ((flit[68:67] == VN_NULL) || (flit[66:64] > 3'd5)) begin
          fail($sformatf("slot %0d header %h not a protocol flit", m, flit[71:64]));
          continue;
        end
        if ((now >= 4) && !ready_ring[(now - 4) % 16][flit[66:64]]) begin
          fail($sformatf("class %0d shown without ready four cycles earlier", flit[66:64]));
        end
        stream = 6 * int'(flit[68:67]) + int'(flit[66:64]);
        if (expected_size[stream] == 0) begin
          fail($sformatf("stream %0d shows a flit that was never sent", stream));
        end else begin
          if (expected_front(stream) != flit[68:0]) begin
            fail($sformatf("stream %0d out of order: got %h, expected %h", stream, flit[68:0], expected_front(stream)));
          end
          expected_pop(stream);
        end
        if (flit[68:67] == VN_VNA) begin
          vna_count = vna_count + 1'b1;
        end else begin
          vn_count[flit[67]][flit[66:64]] = vn_count[flit[67]][flit[66:64]] + 1'b1;
        end
      end
    end
    if (vna_release != vna_count) begin
      fail($sformatf("vna_release %0d for %0d VNA flits shown", vna_release, vna_count));
    end
    if (vn_release != vn_count) begin
      fail("vn_release does not match the VN0 and VN1 flits shown");
    end
    vna_credit += int'(vna_release);
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        vn_credit[6*v + c] += int'(vn_release[v][c]);
      end
    end
    if (parity_error) begin
      parity_pulses++;
    end
    if (whole_due == now) begin
      whole_groups++;
      if (shown != whole_size) begin
        fail($sformatf("group of %0d flits with empty classes left %0d in its first cycle", whole_size, shown));
      end
    end
    shown_flits += shown;
    if (window_on && debug_on && (now >= debug_from) && (now < debug_from + 40)) begin
      $display("  trace %0d: shown %0d grant %b first %0d second %0d nonempty %b staged %p write %0d/%0d stage %0d/%0d stored %h busy %b",
               now, shown, dut.u_pool.grant, dut.u_pool.first_valid, dut.u_pool.second_valid, dut.u_pool.nonempty,
               dut.u_staging.class_count, dut.u_staging.write_request, dut.u_staging.write_class,
               dut.u_pool.stage_valid, dut.u_pool.stage_class, dut.stored_choice, dut.pool_busy);
    end
    if (window_on && (shown < width_flits()) && debug_on) begin
      $display("  short cycle %0d: %0d shown, pool read %0d, other waiting %0d, streak %0d, staged %p, busy %b, ready %b",
               now, shown, dut.u_pool.second_valid, dut.u_pool.stream_waiting, dut.u_pool.streak,
               dut.u_staging.class_count, dut.u_pool.class_busy, dut.ready_late);
    end
    if (window_on) begin
      window_cycles++;
      window_flits += shown;
      window_reads += dut.u_pool.read_go ? 1 : 0;
      window_writes += dut.u_pool.stage_valid ? 1 : 0;
    end
  endtask

  // scoreboard on the rising edge
  always @(posedge clk) begin
    if (!rst) begin
      ready_ring[now % 16] = pl_rx_ready;
      check_output();
      if (state_reset) begin
        clear_model();
      end
    end
    now = now + 1;
  end

  // put one group into the scoreboard, charging credit unless already taken
  task automatic send(input rx_deliver_t group, input bit charge);
    bit whole;
    int size;
    int stream;
    whole = model_empty() && (now >= 3);
    size = 0;
    for (int k = 0; k < 4; k++) begin
      if (group.valid[k]) begin
        stream = 6 * int'(group.flit[k][68:67]) + int'(group.flit[k][66:64]);
        size++;
        if (!ready_ring[(now - 3) % 16][group.flit[k][66:64]]) begin
          whole = 1'b0;
        end
        if (charge) begin
          if (!credit_free(stream)) begin
            fail($sformatf("test sent stream %0d without credit", stream));
          end
          take_credit(stream);
        end
        expected_push(stream, group.flit[k][68:0]);
      end
    end
    if (whole && (size > 0)) begin
      whole_due = now + 1;
      whole_size = size;
    end
  endtask

  // drive arrivals and ready on the falling edge
  always @(negedge clk) begin
    rx_deliver_t group;
    int stream;
    bit charge;
    group = '0;
    charge = 1'b1;
    if (!rst && !state_reset) begin
      if (directed_valid.size() != 0) begin
        group.valid = directed_valid.pop_front();
        group.flit = directed_flit.pop_front();
      end else if (random_on && (random_below(100) < group_percent)) begin
        charge = 1'b0;
        for (int k = 0; k < width_flits(); k++) begin
          if (random_below(100) < slot_percent) begin
            stream = pick_stream();
            if (stream >= 0) begin
              take_credit(stream);
              group.valid[k] = 1'b1;
              group.flit[k] = make_flit(stream);
            end
          end
        end
      end
      send(group, charge);
    end
    rx_deliver = group;
    if (ready_random) begin
      for (int c = 0; c < 6; c++) begin
        if (ready_timer[c] <= 0) begin
          pl_rx_ready[c] = !pl_rx_ready[c];
          ready_timer[c] = 1 + random_below(pl_rx_ready[c] ? ready_high_max : ready_low_max);
        end else begin
          ready_timer[c]--;
        end
      end
    end else begin
      pl_rx_ready = ready_fixed;
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // queue a directed group of streams, -1 for an empty slot
  task automatic queue_group(input int s0, input int s1, input int s2, input int s3);
    int streams [4];
    logic [3:0]       valid;
    logic [3:0][71:0] flit;
    streams = '{s0, s1, s2, s3};
    valid = '0;
    flit = '0;
    for (int k = 0; k < 4; k++) begin
      if (streams[k] >= 0) begin
        valid[k] = 1'b1;
        flit[k] = make_flit(streams[k]);
      end
    end
    directed_valid.push_back(valid);
    directed_flit.push_back(flit);
  endtask

  task automatic stop_traffic();
    random_on = 1'b0;
    ready_random = 1'b0;
    while (directed_valid.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // stop traffic, open every class and wait for the scoreboard to empty
  task automatic drain(input string name);
    int waited;
    stop_traffic();
    ready_fixed = '1;
    waited = 0;
    while (!model_empty() && (waited < 2000)) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);
    if (!model_empty()) begin
      fail($sformatf("%s: %0d flits never delivered", name, model_count()));
    end
  endtask

  task automatic pulse_state_reset();
    @(negedge clk);
    state_reset = 1'b1;
    @(negedge clk);
    state_reset = 1'b0;
  endtask

  task automatic set_width(input logic [1:0] width);
    link_config.width = width;
  endtask

  // watch the staging store
  always @(posedge clk) begin
    staged_total = 0;
    for (int c = 0; c < 6; c++) begin
      staged_total += int'(dut.u_staging.class_count[c]);
    end
    if (staged_total > staged_peak) begin
      staged_peak = staged_total;
    end
    if (staged_total > 22) begin
      fail($sformatf("staging holds %0d flits", staged_total));
    end
  end

  // count test results
  int passed;
  int failed;
  int errors_before;

  task automatic begin_test(input string name);
    $display("test %s", name);
    errors_before = errors;
  endtask

  task automatic end_test(input string name);
    if (errors == errors_before) begin
      passed++;
      $display("  pass %s", name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // one class piles up staged flits while no pool row is free
  int class0_peak;
  always @(posedge clk) begin
    if (!rst && (int'(dut.u_staging.class_count[0]) > class0_peak)) begin
      class0_peak = int'(dut.u_staging.class_count[0]);
    end
  end

  task automatic test_full_pool_quarter();
    int rows [6];
    int left [6];
    int sent;
    begin_test("full_pool_quarter");
    set_width(WIDTH_QUARTER);
    ready_fixed = '0;
    wait_cycles(6);
    rows = '{21, 21, 21, 21, 22, 22};
    for (int c = 0; c < 6; c++) left[c] = 4 * rows[c];
    sent = 0;
    while (sent < 512) begin
      for (int c = 0; c < 6; c++) begin
        if (left[c] > 0) begin
          queue_group(12 + c, -1, -1, -1);
          left[c]--;
          sent++;
        end
      end
    end
    stop_traffic();
    wait_cycles(20);
    $display("  pool free rows %0d, free_any %0d, staged %0d, credit %0d", dut.u_pool.free_count, dut.u_pool.free_any, staged_total, vna_credit);
    for (int c = 0; c < 6; c++) begin
      ready_fixed = 6'(1 << c);
      wait_cycles(3);
      ready_fixed = '0;
      wait_cycles(10);
    end
    wait_cycles(10);
    $display("  head offsets %p, credit %0d, free_any %0d", dut.u_pool.offset, vna_credit, dut.u_pool.free_any);
    class0_peak = 0;
    sent = vna_credit;
    for (int i = 0; i < sent; i++) begin
      queue_group(12, -1, -1, -1);
    end
    stop_traffic();
    wait_cycles(10);
    $display("  class 0 staged peak %0d after %0d arrivals, free_any %0d, staged %p", class0_peak, sent, dut.u_pool.free_any, dut.u_staging.class_count);
    if (class0_peak < 18) begin
      fail($sformatf("full-pool corner reached only %0d staged flits of one class", class0_peak));
    end
    drain("full_pool_quarter");
    end_test("full_pool_quarter");
  endtask

  // R4: a group whose classes are all empty and ready leaves whole
  task automatic test_bypass_group();
    int groups_before;
    begin_test("bypass_group");
    set_width(WIDTH_FULL);
    ready_fixed = '1;
    wait_cycles(6);
    groups_before = whole_groups;
    queue_group(6 * 2 + 0, 6 * 0 + 1, 6 * 0 + 2, 6 * 1 + 3);
    wait_cycles(3);
    queue_group(6 * 2 + 4, -1, 6 * 1 + 5, -1);
    wait_cycles(3);
    queue_group(6 * 0 + 0, 6 * 0 + 0, 6 * 0 + 0, 6 * 0 + 0);
    wait_cycles(3);
    queue_group(6 * 2 + 1, 6 * 2 + 1, 6 * 2 + 1, 6 * 2 + 1);
    wait_cycles(6);
    if (whole_groups - groups_before != 4) begin
      fail($sformatf("only %0d of 4 groups were checked for bypass", whole_groups - groups_before));
    end
    drain("bypass_group");
    end_test("bypass_group");
  endtask

  // S1: five classes with three staged flits, then four full groups
  task automatic test_s1();
    localparam int A = 12;
    localparam int B = 13;
    localparam int C = 14;
    localparam int D = 15;
    localparam int E = 16;
    begin_test("s1_staging_peak");
    set_width(WIDTH_FULL);
    ready_fixed = '0;
    wait_cycles(6);
    queue_group(A, A, A, B);
    queue_group(B, B, C, C);
    queue_group(C, D, D, D);
    queue_group(E, E, E, -1);
    wait_cycles(6);
    if (staged_total != 15) begin
      fail($sformatf("%0d flits staged before the arrivals, expected 15", staged_total));
    end
    staged_peak = 0;
    queue_group(A, B, C, D);
    queue_group(B, C, D, E);
    queue_group(C, D, E, E);
    queue_group(D, D, E, E);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #0.1;
      $display("  cycle %0d: %0d staged, %0d pool rows written so far", i, staged_total, rows_written);
    end
    $display("  peak staged %0d of 22", staged_peak);
    if (model_count() != 31) begin
      fail($sformatf("%0d flits held, expected 31", model_count()));
    end
    drain("s1");
    end_test("s1_staging_peak");
  endtask

  // R1: one class held off while another class drains from the pool
  task automatic test_held_class();
    int waited;
    begin_test("held_class");
    set_width(WIDTH_FULL);
    ready_fixed = '0;
    wait_cycles(6);
    for (int i = 0; i < 10; i++) begin
      queue_group(12, 12, 12, 12);
    end
    for (int i = 0; i < 2; i++) begin
      queue_group(15, 15, 15, 15);
    end
    queue_group(15, 12, 15, -1);
    wait_cycles(20);
    ready_fixed = 6'b001000;
    waited = 0;
    while ((expected_size[15] != 0) && (waited < 50)) begin
      @(negedge clk);
      waited++;
    end
    if (expected_size[15] != 0) begin
      fail("DRS flits stuck behind held HOM flits");
    end
    $display("  DRS drained in %0d cycles with HOM held, %0d HOM flits waiting", waited, expected_size[12]);
    drain("held_class");
    end_test("held_class");
  endtask

  // R3: a single staged flit leaves while other classes keep the pool busy
  task automatic test_single_flit(input int lone_stream);
    int waited;
    begin_test($sformatf("single_flit_stream_%0d", lone_stream));
    set_width(WIDTH_FULL);
    ready_fixed = '0;
    wait_cycles(6);
    class_enable = 6'b111110;
    weight_vn0 = 0;
    weight_vn1 = 0;
    weight_vna = 1;
    group_percent = 100;
    slot_percent = 100;
    random_on = 1'b1;
    wait_cycles(20);
    queue_group(lone_stream, -1, -1, -1);
    wait_cycles(10);
    ready_fixed = '1;
    waited = 0;
    while ((expected_size[lone_stream] != 0) && (waited < 200)) begin
      @(negedge clk);
      waited++;
    end
    if (expected_size[lone_stream] != 0) begin
      fail("single stored flit not delivered within 200 cycles");
    end
    $display("  lone flit delivered %0d cycles after ready, %0d flits backlogged", waited, model_count());
    drain("single_flit");
    class_enable = '1;
    end_test($sformatf("single_flit_stream_%0d", lone_stream));
  endtask

  // sustained VNA traffic through a pool backlog
  task automatic test_sustained(input logic [1:0] width);
    real rate;
    int  flits;
    string name;
    name = $sformatf("sustained_width_%0d", 4 >> width);
    begin_test(name);
    set_width(width);
    flits = width_flits();
    ready_fixed = '0;
    wait_cycles(6);
    class_enable = '1;
    weight_vn0 = 0;
    weight_vn1 = 0;
    weight_vna = 1;
    group_percent = 100;
    slot_percent = 100;
    random_on = 1'b1;
    wait_cycles(40);
    ready_fixed = '1;
    wait_cycles(20);
    window_cycles = 0;
    window_flits = 0;
    window_reads = 0;
    window_writes = 0;
    window_on = 1'b1;
    wait_cycles(2000);
    window_on = 1'b0;
    rate = real'(window_flits) / real'(window_cycles);
    $display("  %0d flits in %0d cycles: %.3f flits per cycle, pool reads in %0d cycles, row writes in %0d, backlog %0d flits",
             window_flits, window_cycles, rate, window_reads, window_writes, model_count());
    if (window_flits != longint'(flits) * window_cycles) begin
      fail($sformatf("sustained rate %.3f below %0d flits per cycle", rate, flits));
    end
    drain(name);
    set_width(WIDTH_FULL);
    end_test(name);
  endtask

  // a flipped bit in a pool row raises parity and is delivered as read
  task automatic test_parity();
    logic [6:0]  row;
    logic [68:0] flipped;
    int          pulses_before;
    begin_test("parity");
    set_width(WIDTH_FULL);
    ready_fixed = 6'b111011;
    wait_cycles(6);
    queue_group(14, 14, 14, 14);
    wait_cycles(8);
    row = dut.u_pool.head[2];
    dut.u_pool.g_ram[0].u_ram.u_macro.mem[row][5] = !dut.u_pool.g_ram[0].u_ram.u_macro.mem[row][5];
    flipped = expected_front(14);
    flipped[5] = !flipped[5];
    expected[14][expected_head[14]] = flipped;
    pulses_before = parity_pulses;
    ready_fixed = '1;
    wait_cycles(10);
    if (parity_pulses - pulses_before != 1) begin
      fail($sformatf("%0d parity pulses for one flipped bit", parity_pulses - pulses_before));
    end
    drain("parity");
    end_test("parity");
  endtask

  // a row left part-read at quarter width finishes at half width
  task automatic test_width_change();
    begin_test("width_change_kept_state");
    set_width(WIDTH_QUARTER);
    ready_fixed = '0;
    wait_cycles(6);
    for (int i = 0; i < 9; i++) begin
      queue_group(13, -1, -1, -1);
    end
    wait_cycles(16);
    ready_fixed = 6'b000010;
    @(negedge clk);
    ready_fixed = '0;
    wait_cycles(10);
    if (dut.u_pool.offset[1] != 2'd1) begin
      fail($sformatf("head row offset %0d after one quarter-width read", dut.u_pool.offset[1]));
    end
    set_width(WIDTH_HALF);
    wait_cycles(2);
    drain("width_change");
    set_width(WIDTH_FULL);
    end_test("width_change_kept_state");
  endtask

  // random traffic with random ready
  task automatic test_random(input logic [1:0] width, input int cycles, input int vn_weight, input int high_max, input int low_max);
    string name;
    name = $sformatf("random_width_%0d_vn_%0d_ready_%0d_%0d", 4 >> width, vn_weight, high_max, low_max);
    begin_test(name);
    set_width(width);
    class_enable = '1;
    weight_vn0 = vn_weight;
    weight_vn1 = vn_weight;
    weight_vna = 100 - 2 * vn_weight;
    group_percent = 85;
    slot_percent = 80;
    ready_high_max = high_max;
    ready_low_max = low_max;
    ready_random = 1'b1;
    random_on = 1'b1;
    wait_cycles(cycles);
    drain(name);
    set_width(WIDTH_FULL);
    end_test(name);
  endtask

  // state reset in mid-traffic empties every store
  task automatic test_state_reset();
    begin_test("state_reset");
    set_width(WIDTH_FULL);
    class_enable = '1;
    weight_vn0 = 25;
    weight_vn1 = 25;
    weight_vna = 50;
    group_percent = 90;
    slot_percent = 90;
    ready_high_max = 6;
    ready_low_max = 12;
    ready_random = 1'b1;
    random_on = 1'b1;
    wait_cycles(300);
    $display("  %0d flits held at the state reset", model_count());
    pulse_state_reset();
    #0.2;
    if ((dut.u_staging.valid != '0) || (dut.u_pool.nonempty != '0) || (dut.u_pool.free_rows != '1)) begin
      fail("storage not empty after state reset");
    end
    for (int q = 0; q < 12; q++) begin
      if (dut.queue_count[q] != 5'd0) begin
        fail($sformatf("queue %0d not empty after state reset", q));
      end
    end
    wait_cycles(300);
    drain("state_reset");
    end_test("state_reset");
  endtask

  // BIST owns all five macros while enabled
  task automatic test_bist();
    logic [63:0] pattern;
    begin_test("bist");
    stop_traffic();
    @(negedge clk);
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 128; a++) begin
        bist_pool.enable = 1'b1;
        bist_pool.write = 1'b1;
        bist_pool.addr = 8'(a);
        bist_pool.wdata = {8'(a), 8'(~a), 16'h5A3C, 8'(a), 8'(a * 3), 16'hC3A5} ^ {64{pass[0]}};
        @(negedge clk);
      end
      for (int a = 0; a < 130; a++) begin
        bist_pool.write = 1'b0;
        bist_pool.addr = 8'(a);
        if (a >= 2) begin
          pattern = {8'(a - 2), 8'(~(a - 2)), 16'h5A3C, 8'(a - 2), 8'((a - 2) * 3), 16'hC3A5} ^ {64{pass[0]}};
          for (int m = 0; m < 5; m++) begin
            if (bist_pool_rdata[m] != pattern) begin
              fail($sformatf("BIST macro %0d address %0d read %h, expected %h", m, a - 2, bist_pool_rdata[m], pattern));
            end
          end
        end
        @(negedge clk);
      end
    end
    bist_pool = '0;
    pulse_state_reset();
    end_test("bist");
  endtask

  always @(posedge clk) begin
    if (rst) begin
      rows_written = 0;
    end else if (dut.u_pool.stage_valid) begin
      rows_written++;
    end
  end

  initial begin
    longint unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    debug_on = $test$plusargs("debug");
    if (!$value$plusargs("debug_from=%d", debug_from)) begin
      debug_from = 0;
    end
    $display("steer_test: queue depth %0d, seed %0d", DEPTH, seed);
    now = 0;
    errors = 0;
    passed = 0;
    failed = 0;
    whole_due = -1;
    whole_groups = 0;
    window_on = 1'b0;
    random_on = 1'b0;
    ready_random = 1'b0;
    ready_fixed = '0;
    pl_rx_ready = '0;
    class_enable = '1;
    weight_vn0 = 0;
    weight_vn1 = 0;
    weight_vna = 1;
    group_percent = 0;
    slot_percent = 0;
    ready_high_max = 8;
    ready_low_max = 8;
    for (int c = 0; c < 6; c++) begin
      ready_timer[c] = 0;
    end
    link_config = '0;
    state_reset = 1'b0;
    rx_deliver = '0;
    bist_pool = '0;
    clear_model();
    rst = 1'b1;
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(2);

    test_bypass_group();
    test_s1();
    test_held_class();
    test_single_flit(12);
    test_single_flit(0);
    test_sustained(WIDTH_FULL);
    test_sustained(WIDTH_HALF);
    test_sustained(WIDTH_QUARTER);
    test_parity();
    test_width_change();
    test_state_reset();
    test_random(WIDTH_FULL, 20000, 30, 30, 10);
    test_random(WIDTH_FULL, 20000, 45, 4, 4);
    test_random(WIDTH_FULL, 10000, 10, 200, 3);
    test_random(WIDTH_HALF, 10000, 30, 20, 10);
    test_random(WIDTH_QUARTER, 10000, 30, 20, 10);
    test_bist();
    test_full_pool_quarter();

    $display("steer_test: %0d flits checked, %0d errors", shown_flits, errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "steer_test failed");
    end
    $finish;
  end

endmodule
