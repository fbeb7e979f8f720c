// Lunette-LL top-level testbench

module lunette_tb;
  import lunette_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic        link_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        far_rst_n = 1'b0;
  logic [31:0] link_cycle = '0;

  // block ports
  logic [319:0] phy_rx_data;
  logic         phy_rx_valid;
  logic [319:0] phy_tx_data;
  logic         phy_tx_valid;
  logic [3:0]   pl_rx_valid;
  logic [287:0] pl_rx_flit;
  logic [5:0]   pl_rx_ready;
  logic [3:0]   pl_tx_valid;
  logic [287:0] pl_tx_flit;
  logic         pl_tx_ready;
  logic [12:0]  pl_tx_credit;
  logic         fab_irq;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  scan_out;

  // far end and scoreboards
  logic [319:0] far_rx_data;
  logic         far_rx_valid;
  logic [319:0] far_tx_data;
  logic         far_tx_valid;
  logic [3:0]   far_sent_valid;
  logic [287:0] far_sent_flit;
  logic [31:0]  far_sent_cycle;
  logic [3:0]   far_taken_valid;
  logic [287:0] far_taken_flit;
  logic [127:0] far_taken_cycle;
  logic [7:0]   far_taken_slot;
  logic [3:0]   source_push_valid;
  logic [287:0] source_push_flit;
  logic [127:0] source_push_cycle;
  logic [7:0]   source_push_slot;
  logic [3:0]   sink_pop_valid;
  logic [287:0] sink_pop_flit;
  logic [127:0] sink_pop_cycle;
  logic [7:0]   sink_pop_slot;
  logic [31:0]  sink_vna_delivered;
  logic [59:0]  sink_vn_delivered;

  lunette_ll dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_valid  (phy_rx_valid),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .pl_rx_valid   (pl_rx_valid),
    .pl_rx_flit    (pl_rx_flit),
    .pl_rx_ready   (pl_rx_ready),
    .pl_tx_valid   (pl_tx_valid),
    .pl_tx_flit    (pl_tx_flit),
    .pl_tx_ready   (pl_tx_ready),
    .pl_tx_credit  (pl_tx_credit),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_irq       (fab_irq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  lunette_tb_lanes u_lanes (
    .near_tx_data  (phy_tx_data),
    .near_tx_valid (phy_tx_valid),
    .near_rx_data  (phy_rx_data),
    .near_rx_valid (phy_rx_valid),
    .far_tx_data   (far_tx_data),
    .far_tx_valid  (far_tx_valid),
    .far_rx_data   (far_rx_data),
    .far_rx_valid  (far_rx_valid)
  );

  lunette_tb_far_end u_far (
    .link_clk           (link_clk),
    .rst_n              (far_rst_n),
    .cycle              (link_cycle),
    .rx_data            (far_rx_data),
    .rx_valid           (far_rx_valid),
    .tx_data            (far_tx_data),
    .tx_valid           (far_tx_valid),
    .sent_valid         (far_sent_valid),
    .sent_flit          (far_sent_flit),
    .sent_cycle         (far_sent_cycle),
    .taken_valid        (far_taken_valid),
    .taken_flit         (far_taken_flit),
    .taken_cycle        (far_taken_cycle),
    .taken_slot         (far_taken_slot),
    .peer_vna_delivered (sink_vna_delivered),
    .peer_vn_delivered  (sink_vn_delivered)
  );

  lunette_tb_tx_source u_source (
    .link_clk     (link_clk),
    .cycle        (link_cycle),
    .pl_tx_valid  (pl_tx_valid),
    .pl_tx_flit   (pl_tx_flit),
    .pl_tx_ready  (pl_tx_ready),
    .pl_tx_credit (pl_tx_credit),
    .push_valid   (source_push_valid),
    .push_flit    (source_push_flit),
    .push_cycle   (source_push_cycle),
    .push_slot    (source_push_slot)
  );

  lunette_tb_rx_sink u_sink (
    .link_clk      (link_clk),
    .cycle         (link_cycle),
    .pl_rx_valid   (pl_rx_valid),
    .pl_rx_flit    (pl_rx_flit),
    .pl_rx_ready   (pl_rx_ready),
    .pop_valid     (sink_pop_valid),
    .pop_flit      (sink_pop_flit),
    .pop_cycle     (sink_pop_cycle),
    .pop_slot      (sink_pop_slot),
    .vna_delivered (sink_vna_delivered),
    .vn_delivered  (sink_vn_delivered)
  );

  lunette_tb_ahb u_ahb (
    .fab_clk       (fab_clk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  bit checks_on = 1'b0;

  // far end to block
  // The scoreboards count flits only once the first reset has ended: before
  // it, registers hold whatever they powered up with (interface
  // specification, resets), and a netlist run from a random start shows it.
  lunette_tb_scoreboard #(.NAME("receive")) u_rx_board (
    .link_clk   (link_clk),
    .push_valid (far_sent_valid & {4{checks_on}}),
    .push_flit  (far_sent_flit),
    .push_cycle ({4{far_sent_cycle}}),
    .push_slot  (8'h0),
    .pop_valid  (sink_pop_valid & {4{checks_on}}),
    .pop_flit   (sink_pop_flit),
    .pop_cycle  (sink_pop_cycle),
    .pop_slot   (sink_pop_slot)
  );

  // block to far end
  lunette_tb_scoreboard #(.NAME("transmit")) u_tx_board (
    .link_clk   (link_clk),
    .push_valid (source_push_valid & {4{checks_on}}),
    .push_flit  (source_push_flit),
    .push_cycle (source_push_cycle),
    .push_slot  (source_push_slot),
    .pop_valid  (far_taken_valid & {4{checks_on}}),
    .pop_flit   (far_taken_flit),
    .pop_cycle  (far_taken_cycle),
    .pop_slot   (far_taken_slot)
  );

  // clocks
  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.941;
    end
    high = real'(int'(period * 500.0)) / 1000.0;
    forever begin
      #(high) link_clk = 1'b1;
      #(period - high) link_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #1.0 fab_clk = 1'b1;
      #1.0 fab_clk = 1'b0;
    end
  end

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
  end

  // run state
  string test_name;
  int    test_number = -1;
  string test_names [12] = '{"workload", "half", "quarter", "replay8", "replay16", "credit", "reset_link",
                             "reset_fab", "failover", "ahb", "bist", "mixed"};
  int    watchdog = 20000;
  bit    finishing = 1'b0;
  int    dut_rx_map [20];
  int    dut_tx_map [20];

  task automatic finish_run();
    finishing = 1'b1;
    $display("summary: receive %0d sent, %0d delivered, %0d lost; transmit %0d accepted, %0d delivered, %0d lost",
             u_rx_board.pushed, u_rx_board.popped, u_rx_board.lost,
             u_tx_board.pushed, u_tx_board.popped, u_tx_board.lost);
    $display("summary: far end %0d receive errors, %0d replays sent, %0d link drops, %0d state losses",
             u_far.rx_errors, u_far.replays_sent, u_far.link_drops, u_far.state_losses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask

  // stop at the error limit or the watchdog
  always @(posedge link_clk) begin
    if (!finishing && error_count >= error_limit) begin
      finishing = 1'b1;
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      $finish;
    end
    if (!finishing && int'(link_cycle) > watchdog) begin
      tb_error($sformatf("watchdog: %s still running after %0d link cycles", test_name, watchdog));
      finishing = 1'b1;
      $display("BENCH FAIL watchdog in %s", test_name);
      $finish;
    end
  end

  // outputs in and after a link-domain reset
  int link_low_run = 0;
  int link_high_run = 0;
  int link_last_low = 0;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_low_run++;
      link_high_run = 0;
    end else begin
      if (link_high_run == 0) begin
        link_last_low = link_low_run;
      end
      link_high_run++;
      link_low_run = 0;
    end
    if (link_low_run >= 4 || (link_last_low >= 4 && link_high_run >= 1 && link_high_run <= 8)) begin
      if (pl_tx_ready !== 1'b0) begin
        tb_error("pl_tx_ready high in or right after a link reset");
      end
      if (pl_rx_valid !== 4'b0) begin
        tb_error("pl_rx_valid high in or right after a link reset");
      end
    end
    if (link_low_run >= 4 && phy_tx_valid !== 1'b0) begin
      tb_error("phy_tx_valid high in a link reset");
    end
    if (checks_on && link_low_run == 0) begin
      if ($isunknown({pl_tx_ready, pl_tx_credit, pl_rx_valid, phy_tx_valid})) begin
        tb_error("unknown value on a link-domain control output");
      end
    end
  end

  // hreadyout in and right after a fabric reset
  int fab_low_run = 0;
  int fab_high_run = 0;
  int fab_last_low = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_low_run++;
      fab_high_run = 0;
    end else begin
      if (fab_high_run == 0) begin
        fab_last_low = fab_low_run;
      end
      fab_high_run++;
      fab_low_run = 0;
    end
    if ((fab_low_run >= 4 || (fab_last_low >= 4 && fab_high_run >= 1 && fab_high_run <= 2)) && ahb_hreadyout !== 1'b0) begin
      tb_error("ahb_hreadyout high in or right after a fabric reset");
    end
    if (checks_on && fab_low_run == 0 && $isunknown({ahb_hreadyout, ahb_hresp, fab_irq})) begin
      tb_error("unknown value on a fabric-domain control output");
    end
  end

  // no interrupt while every cause is disabled
  logic [7:0] irq_enable_shadow = '0;
  int         irq_settle = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      irq_enable_shadow = '0;
      irq_settle = 4;
    end else if (irq_settle > 0) begin
      irq_settle--;
    end else if (checks_on && irq_enable_shadow == 0 && fab_irq !== 1'b0) begin
      tb_error("fab_irq high with every cause disabled");
    end
    // scan_out is not checked: the interface gives it no value in
    // functional mode, and in the laid-out netlist it is the state of the
    // last flip-flop of each chain.
  end

  // waits
  task automatic link_wait(input int cycles);
    repeat (cycles) @(posedge link_clk);
    #0.05;
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles) @(posedge fab_clk);
    #0.05;
  endtask

  // registers
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == REG_IRQ_ENABLE) begin
      irq_enable_shadow = 8'hFF;
      irq_settle = 1000000;
    end
    u_ahb.write(addr, data);
    #0.05;
    if (addr == REG_IRQ_ENABLE) begin
      irq_enable_shadow = data[7:0];
      irq_settle = 4;
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
    #0.05;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      tb_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
    end
  endtask

  // status copies are at most about 30 fabric cycles old
  task automatic settle_status();
    fab_wait(40);
  endtask

  function automatic logic [31:0] map_word(input int map [20], input int index);
    logic [31:0] word;
    word = '0;
    for (int j = 0; j < 6; j++) begin
      if (6 * index + j < 20) begin
        word[5*j +: 5] = 5'(map[6 * index + j]);
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] identity_word(input int index);
    logic [31:0] word;
    word = '0;
    for (int j = 0; j < 6; j++) begin
      if (6 * index + j < 20) begin
        word[5*j +: 5] = 5'(6 * index + j);
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] map_mask(input int index);
    return index == 3 ? 32'h0000_03FF : 32'h3FFF_FFFF;
  endfunction

  // block maps that match the far end's maps through the lane wiring
  function automatic void derive_maps();
    for (int l = 0; l < 20; l++) begin
      dut_rx_map[l] = u_lanes.to_near[u_far.cfg_tx_map[l]];
      dut_tx_map[l] = u_lanes.near_lane_to(int'(u_far.cfg_rx_map[l]));
    end
  endfunction

  // far end maps: logical lanes 0 up on physical lanes from first, the rest after them
  function automatic void far_maps(input int first);
    for (int l = 0; l < 20; l++) begin
      u_far.cfg_rx_map[l] = 5'((first + l) % 20);
      u_far.cfg_tx_map[l] = 5'((first + l) % 20);
    end
  endfunction

  task automatic write_config(input logic enable, input logic crc16, input logic [1:0] width, input logic bist);
    derive_maps();
    reg_write(REG_CONTROL, {27'b0, bist, width, crc16, enable});
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_RX_MAP0 + 12'(4 * i), map_word(dut_rx_map, i));
      reg_write(REG_TX_MAP0 + 12'(4 * i), map_word(dut_tx_map, i));
    end
  endtask

  task automatic commit_dut();
    reg_write(REG_COMMIT, 32'h1);
  endtask

  task automatic wait_commit_done(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[2] && tries < 60);
    if (status[2]) begin
      tb_error($sformatf("%s: commit_busy never cleared", what));
    end
  endtask

  task automatic far_config(input logic enable, input logic crc16, input logic [1:0] width);
    u_far.cfg_enable = enable;
    u_far.cfg_crc16 = crc16;
    u_far.cfg_width = width;
  endtask

  task automatic set_width(input logic [1:0] width);
    u_source.slots = width_slots(width);
    u_sink.slots = width_slots(width);
  endtask

  // the far end is up and its own retry request has been answered
  task automatic wait_up(input string what, input int limit);
    int t;
    logic [31:0] status;
    t = 0;
    while (!(u_far.state == 2 && !u_far.discard) && t < limit) begin
      link_wait(1);
      t++;
    end
    if (t >= limit) begin
      tb_error($sformatf("%s: link not up after %0d cycles (far end state %0d)", what, limit, u_far.state));
      return;
    end
    link_wait(30);
    settle_status();
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'(LINK_UP)) begin
      tb_error($sformatf("%s: STATUS %h does not show the link up", what, status));
    end
  endtask

  task automatic bring_up(input logic [1:0] width, input logic crc16);
    far_config(1'b1, crc16, width);
    u_far.commit();
    write_config(1'b1, crc16, width, 1'b0);
    set_width(width);
    commit_dut();
    wait_up("bring-up", 1500);
  endtask

  task automatic reset_all();
    link_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    far_rst_n = 1'b0;
    link_wait(12);
    fab_wait(2);
    link_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    far_rst_n = 1'b1;
    fab_wait(4);
    checks_on = 1'b1;
    u_ahb.check_resp = 1'b1;
    u_ahb.check_waits = 1'b1;
    u_sink.check = 1'b1;
    u_source.active = 1'b1;
  endtask

  // traffic
  task automatic far_traffic(input int percent, input int vn0, input int vn1, input int vna);
    u_far.gen_percent = percent;
    u_far.gen_weight = '{vn0, vn1, vna};
  endtask

  task automatic source_traffic(input int percent, input int vn0, input int vn1, input int vna);
    u_source.rate = percent;
    u_source.weight = '{vn0, vn1, vna};
  endtask

  task automatic stop_traffic();
    u_far.gen_percent = 0;
    u_source.rate = 0;
  endtask

  // wait until every flit sent both ways has arrived
  task automatic drain(input string what, input int limit);
    int t;
    stop_traffic();
    u_sink.hold = '0;
    u_sink.ready_percent = 100;
    u_far.hold_vna = 1'b0;
    u_far.hold_vn = '{6'h0, 6'h0};
    t = 0;
    while ((u_rx_board.pending() != 0 || u_tx_board.pending() != 0 || u_far.script.size() != 0
            || u_far.replay_busy() || u_far.discard) && t < limit) begin
      link_wait(1);
      t++;
    end
    if (t >= limit) begin
      tb_error($sformatf("%s: %0d receive and %0d transmit flits still missing after %0d cycles",
                         what, u_rx_board.pending(), u_tx_board.pending(), limit));
      u_rx_board.report_pending();
      u_tx_board.report_pending();
    end
    link_wait(20);
    $display("%s: drained at cycle %0d", what, link_cycle);
    if (u_far.state == 2 && u_far.strict) begin
      check_returns(what);
    end
  endtask

  // with the link idle every credit and acknowledge is back on both sides
  task automatic check_returns(input string what);
    link_wait(80);
    if (u_far.outstanding() != 0 || u_far.vna_available() != POOL_FLITS) begin
      tb_error($sformatf("%s: the block left %0d flits unacknowledged and %0d VNA credits unreturned",
                         what, u_far.outstanding(), POOL_FLITS - u_far.vna_available()));
    end
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        if (u_far.vn_available(v, c) != VN_QUEUE_DEPTH) begin
          tb_error($sformatf("%s: the block left %0d VN%0d class %0d credits unreturned",
                             what, VN_QUEUE_DEPTH - u_far.vn_available(v, c), v, c));
        end
      end
    end
    if (pl_tx_credit !== 13'h1FFF) begin
      tb_error($sformatf("%s: pl_tx_credit is %b with every credit returned", what, pl_tx_credit));
    end
  endtask

  // with releases held the block must use nearly every credit it was given
  task automatic audit_credits(input string what);
    int t;
    $display("%s: credit audit", what);
    u_far.hold_vna = 1'b1;
    u_far.hold_vn = '{6'h3F, 6'h3F};
    source_traffic(100, 25, 25, 50);
    link_wait(300);
    stop_traffic();
    link_wait(30);
    if (u_far.vna_stored < POOL_FLITS - 16) begin
      tb_error($sformatf("%s: the block used only %0d of %0d VNA credits", what, u_far.vna_stored, POOL_FLITS));
    end
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        if (u_far.vn_stored[v][c] < VN_QUEUE_DEPTH - 3) begin
          tb_error($sformatf("%s: the block used only %0d VN%0d class %0d credits", what, u_far.vn_stored[v][c], v, c));
        end
      end
    end
    drain({what, " audit"}, 2000);
  endtask

  task automatic expect_register(input logic [11:0] addr, input int expected, input string what);
    reg_expect(addr, 32'(expected), 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_irq(input bit level, input string what);
    fab_wait(4);
    if (fab_irq !== level) begin
      tb_error($sformatf("%s: fab_irq is %b, expected %b", what, fab_irq, level));
    end
  endtask

  task automatic source_error(input int kind, input int credit_kind, input string what);
    int t;
    u_source.inject_type = credit_kind;
    u_source.inject = kind;
    t = 0;
    while (u_source.inject != 0 && t < 300) begin
      link_wait(1);
      t++;
    end
    if (u_source.inject != 0) begin
      tb_error($sformatf("%s: the protocol error was never accepted", what));
      u_source.inject = 0;
    end
  endtask

  task automatic wait_injected(input string what);
    int t;
    t = 0;
    while ((u_far.tx_inject != 0 || u_far.rx_inject != 0 || u_far.request_retry) && t < 400) begin
      link_wait(1);
      t++;
    end
    if (t >= 400) begin
      tb_error($sformatf("%s: injection found no target", what));
      u_far.tx_inject = 0;
      u_far.rx_inject = 0;
    end
  endtask

  // Close the loss windows in the cycle in which the far end comes up with
  // its state reset. Flits that the far end sends from then on carry the
  // new sequence numbers and must all arrive, even those sent before its
  // own discard window ends. The block accepts nothing at pl_tx while it
  // is down, so the same cycle also separates its old flits from new ones.
  int state_losses_seen = 0;

  always @(posedge link_clk) begin
    if (u_far.state_losses != state_losses_seen) begin
      state_losses_seen = u_far.state_losses;
      u_rx_board.close_loss_window();
      u_tx_board.close_loss_window();
    end
  end

  // wait until the far end is up again after a state-lost link init
  task automatic wait_state_loss(input int losses, input string what);
    int t;
    t = 0;
    while ((u_far.state_losses == losses || u_far.state != 2 || u_far.discard) && t < 2000) begin
      link_wait(1);
      t++;
    end
    if (t >= 2000) begin
      tb_error($sformatf("%s: no state-lost link init", what));
    end
  endtask

  task automatic open_loss();
    u_rx_board.open_loss_window();
    u_tx_board.open_loss_window();
  endtask

  function automatic string rate_text(input int count, input int cycles);
    return $sformatf("%0d.%03d", count / cycles, (1000 * (count % cycles)) / cycles);
  endfunction

  // latency of flits with empty queues
  task automatic latency_window(input int cycles, input int rx_limit, input string rx_figure, input string tx_figure);
    u_rx_board.start_measure(rx_limit, -1, 1'b0);
    u_tx_board.start_measure(8, 6, 1'b1);
    link_wait(cycles);
    u_rx_board.stop_measure();
    u_tx_board.stop_measure();
    link_wait(12);
    if (u_rx_board.latency_count == 0 || u_tx_board.latency_count == 0) begin
      tb_error("latency window measured no flits");
    end
    if (rx_figure != "") begin
      $display("FIGURE %s %0d", rx_figure, u_rx_board.latency_max);
    end
    if (tx_figure != "") begin
      $display("FIGURE %s %0d", tx_figure, u_tx_board.latency_max);
    end
    $display("latency: receive %0d to %0d over %0d flits, transmit %0d to %0d over %0d flits",
             u_rx_board.latency_min, u_rx_board.latency_max, u_rx_board.latency_count,
             u_tx_board.latency_min, u_tx_board.latency_max, u_tx_board.latency_count);
  endtask

  // flits per cycle both ways over a window
  task automatic throughput_window(input int cycles, input string prefix, input bit power);
    int rx_start;
    int tx_start;
    realtime start_time;
    rx_start = u_sink.delivered;
    tx_start = u_source.accepted;
    start_time = $realtime;
    link_wait(cycles);
    $display("FIGURE %s_rx_flits_per_cycle %s", prefix, rate_text(u_sink.delivered - rx_start, cycles));
    $display("FIGURE %s_tx_flits_per_cycle %s", prefix, rate_text(u_source.accepted - tx_start, cycles));
    if (u_sink.delivered - rx_start != u_sink.slots * cycles || u_source.accepted - tx_start != u_source.slots * cycles) begin
      tb_error($sformatf("%s: %0d flits delivered and %0d accepted in %0d cycles, below %0d per cycle", prefix,
                         u_sink.delivered - rx_start, u_source.accepted - tx_start, cycles, u_sink.slots));
    end
    if (power) begin
      $display("FIGURE power_start_ns %0d", int'(start_time));
      $display("FIGURE power_end_ns %0d", int'($realtime));
    end
  endtask

  // commit a new width or map on both ends with the link cut, as a retrain
  task automatic retrain(input logic [1:0] width, input logic crc16, input bit reversed, input int far_first,
                         input logic [19:0] dead);
    int drops;
    drops = u_far.link_drops;
    u_lanes.cut_to_far = 1'b1;
    u_lanes.cut_to_near = 1'b1;
    u_far.expect_errors = 1'b1;
    link_wait(12);
    if (u_far.link_drops == drops) begin
      tb_error("retrain: far end did not see the link drop");
    end
    if (reversed) begin
      u_lanes.reversed();
    end else begin
      u_lanes.straight();
    end
    u_lanes.dead = dead;
    far_maps(far_first);
    far_config(1'b1, crc16, width);
    u_far.commit();
    u_source.slots = width_slots(width);
    if (width_slots(width) > u_sink.slots) begin
      u_sink.slots = width_slots(width);
    end
    write_config(1'b1, crc16, width, 1'b0);
    commit_dut();
    wait_commit_done("retrain");
    u_lanes.cut_to_far = 1'b0;
    u_lanes.cut_to_near = 1'b0;
    wait_up("retrain", 1500);
    u_sink.slots = width_slots(width);
    u_far.expect_errors = 1'b0;
  endtask

  // workload: latency with empty queues, then four flits per cycle both ways

  task automatic test_workload();
    int backlog;
    bring_up(2'd0, 1'b0);
    u_far.check_totals = 1'b1;

    // measure latency at light load
    far_traffic(35, 0, 0, 100);
    source_traffic(35, 0, 0, 100);
    link_wait(60);
    latency_window(300, 7, "rx_latency_cycles", "tx_latency_cycles");

    // build a pool backlog, then run at full rate
    u_sink.hold = 6'h3F;
    far_traffic(100, 0, 0, 100);
    source_traffic(100, 0, 0, 100);
    link_wait(100);
    u_sink.hold = '0;
    link_wait(40);
    backlog = POOL_FLITS - u_far.vna_available();
    throughput_window(400, "full", 1'b1);
    $display("workload: pool backlog %0d flits at the start of the window, %0d at its end",
             backlog, POOL_FLITS - u_far.vna_available());
    if (backlog < 200 || POOL_FLITS - u_far.vna_available() < 200) begin
      tb_error("workload: the pool backlog did not hold through the window");
    end
    drain("workload", 2000);
  endtask

  // half and quarter width
  task automatic test_narrow(input logic [1:0] width, input string prefix);
    int delivered;
    int sent;
    int requests;
    int wait_cycles;
    bring_up(width, 1'b0);
    u_far.check_totals = 1'b1;
    far_traffic(40, 15, 15, 70);
    source_traffic(40, 15, 15, 70);
    link_wait(60);
    latency_window(250, 7, "", {prefix, "_tx_latency_cycles"});
    far_traffic(100, 0, 0, 100);
    source_traffic(100, 0, 0, 100);
    link_wait(100);
    throughput_window(300, prefix, 1'b0);

    // replay at this width, once at length
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    for (int i = 0; i < 2; i++) begin
      u_far.tx_inject = 1 + i;
      wait_injected("narrow replay of the far end");
      link_wait(100);
      u_far.rx_inject = 1 + i;
      wait_injected("narrow replay of the block");
      link_wait(100);
    end
    u_far.rx_inject = 1;
    u_far.tx_inject = 8;
    wait_injected("narrow long replay");
    link_wait(300);

    // a RETRY_REQ makes room at once, also while every slot carries a flit
    far_traffic(100, 0, 0, 100);
    source_traffic(100, 0, 0, 100);
    link_wait(60);
    requests = u_far.peer_requests;
    u_far.tx_inject = 1;
    wait_injected("narrow request under full load");
    wait_cycles = 0;
    while (u_far.peer_requests == requests && wait_cycles < 300) begin
      link_wait(1);
      wait_cycles++;
    end
    $display("%s: RETRY_REQ arrived %0d cycles after the error under full load", prefix, wait_cycles);
    if (wait_cycles > REQUEST_LIMIT) begin
      tb_error($sformatf("%s: RETRY_REQ took %0d cycles under full load, limit %0d", prefix, wait_cycles, REQUEST_LIMIT));
    end
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    link_wait(200);

    // at quarter width, stage 18 flits of one class while every pool row is held
    if (width == 2'd2) begin
      $display("%s: full pool with partly delivered head rows", prefix);
      drain({prefix, " before the full pool"}, 2000);
      u_sink.hold = 6'h3F;
      far_traffic(100, 0, 0, 100);
      link_wait(600);
      if (u_far.vna_available() != 0) begin
        tb_error($sformatf("%s: the far end kept %0d VNA credits with the pool held", prefix, u_far.vna_available()));
      end
      far_traffic(0, 0, 0, 100);
      delivered = u_sink.delivered;
      for (int c = 0; c < 6; c++) begin
        u_sink.hold = 6'h3F & ~(6'h1 << c);
        link_wait(3);
        u_sink.hold = 6'h3F;
        link_wait(8);
      end
      sent = u_rx_board.pushed;
      u_far.gen_classes = 6'h04;
      far_traffic(100, 0, 0, 100);
      link_wait(120);
      $display("%s: %0d flits let out of the full pool, then %0d flits of class 2 sent", prefix,
               u_sink.delivered - delivered, u_rx_board.pushed - sent);
      if (u_rx_board.pushed - sent < 12) begin
        tb_error($sformatf("%s: only %0d flits sent into the full pool", prefix, u_rx_board.pushed - sent));
      end
      far_traffic(0, 0, 0, 100);
      u_far.gen_classes = 6'h3F;
      u_sink.hold = '0;
      drain({prefix, " full pool"}, 3000);
    end

    // a valid bit at slot W is a protocol error, never a flit
    source_traffic(60, 0, 0, 100);
    source_error(3, -1, "slot beyond the width");
    drain(prefix, 2000);
    settle_status();
    expect_register(REG_PROTO_ERRORS, 1, {prefix, " PROTO_ERRORS"});
  endtask

  // replays

  // errors that the block must detect, each alone with time for its replay
  task automatic dut_error(input int kind, input string what, inout int expected);
    u_far.tx_inject = kind;
    wait_injected(what);
    expected++;
    link_wait(150);
  endtask

  task automatic check_replay_counters(input int crc_errors, input string what);
    settle_status();
    expect_register(REG_CRC_ERRORS, crc_errors, {what, " CRC_ERRORS"});
    expect_register(REG_REPLAYS, u_far.peer_acks + u_far.acks_lost, {what, " REPLAYS"});
    expect_register(REG_PROTO_ERRORS, 0, {what, " PROTO_ERRORS"});
    expect_register(REG_PARITY_ERRORS, 0, {what, " PARITY_ERRORS"});
  endtask

  // ack debt: errors both ways at full rate
  task automatic repeated_errors(input int count);
    far_traffic(100, 10, 10, 80);
    source_traffic(100, 10, 10, 80);
    u_far.expect_errors = 1'b1;
    for (int i = 0; i < count; i++) begin
      u_far.tx_inject = 1;
      link_wait(20);
      u_far.rx_inject = 1;
      link_wait(20);
    end
    u_far.tx_inject = 0;
    u_far.rx_inject = 0;
    link_wait(150);
    u_far.expect_errors = 1'b0;
  endtask

  // A RETRY_ACK from the far end that ends the block's window about the
  // cycle in which the block's timer repeat leaves, with a bad flit right
  // behind it, or behind the first entry after it: the far end answers the
  // first request late and the repeat is lost. The error behind the
  // RETRY_ACK opens the window again and needs a request of its own,
  // carrying the bad flit's number, which the far end answers at once.
  localparam int LATE_FIRST = 112;
  localparam int LATE_LAST = 128;
  // cycles from the far end's bad flit to the block's request for it at
  // the far end: the two pipelines and the wait for a slot, well short of
  // the retry timer's 128
  localparam int REOPEN_BOUND = 48;

  task automatic late_ack_error(input int delay, input int kind, inout int expected);
    int replays;
    int delivered;
    int t;
    string what;
    what = $sformatf("replay8: error %0s a RETRY_ACK answered after %0d cycles",
                     kind == 13 ? "behind" : "behind the first entry after", delay);
    replays = u_far.replays_sent;
    u_far.tx_inject = 1;
    wait_injected(what);
    expected++;
    u_far.answer_delay = delay;
    t = 0;
    while (u_far.late_answer_at < 0 && t < 100) begin
      link_wait(1);
      t++;
    end
    if (t >= 100) begin
      tb_error({what, ": no RETRY_REQ from the block"});
      u_far.answer_delay = 0;
      return;
    end
    u_far.rx_inject = 3;
    u_far.tx_inject = kind;
    wait_injected(what);
    expected++;
    link_wait(350);
    if (u_far.reopen_request_at < 0) begin
      tb_error($sformatf("%s: no RETRY_REQ(%0d) for the error in 350 cycles", what, u_far.reopen_seq));
    end else if (u_far.reopen_request_at - u_far.reopened_at > REOPEN_BOUND) begin
      tb_error($sformatf("%s: RETRY_REQ(%0d) for the error came %0d cycles after it, bound %0d",
                         what, u_far.reopen_seq, u_far.reopen_request_at - u_far.reopened_at, REOPEN_BOUND));
    end
    if (u_far.replays_sent - replays < 2) begin
      tb_error($sformatf("%s: the far end answered %0d requests, the late one and none for the error behind its RETRY_ACK",
                         what, u_far.replays_sent - replays));
    end
    delivered = u_sink.delivered;
    link_wait(50);
    if (u_sink.delivered == delivered) begin
      tb_error({what, ": the block delivers no flit"});
    end
  endtask

  task automatic test_replay8();
    int crc_errors;
    int requests;
    int drops;
    int short_lengths [4] = '{1, 2, 3, 5};
    bring_up(2'd0, 1'b0);
    u_far.check_totals = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    crc_errors = 0;
    far_traffic(50, 20, 20, 60);
    source_traffic(50, 20, 20, 60);
    link_wait(50);

    // corrupt flits that the block receives
    dut_error(1, "corrupted protocol flit", crc_errors);
    dut_error(2, "corrupted null", crc_errors);
    dut_error(3, "reserved class", crc_errors);
    dut_error(4, "flipped ctl bit", crc_errors);
    dut_error(5, "reserved control type", crc_errors);
    dut_error(6, "nonzero control header bits", crc_errors);
    dut_error(11, "corrupted control flit", crc_errors);
    expect_irq(1'b1, "crc cause");

    // corrupt a protocol flit and a null in each later slot
    for (int slot = 1; slot < 4; slot++) begin
      u_far.inject_slot = slot;
      dut_error(1, $sformatf("corrupted protocol flit in slot %0d", slot), crc_errors);
      dut_error(2, $sformatf("corrupted null in slot %0d", slot), crc_errors);
    end
    u_far.inject_slot = 0;

    // corrupt flits that the far end receives
    for (int i = 0; i < 3; i++) begin
      u_far.rx_inject = i == 2 ? 5 : 1 + i;
      wait_injected("far end receive error");
      link_wait(150);
    end

    // lose the block's retry request
    $display("replay8: lost RETRY_REQ of the block");
    u_far.rx_inject = 3;
    dut_error(1, "error before a lost request", crc_errors);
    link_wait(250);
    if (u_far.requests_lost != 1) begin
      tb_error("replay8: the block's retry request was not lost as planned");
    end

    // lose the far end's RETRY_ACK
    $display("replay8: lost RETRY_ACK of the far end");
    u_far.tx_inject = 1;
    wait_injected("error before a lost acknowledge");
    crc_errors++;
    u_far.tx_inject = 9;
    wait_injected("lost acknowledge");
    link_wait(300);

    // Answer the block's request only when its timer repeats it, and then
    // answer both. The second RETRY_ACK follows replayed flits already
    // taken, so it is a receive error outside the discard window.
    $display("replay8: both requests of a timer repeat answered");
    u_far.slow_answer = 1'b1;
    u_far.tx_inject = 1;
    wait_injected("error answered late");
    crc_errors += 2;
    link_wait(350);
    if (u_far.slow_answer) begin
      tb_error("replay8: the block never repeated the request that the far end held");
    end

    $display("replay8: an error behind a late RETRY_ACK, answers after %0d to %0d cycles", LATE_FIRST, LATE_LAST);
    for (int delay = LATE_FIRST; delay <= LATE_LAST; delay++) begin
      late_ack_error(delay, 13, crc_errors);
    end
    $display("replay8: an error behind the first entry after a late RETRY_ACK, answers after %0d to %0d cycles",
             LATE_FIRST, LATE_LAST);
    for (int delay = LATE_FIRST; delay <= LATE_LAST; delay++) begin
      late_ack_error(delay, 14, crc_errors);
    end

    // lose the far end's retry request
    $display("replay8: lost RETRY_REQ of the far end");
    u_far.rx_inject = 1;
    wait_injected("far end error");
    u_far.tx_inject = 8;
    wait_injected("lost far end request");
    link_wait(300);

    // lose the block's RETRY_ACK
    $display("replay8: lost RETRY_ACK of the block");
    u_far.rx_inject = 4;
    u_far.request_retry = 1'b1;
    wait_injected("lost block acknowledge");
    link_wait(300);
    if (u_far.acks_lost != 1) begin
      tb_error("replay8: the block's retry acknowledge was not lost as planned");
    end

    // replay exactly 1, 2, 3 and 5 entries
    far_traffic(0, 0, 0, 100);
    source_traffic(0, 0, 0, 100);
    link_wait(60);
    foreach (short_lengths[i]) begin
      u_far.rx_inject = 1;
      u_source.single_group = short_lengths[i] > 4 ? 4 : short_lengths[i];
      link_wait(2);
      if (short_lengths[i] > 4) begin
        link_wait(1);
        u_source.single_group = short_lengths[i] - 4;
      end
      wait_injected("short replay");
      link_wait(80);
    end
    far_traffic(50, 20, 20, 60);
    source_traffic(50, 20, 20, 60);

    // a corrupted INIT in each slot is a receive error and leaves the link up
    drops = u_far.link_drops;
    for (int slot = 0; slot < 8; slot++) begin
      u_far.inject_slot = slot % 4;
      u_far.bad_init_crc8 = slot >= 4;
      dut_error(12, "corrupted INIT", crc_errors);
    end
    u_far.inject_slot = 0;
    u_far.bad_init_crc8 = 1'b0;
    if (u_far.link_drops != drops) begin
      tb_error("replay8: a corrupted INIT took the link down");
    end

    // send an invalid retry request
    u_far.tx_inject = 10;
    wait_injected("invalid request");
    link_wait(100);
    check_replay_counters(crc_errors, "replay8");
    reg_expect(REG_IRQ_STATUS, 32'h82, 32'h86, "replay8 causes");

    // replay nothing, with one-way traffic
    $display("replay8: empty replays");
    far_traffic(0, 0, 0, 100);
    link_wait(120);
    requests = u_far.peer_requests;
    dut_error(2, "corrupted null with one-way traffic", crc_errors);
    if (u_far.peer_requests != requests + 1) begin
      tb_error($sformatf("replay8: %0d retry requests for one corrupted null", u_far.peer_requests - requests));
    end
    far_traffic(50, 20, 20, 60);
    source_traffic(0, 0, 0, 100);
    link_wait(120);
    u_far.rx_inject = 2;
    wait_injected("corrupted null from the block");
    link_wait(60);
    if (u_far.discard) begin
      tb_error("replay8: the empty replay of the block did not end the window");
    end
    source_traffic(50, 20, 20, 60);
    link_wait(100);
    check_replay_counters(crc_errors, "replay8 empty replays");

    // repeat errors both ways
    $display("replay8: repeated errors");
    repeated_errors(12);
    drain("replay8", 3000);
    audit_credits("replay8");
  endtask

  task automatic test_replay16();
    int crc_errors;
    int requests;
    bring_up(2'd0, 1'b1);
    u_far.check_totals = 1'b1;
    crc_errors = 0;
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    link_wait(50);

    // a replay from the far end that starts in slot 1, then straddling pairs at full rate
    far_traffic(100, 0, 0, 100);
    source_traffic(100, 0, 0, 100);
    u_far.tx_inject = 1;
    wait_injected("replay16 odd replay");
    crc_errors++;
    link_wait(40);
    latency_window(150, 8, "", "");
    link_wait(20);

    // skip cycles inside straddling pairs
    requests = u_far.peer_requests;
    u_far.idle_cycles = 1;
    link_wait(30);
    u_far.idle_cycles = 3;
    link_wait(60);
    if (u_far.peer_requests != requests) begin
      tb_error("replay16: an idle cycle inside a pair caused a retry request");
    end

    // replay from the block
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    for (int i = 0; i < 3; i++) begin
      u_far.rx_inject = 1 + i % 2;
      wait_injected("far end receive error");
      link_wait(150);
    end

    // start replays in slots 2 and 3
    for (int slot = 1; slot < 4; slot++) begin
      u_far.retry_ack_slot = slot;
      dut_error(1, "replay start slot", crc_errors);
    end
    u_far.retry_ack_slot = 0;

    // send a reserved class whose pair CRC matches
    dut_error(3, "reserved class in a pair", crc_errors);

    // send control flits where they may not stand
    dut_error(4, "flipped ctl bit", crc_errors);
    dut_error(7, "control flit as the second of a pair", crc_errors);
    dut_error(5, "reserved control type", crc_errors);
    dut_error(11, "corrupted control flit", crc_errors);

    // lose acknowledges both ways
    u_far.tx_inject = 1;
    wait_injected("error before a lost acknowledge");
    crc_errors++;
    u_far.tx_inject = 9;
    wait_injected("lost acknowledge");
    link_wait(300);
    u_far.rx_inject = 4;
    u_far.request_retry = 1'b1;
    wait_injected("lost block acknowledge");
    link_wait(300);
    check_replay_counters(crc_errors, "replay16");

    // replay at length after a lost request
    $display("replay16: long replay");
    far_traffic(100, 10, 10, 80);
    source_traffic(100, 10, 10, 80);
    u_far.rx_inject = 1;
    u_far.tx_inject = 8;
    wait_injected("long replay");
    link_wait(400);

    repeated_errors(10);
    drain("replay16", 3000);
    audit_credits("replay16");
    pair_boundary_phases();
  endtask

  // credits and receive storage

  task automatic test_credit();
    int vna;
    int escape;
    int expected_proto;
    int delivered;
    logic [1:0] vn [];
    logic [2:0] cls [];

    bring_up(2'd0, 1'b0);
    u_far.check_totals = 1'b1;
    reg_write(REG_IRQ_STATUS, 32'hFF);

    // run out of VNA credit while escape flits pass
    $display("credit: VNA credit exhaustion");
    source_traffic(90, 20, 20, 60);
    u_far.hold_vna = 1'b1;
    link_wait(300);
    vna = u_source.vna_accepted;
    escape = u_source.escape_accepted;
    link_wait(150);
    if (u_far.vna_stored < POOL_FLITS - 16) begin
      tb_error($sformatf("credit: only %0d of %0d VNA credits used before the flag fell", u_far.vna_stored, POOL_FLITS));
    end
    if (u_source.vna_accepted != vna) begin
      tb_error("credit: VNA flits accepted with the VNA flag low");
    end
    if (u_source.escape_accepted - escape < 50) begin
      tb_error($sformatf("credit: only %0d escape flits passed the blocked VNA stream", u_source.escape_accepted - escape));
    end

    // present protocol errors
    expected_proto = 0;
    source_error(1, 0, "VNA flit against a low flag");
    u_far.hold_vna = 1'b0;
    u_far.hold_vn[0][2] = 1'b1;
    link_wait(200);
    if (u_far.vn_stored[0][2] < VN_QUEUE_DEPTH - 3) begin
      tb_error($sformatf("credit: only %0d VN0 class 2 credits used", u_far.vn_stored[0][2]));
    end
    source_error(1, 3, "VN0 flit against a low flag");
    u_far.hold_vn[0][2] = 1'b0;
    source_error(2, 8, "second VN1 flit of one class");
    source_error(4, -1, "null virtual network");
    expected_proto = u_source.errors_accepted;
    settle_status();
    expect_register(REG_PROTO_ERRORS, expected_proto, "credit PROTO_ERRORS");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "credit proto cause");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "proto cause enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "proto cause disabled");
    drain("credit transmit", 2000);

    // hold HOM off while the DRS it waits for sits in the pool behind it
    $display("credit: class held off with its answer in the pool");
    u_sink.hold = 6'b000001;
    for (int i = 0; i < 24; i++) begin
      vn = '{VNA};
      cls = '{3'd0};
      u_far.add_group(vn, cls);
    end
    vn = '{VNA};
    cls = '{3'd3};
    u_far.add_group(vn, cls);
    delivered = u_sink.class_delivered[3];
    link_wait(80);
    if (u_sink.class_delivered[3] != delivered + 1) begin
      tb_error("credit: the DRS flit behind held HOM flits was not delivered");
    end
    u_sink.hold = '0;
    link_wait(40);

    // store single flits at light load
    $display("credit: single stored flits");
    for (int c = 0; c < 6; c++) begin
      u_sink.hold = 6'(1 << c);
      vn = '{VNA};
      cls = '{3'(c)};
      u_far.add_group(vn, cls);
      link_wait(30);
      delivered = u_sink.class_delivered[c];
      u_sink.hold = '0;
      link_wait(20);
      if (u_sink.class_delivered[c] != delivered + 1) begin
        tb_error($sformatf("credit: single stored flit of class %0d not delivered", c));
      end
    end

    // send mixed-network groups into empty queues
    $display("credit: mixed-network groups");
    link_wait(20);
    u_rx_board.start_measure(7, -1, 1'b0);
    vn = '{VNA, VN0, VN0, VN1};
    cls = '{3'd0, 3'd1, 3'd2, 3'd3};
    u_far.add_group(vn, cls);
    link_wait(30);
    vn = '{VN1, VNA, VN0, VNA};
    cls = '{3'd5, 3'd4, 3'd4, 3'd1};
    u_far.add_group(vn, cls);
    link_wait(30);
    u_rx_board.stop_measure();
    if (u_rx_board.latency_count != 8 || u_rx_board.latency_min != u_rx_board.latency_max) begin
      tb_error($sformatf("credit: mixed groups left over %0d to %0d cycles (%0d flits)",
                         u_rx_board.latency_min, u_rx_board.latency_max, u_rx_board.latency_count));
    end

    // fill the staging store with every class held off
    $display("credit: staging worst case");
    u_sink.hold = 6'h3F;
    vn = '{VNA, VNA, VNA, VNA};
    cls = '{3'd0, 3'd0, 3'd0, 3'd1};
    u_far.add_group(vn, cls);
    cls = '{3'd1, 3'd1, 3'd2, 3'd2};
    u_far.add_group(vn, cls);
    cls = '{3'd2, 3'd3, 3'd3, 3'd3};
    u_far.add_group(vn, cls);
    vn = '{VNA, VNA, VNA};
    cls = '{3'd4, 3'd4, 3'd4};
    u_far.add_group(vn, cls);
    vn = '{VNA, VNA, VNA, VNA};
    cls = '{3'd0, 3'd1, 3'd2, 3'd3};
    u_far.add_group(vn, cls);
    cls = '{3'd1, 3'd2, 3'd3, 3'd4};
    u_far.add_group(vn, cls);
    cls = '{3'd2, 3'd3, 3'd4, 3'd4};
    u_far.add_group(vn, cls);
    cls = '{3'd3, 3'd3, 3'd4, 3'd4};
    u_far.add_group(vn, cls);

    // add random groups, then release with random ready
    for (int g = 0; g < 40; g++) begin
      vn = '{VNA, VNA, VNA, VNA};
      cls = '{3'($urandom_range(5)), 3'($urandom_range(5)), 3'($urandom_range(5)), 3'($urandom_range(5))};
      u_far.add_group(vn, cls);
    end
    link_wait(80);
    u_sink.hold = '0;
    u_sink.ready_percent = 50;
    link_wait(100);
    drain("credit receive", 2000);

    // fill every VN0 and VN1 queue to its depth three times, so each wraps
    $display("credit: VN queues filled");
    for (int round = 0; round < 3; round++) begin
      u_sink.hold = 6'h3F;
      far_traffic(100, 50, 50, 0);
      link_wait(80);
      for (int v = 0; v < 2; v++) begin
        for (int c = 0; c < 6; c++) begin
          if (u_far.vn_available(v, c) != 0) begin
            tb_error($sformatf("credit: VN%0d class %0d took only %0d flits", v, c, VN_QUEUE_DEPTH - u_far.vn_available(v, c)));
          end
        end
      end
      far_traffic(0, 50, 50, 0);
      u_sink.hold = '0;
      u_sink.ready_percent = 30 + 30 * round;
      link_wait(80);
      u_sink.ready_percent = 100;
    end
    drain("credit VN queues", 2000);

    // Replays can put several flits of one VN0 or VN1 class into a group.
    // Align every queue to the start of its first and of its last row, hold
    // two flits there and let a group of four of the same class cross into
    // the next row.
    $display("credit: VN queue groups across a row");
    for (int first = 0; first < VN_QUEUE_DEPTH; first += VN_QUEUE_DEPTH - 4) begin
      for (int v = 0; v < 2; v++) begin
        for (int c = 0; c < 6; c++) begin
          int position;
          position = int'(u_far.vn_consumed[v][c]) % VN_QUEUE_DEPTH;
          for (int i = 0; i < (VN_QUEUE_DEPTH + first - position) % VN_QUEUE_DEPTH; i++) begin
            vn = '{2'(v)};
            cls = '{3'(c)};
            u_far.add_group(vn, cls);
          end
        end
      end
      drain("credit VN queue alignment", 2000);
      u_sink.hold = 6'h3F;
      for (int v = 0; v < 2; v++) begin
        for (int c = 0; c < 6; c++) begin
          vn = '{2'(v), 2'(v)};
          cls = '{3'(c), 3'(c)};
          u_far.add_group(vn, cls);
          vn = '{2'(v), 2'(v), 2'(v), 2'(v)};
          cls = '{3'(c), 3'(c), 3'(c), 3'(c)};
          u_far.add_group(vn, cls);
        end
      end
      link_wait(80);
      drain("credit VN queue groups", 2000);
    end

    // pass waiting streams through a stream of pool rows
    for (int round = 0; round < 2; round++) begin
      int waiting;
      waiting = round == 0 ? 5 : 0;
      $display("credit: class %0d streams waiting behind pool rows", waiting);
      u_far.gen_classes = 6'h3F & ~(6'h1 << waiting);
      u_sink.hold = 6'h3F & ~(6'h1 << waiting);
      far_traffic(100, 0, 0, 100);
      link_wait(100);
      u_sink.hold = '0;
      u_far.sprinkle_types = '{waiting, 8 + waiting, 16 + waiting};
      u_far.sprinkle_period = 12;
      u_rx_board.measure_streams = (32'h1 << waiting) | (32'h1 << (8 + waiting)) | (32'h1 << (16 + waiting));
      u_rx_board.start_measure(240, -1, 1'b0);
      link_wait(200);
      u_far.sprinkle_period = 0;
      far_traffic(0, 0, 0, 100);
      link_wait(200);
      u_rx_board.stop_measure();
      u_rx_board.measure_streams = '1;
      u_far.gen_classes = 6'h3F;
      $display("credit: waiting streams took %0d to %0d cycles over %0d flits",
               u_rx_board.latency_min, u_rx_board.latency_max, u_rx_board.latency_count);
      if (u_rx_board.latency_count < 6) begin
        tb_error($sformatf("credit: only %0d waiting flits passed the pool rows", u_rx_board.latency_count));
      end
    end
    drain("credit waiting streams", 2000);

    // present a valid bit beyond the width at half width
    $display("credit: slot beyond the width");
    retrain(2'd1, 1'b0, 1'b0, 0, '0);
    source_traffic(60, 20, 20, 60);
    source_error(3, -1, "slot beyond the width");
    drain("credit half width", 2000);
    settle_status();
    expect_register(REG_PROTO_ERRORS, u_source.errors_accepted, "credit PROTO_ERRORS at half width");
  endtask

  // link-domain reset

  task automatic link_reset_pulse(input int cycles);
    link_rst_n = 1'b0;
    link_wait(cycles);
    link_rst_n = 1'b1;
  endtask

  task automatic test_reset_link();
    int losses;
    int drops;
    logic [31:0] status;

    bring_up(2'd0, 1'b0);
    u_far.expect_peer_kept = 1;
    reg_write(REG_IRQ_ENABLE, 32'h11);
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    u_sink.ready_percent = 80;
    link_wait(200);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    expect_irq(1'b0, "causes cleared");

    // reset the block's link domain alone, at minimum length, in mid-traffic
    $display("reset_link: link_rst_n for 4 cycles");
    losses = u_far.state_losses;
    drops = u_far.link_drops;
    u_far.expect_peer_kept = 0;
    open_loss();
    link_reset_pulse(4);
    reg_read(REG_STATUS, status);
    wait_state_loss(losses, "block link reset");
    if (u_far.link_drops == drops) begin
      tb_error("reset_link: the far end never saw the link drop");
    end
    u_far.expect_peer_kept = 1;
    settle_status();
    reg_expect(REG_IRQ_STATUS, 32'h01, 32'h01, "state_lost cause");
    expect_irq(1'b1, "state_lost cause enabled");
    reg_expect(REG_STATUS, 32'h4A, 32'h4F, "STATUS after the link reset");
    expect_register(REG_CRC_ERRORS, 0, "CRC_ERRORS after the link reset");

    // send a whole pool of flits into the emptied storage
    $display("reset_link: 512 flits into the emptied pool");
    stop_traffic();
    link_wait(60);
    u_sink.hold = 6'h3F;
    far_traffic(100, 0, 0, 100);
    link_wait(220);
    if (u_far.vna_available() != 0) begin
      tb_error($sformatf("reset_link: far end holds %0d unused VNA credits", u_far.vna_available()));
    end
    drain("reset_link pool", 2000);

    // reset the far end while the block holds undelivered flits
    $display("reset_link: far end reset with flits stored");
    u_sink.hold = 6'h3F;
    far_traffic(80, 10, 10, 80);
    source_traffic(40, 20, 20, 60);
    link_wait(80);
    losses = u_far.state_losses;
    open_loss();
    far_rst_n = 1'b0;
    link_wait(4);
    far_rst_n = 1'b1;
    wait_state_loss(losses, "far end reset");
    link_wait(20);
    u_rx_board.forget_droppable();
    u_sink.hold = '0;
    link_wait(100);

    // reset at random moments of random traffic
    for (int i = 0; i < 3; i++) begin
      $display("reset_link: random reset %0d", i);
      far_traffic(70, 20, 20, 60);
      source_traffic(70, 20, 20, 60);
      u_sink.ready_percent = 60;
      link_wait(50 + $urandom_range(150));
      losses = u_far.state_losses;
      u_far.expect_peer_kept = 0;
      open_loss();
      link_reset_pulse(4 + $urandom_range(3));
      wait_state_loss(losses, "random link reset");
      u_far.expect_peer_kept = 1;
    end
    drain("reset_link", 2000);
    u_rx_board.forget_droppable();
    u_tx_board.forget_droppable();
    first_cycle_up(1'b1, "reset_link");
    drain("reset_link first cycle up", 2000);
  endtask

  // fabric-domain reset

  task automatic fab_reset_pulse(input int cycles);
    fab_rst_n = 1'b0;
    fab_wait(cycles);
    fab_rst_n = 1'b1;
  endtask

  // an access in the first cycle after the reset, with hready from another subordinate
  task automatic first_access(input bit is_write);
    int other;
    int access;
    logic [31:0] data;
    u_ahb.check_waits = 1'b0;
    fab_rst_n = 1'b0;
    fab_wait(3);
    u_ahb.issue(AHB_OTHER, 12'h100, 32'h0, other);
    if (is_write) begin
      irq_enable_shadow = 8'h5A;
      u_ahb.issue(AHB_WRITE, REG_IRQ_ENABLE, 32'h5A, access);
    end else begin
      u_ahb.issue(AHB_READ, REG_ID, 32'h0, access);
    end
    @(posedge fab_clk);
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    u_ahb.wait_for(access);
    #0.05;
    if (is_write) begin
      reg_expect(REG_IRQ_ENABLE, 32'h5A, 32'hFF, "write in the first cycle after fab_rst_n");
    end else begin
      data = u_ahb.result(access);
      if (data !== ID_VALUE) begin
        tb_error($sformatf("read in the first cycle after fab_rst_n returned %h", data));
      end
    end
    u_ahb.check_waits = 1'b1;
  endtask

  task automatic test_reset_fab();
    int drops;
    int losses;
    int crc_errors;
    logic [31:0] status;

    bring_up(2'd0, 1'b0);
    u_far.expect_peer_kept = 1;
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    link_wait(100);
    reg_write(REG_IRQ_ENABLE, 32'hFF);

    // reset the fabric domain alone in mid-traffic
    $display("reset_fab: fab_rst_n for 4 cycles");
    drops = u_far.link_drops;
    u_ahb.check_waits = 1'b0;
    fab_reset_pulse(4);
    fab_wait(4);
    u_ahb.check_waits = 1'b1;
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after fab_rst_n");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after fab_rst_n");
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_RX_MAP0 + 12'(4 * i), identity_word(i), map_mask(i), "RX_MAP after fab_rst_n");
    end
    settle_status();
    reg_expect(REG_STATUS, 32'h4A, 32'h4F, "STATUS after fab_rst_n");
    link_wait(100);
    if (u_far.link_drops != drops) begin
      tb_error("reset_fab: the link dropped in a fabric reset");
    end

    // access in the first cycle after the reset
    first_access(1'b1);
    first_access(1'b0);
    first_edges_after_fab_reset();
    if (u_far.link_drops != drops) begin
      tb_error("reset_fab: the link dropped in a fabric reset");
    end

    // reset the fabric domain at each phase of the status copy
    $display("reset_fab: resets across the status copy");
    crc_errors = 0;
    for (int i = 0; i < 2; i++) begin
      u_far.tx_inject = 1;
      wait_injected("error for the counter");
      crc_errors++;
      link_wait(120);
    end
    for (int offset = 0; offset < 16; offset++) begin
      fab_wait(offset);
      u_ahb.check_waits = 1'b0;
      fab_reset_pulse(4);
      fab_wait(3);
      u_ahb.check_waits = 1'b1;
      settle_status();
      expect_register(REG_CRC_ERRORS, crc_errors, $sformatf("CRC_ERRORS after fab_rst_n at offset %0d", offset));
    end

    // reset each domain at each cycle of a commit in flight
    $display("reset_fab: resets across a commit");
    source_traffic(20, 20, 20, 60);
    far_traffic(20, 20, 20, 60);
    for (int offset = 0; offset < 14; offset++) begin
      write_config(1'b1, 1'b0, 2'd0, 1'b0);
      commit_dut();
      fab_wait(offset);
      u_ahb.check_waits = 1'b0;
      fab_reset_pulse(4);
      fab_wait(3);
      u_ahb.check_waits = 1'b1;
      write_config(1'b1, 1'b0, 2'd0, 1'b0);
      commit_dut();
      wait_commit_done($sformatf("fabric reset at commit offset %0d", offset));
      wait_up($sformatf("fabric reset at commit offset %0d", offset), 1500);
    end
    for (int offset = 0; offset < 14; offset++) begin
      losses = u_far.state_losses;
      u_far.expect_peer_kept = -1;
      open_loss();
      commit_dut();
      fab_wait(offset);
      link_reset_pulse(4);
      wait_state_loss(losses, $sformatf("link reset at commit offset %0d", offset));
      wait_commit_done($sformatf("link reset at commit offset %0d", offset));
      reg_read(REG_STATUS, status);
      if (!status[3]) begin
        tb_error($sformatf("link reset at commit offset %0d: config_applied clear", offset));
      end
    end
    u_far.expect_peer_kept = 1;
    drain("reset_fab commit", 2000);

    // reset both domains together at minimum length
    $display("reset_fab: both resets together");
    far_traffic(40, 20, 20, 60);
    source_traffic(40, 20, 20, 60);
    link_wait(100);
    losses = u_far.state_losses;
    open_loss();
    u_ahb.check_waits = 1'b0;
    link_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    link_wait(4);
    link_rst_n = 1'b1;
    fab_wait(3);
    fab_rst_n = 1'b1;
    fab_wait(3);
    u_ahb.check_waits = 1'b1;
    link_wait(300);
    if (u_far.state == 2) begin
      tb_error("reset_fab: the link came up after both resets without a commit");
    end
    settle_status();
    reg_expect(REG_STATUS, 32'h0, 32'h0F, "STATUS after both resets");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after both resets");
    u_far.expect_peer_kept = 0;
    write_config(1'b1, 1'b0, 2'd0, 1'b0);
    commit_dut();
    wait_state_loss(losses, "commit after both resets");
    u_far.expect_peer_kept = 1;
    link_wait(100);
    drain("reset_fab", 2000);
    u_rx_board.forget_droppable();
    u_tx_board.forget_droppable();
  endtask

  // failover with kept state

  task automatic test_failover();
    int drops;
    int losses;
    bring_up(2'd0, 1'b0);
    u_far.expect_peer_kept = 1;
    reg_write(REG_IRQ_STATUS, 32'hFF);
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    u_sink.ready_percent = 85;
    link_wait(150);
    losses = u_far.state_losses;

    $display("failover: lanes reversed at full width");
    retrain(2'd0, 1'b0, 1'b1, 0, '0);
    link_wait(150);
    $display("failover: half width around dead lanes");
    retrain(2'd1, 1'b0, 1'b1, 10, 20'h0_0088);
    link_wait(150);
    $display("failover: quarter width");
    retrain(2'd2, 1'b1, 1'b1, 15, 20'h0_0088);
    link_wait(200);

    // replay the block's flits at quarter width, where every pair straddles
    for (int i = 0; i < 2; i++) begin
      u_far.rx_inject = 1;
      wait_injected("quarter-width replay of the block");
      link_wait(100);
    end
    $display("failover: back to full width, coming up on answers");
    u_far.lose_seen_init = 1'b1;
    u_far.answer_slot = 1;
    retrain(2'd0, 1'b0, 1'b0, 0, '0);
    u_far.lose_seen_init = 1'b0;
    u_far.answer_slot = 0;
    link_wait(150);

    // commit in mid-traffic and during a replay
    $display("failover: commit in mid-traffic");
    commit_dut();
    wait_commit_done("commit in mid-traffic");
    wait_up("commit in mid-traffic", 1500);
    link_wait(100);
    u_far.request_retry = 1'b1;
    link_wait(8);
    commit_dut();
    wait_commit_done("commit during a replay");
    wait_up("commit during a replay", 1500);
    link_wait(100);

    // drop receive valid for 7 cycles, then 8
    $display("failover: receive valid low for 7 and 8 cycles");
    drops = u_far.link_drops;
    u_far.idle_cycles = 7;
    link_wait(60);
    if (u_far.link_drops != drops) begin
      tb_error("failover: 7 idle cycles restarted link init");
    end
    u_far.idle_cycles = 8;
    link_wait(60);
    if (u_far.link_drops != drops + 1) begin
      tb_error("failover: 8 idle cycles did not restart link init");
    end
    wait_up("after 8 idle cycles", 1500);
    link_wait(100);

    if (u_far.state_losses != losses) begin
      tb_error("failover: a re-init lost its state");
    end
    settle_status();
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h11, "failover causes");
    reg_expect(REG_STATUS, 32'h4A, 32'h4F, "STATUS after failover");
    drain("failover", 3000);
    audit_credits("failover");
    first_cycle_up(1'b0, "failover");
    drain("failover first cycle up", 2000);
  endtask

  // commits that change the configuration while the link runs

  logic [1:0] live_width = 2'd0;
  logic       live_crc16 = 1'b0;
  int         commit_lag = 6;
  int         ack_delay = 14;
  string      commit_part = "";
  int         acks_seen = 0;
  int         far_commit_delay = 0;
  int         ack_seen_cycle = -1;

  // note the cycle in which the far end last took a RETRY_ACK of the block
  always @(posedge link_clk) begin
    if (u_far.peer_acks != acks_seen) begin
      acks_seen = u_far.peer_acks;
      ack_seen_cycle = int'(link_cycle);
    end
  end

  function automatic int larger_slots(input logic [1:0] first, input logic [1:0] second);
    return width_slots(first) > width_slots(second) ? width_slots(first) : width_slots(second);
  endfunction

  // write the new settings, which neither end applies before its commit
  task automatic stage_commit(input logic [1:0] width, input logic crc16, input bit maps);
    far_config(1'b1, crc16, width);
    if (maps) begin
      write_config(1'b1, crc16, width, 1'b0);
    end else begin
      reg_write(REG_CONTROL, {28'b0, width, crc16, 1'b1});
    end
    u_sink.slots = larger_slots(live_width, width);
  endtask

  // The block applies the commit at an unknown cycle between the write and
  // the fall of phy_tx_valid, so the receive width check keeps the larger
  // width until two cycles after that fall.
  task automatic follow_commit(input string what, input int written, output int fall);
    int t;
    t = 0;
    while (phy_tx_valid && t < 300) begin
      link_wait(1);
      t++;
    end
    fall = int'(link_cycle);
    if (phy_tx_valid) begin
      tb_error($sformatf("%s: phy_tx_valid still high %0d cycles after the COMMIT write", what, t));
    end
    commit_lag = fall - written;
    $display("%s: phy_tx_valid low %0d cycles after the COMMIT write", what, commit_lag);
    u_source.slots = width_slots(u_far.cfg_width);
    u_source.fill_beyond = 1'b0;
    link_wait(2);
    u_sink.slots = width_slots(u_far.cfg_width);
  endtask

  // write COMMIT with the link up, and reconfigure the far end once it has seen the link drop
  task automatic fire_commit(input string what, output int fall);
    int written;
    int drops;
    int t;
    drops = u_far.link_drops;
    written = int'(link_cycle);
    $display("%s: COMMIT at cycle %0d", what, written);
    commit_dut();
    follow_commit(what, written, fall);
    t = 0;
    while (u_far.link_drops == drops && t < 200) begin
      link_wait(1);
      t++;
    end
    if (u_far.link_drops == drops) begin
      tb_error($sformatf("%s: the far end never saw the link drop after the COMMIT", what));
    end
    link_wait(far_commit_delay);
    u_far.commit();
  endtask

  task automatic finish_commit(input string what);
    wait_commit_done(what);
    wait_up(what, 1500);
    live_width = u_far.cfg_width;
    live_crc16 = u_far.cfg_crc16;
  endtask

  // Run every live commit in one process. Verilator inlines tasks at each
  // call, and inlined at every call site the commit steps made the bench's
  // C++ half as large again and its build several times slower.
  logic [1:0] request_width;
  logic       request_crc16;
  bit         request_maps;
  string      request_what;
  bit         request_pending = 1'b0;

  always begin
    int fall;
    wait (request_pending);
    stage_commit(request_width, request_crc16, request_maps);
    link_wait($urandom_range(7));
    fire_commit(request_what, fall);
    finish_commit(request_what);
    request_pending = 1'b0;
  end

  task automatic live_commit(input logic [1:0] width, input logic crc16, input bit maps, input string what);
    request_width = width;
    request_crc16 = crc16;
    request_maps = maps;
    request_what = what;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // move to a configuration with the link idle
  task automatic idle_commit(input logic [1:0] width, input logic crc16, input string what);
    if (live_width == width && live_crc16 == crc16) begin
      return;
    end
    stop_traffic();
    link_wait(40);
    live_commit(width, crc16, 1'b0, what);
  endtask

  // check that every flit arrived, with no receive error at the block and no state loss
  task automatic close_part(input string what, input int losses);
    drain(what, 3000);
    settle_status();
    expect_register(REG_CRC_ERRORS, 0, {what, ": CRC_ERRORS"});
    if (u_far.state_losses != losses) begin
      tb_error($sformatf("%s: a commit with state kept on both ends reset the state", what));
    end
  endtask

  // lane-map commits with four VNA flits of one class accepted every cycle
  task automatic commit_lane_map();
    int lanes [$];
    $display("commit: lane map while four flits are accepted every cycle");
    idle_commit(2'd0, 1'b0, "lane map, full width");
    u_source.classes = 6'h01;
    source_traffic(100, 0, 0, 100);
    for (int i = 0; i < 4; i++) begin
      lanes.delete();
      for (int l = 0; l < 20; l++) begin
        lanes.push_back(l);
      end

      // swap slots 0 and 1, then a random map, then back
      if (i == 0) begin
        for (int l = 0; l < 10; l++) begin
          lanes[l] = (l + 5) % 10;
        end
      end else if (i < 3) begin
        lanes.shuffle();
      end
      for (int l = 0; l < 20; l++) begin
        u_far.cfg_rx_map[l] = 5'(lanes[l]);
      end
      link_wait(80);
      live_commit(2'd0, 1'b0, 1'b1, $sformatf("lane map %0d", i));
    end
    link_wait(80);
    u_source.classes = 6'h3F;
  endtask

  // one protocol error count for each accepted group with valid bits beyond the width
  task automatic check_beyond_width(input string what);
    logic [31:0] count;
    settle_status();
    reg_read(REG_PROTO_ERRORS, count);
    $display("%s: PROTO_ERRORS %0d after %0d groups with %0d valid bits beyond the width", what, count,
             u_source.error_groups_accepted, u_source.errors_accepted);
    if (count != 32'(u_source.error_groups_accepted)) begin
      tb_error($sformatf("%s: PROTO_ERRORS reads %0d, expected %0d, one for each accepted group with a protocol error",
                         what, count, u_source.error_groups_accepted));
    end
  endtask

  // width commits of the transmit side with every slot in use, or with the link idle
  task automatic commit_transmit_width(input bit narrowing, input bit widening);
    idle_commit(2'd0, 1'b0, "transmit width, full width");
    for (int i = 0; i < 3; i++) begin
      if (narrowing) begin
        $display("commit: full to quarter width with four flits accepted every cycle");
        source_traffic(100, 0, 0, 100);
        link_wait(60);
        live_commit(2'd2, 1'b0, 1'b0, "narrowing");
        link_wait(60);
      end else begin
        idle_commit(2'd2, 1'b0, "quarter width");
      end

      // present valid bits in slots 1 to 3, which are protocol errors until the link is down
      if (widening) begin
        $display("commit: quarter to full width with valid bits beyond the width");
        source_traffic(100, 0, 0, 100);
        u_source.fill_beyond = 1'b1;
        link_wait(60);
        live_commit(2'd0, 1'b0, 1'b0, "widening");
        link_wait(60);
        check_beyond_width("widening");
      end else begin
        idle_commit(2'd0, 1'b0, "full width");
      end
    end
  endtask

  // receive width commits while the far end sends four flits per cycle into held classes
  task automatic commit_receive_width_up();
    idle_commit(2'd0, 1'b0, "receive width, full width");
    for (int i = 0; i < 8; i++) begin
      $display("commit: receive narrowing %0d with stored flits", i);
      far_traffic(100, 15, 15, 70);
      u_sink.ready_percent = i % 4 < 2 ? 100 : 70;
      u_sink.hold = 6'(6'h1 << (i % 6)) | (i % 2 == 0 ? 6'h0 : 6'(6'h1 << ((i + 3) % 6)));
      link_wait(60 + $urandom_range(40));
      live_commit(i % 2 == 0 ? 2'd2 : 2'd1, 1'b0, 1'b0, "receive narrowing");
      link_wait(60);
      u_sink.hold = '0;
      u_sink.ready_percent = 100;
      live_commit(2'd0, 1'b0, 1'b0, "receive widening");
      link_wait(40);
    end
  endtask

  // Receive narrowing with the link down after a loss of signal, while the
  // stored flits leave four per cycle. The commit arrives in the block's
  // quiet time, where no port marks its arrival, so the write is placed
  // from 8 cycles before to 6 cycles after pl_rx_ready rises and the receive
  // width check keeps four slots until commit_busy reads clear.
  task automatic commit_receive_width_down();
    idle_commit(2'd0, 1'b0, "stored flits, full width");
    for (int i = 0; i < 15; i++) begin
      int offset;
      int rose;
      int written;
      int t;
      logic [1:0] narrow;
      offset = i - 7;
      narrow = i % 2 == 0 ? 2'd2 : 2'd1;

      // store flits of every network with every class held
      $display("stored flits: narrowing %0d", i);
      far_traffic(100, 20, 20, 60);
      u_sink.hold = 6'h3F;
      link_wait(20 + 10 * (i % 4));
      stop_traffic();

      // cut the lanes into the block, which then goes quiet
      u_lanes.cut_to_near = 1'b1;
      t = 0;
      while (phy_tx_valid && t < 40) begin
        link_wait(1);
        t++;
      end
      if (phy_tx_valid) begin
        tb_error("stored flits: the block kept phy_tx_valid high after the loss of signal");
      end
      stage_commit(narrow, 1'b0, 1'b0);
      link_wait(10);

      // let the stored flits out and write COMMIT offset cycles after pl_rx_ready rises
      rose = 0;
      written = 0;
      fork
        begin
          link_wait(offset < 0 ? -offset : 0);
          u_sink.hold = i % 3 == 0 ? 6'h0 : 6'(6'h1 << (i % 6));
          link_wait(1);
          rose = int'(link_cycle);
        end
        begin
          link_wait(offset > 0 ? offset : 0);
          written = int'(link_cycle);
          commit_dut();
        end
      join
      $display("stored flits: COMMIT to width %0d written %0d cycles after pl_rx_ready rose", narrow, written - rose);
      wait_commit_done("stored flits");
      u_sink.slots = width_slots(narrow);
      u_sink.hold = '0;
      u_source.slots = width_slots(narrow);
      u_far.commit();
      u_lanes.cut_to_near = 1'b0;
      wait_up("stored flits", 1500);
      live_width = narrow;
      link_wait(20);
      idle_commit(2'd0, 1'b0, "stored flits, back to full width");
    end
  endtask

  // commits of the CRC mode alone, with traffic both ways
  task automatic commit_crc_mode();
    idle_commit(2'd0, 1'b0, "CRC mode, full width");
    reg_write(REG_IRQ_STATUS, 32'hFF);
    for (int i = 0; i < 4; i++) begin
      $display("commit: CRC mode %0d to %0d", live_crc16, !live_crc16);
      far_traffic(60, 20, 20, 60);
      source_traffic(60, 20, 20, 60);
      u_sink.ready_percent = 80;
      link_wait(80);
      live_commit(live_width, !live_crc16, 1'b0, "CRC mode");
      link_wait(80);
      settle_status();
      expect_register(REG_CRC_ERRORS, 0, "CRC mode: CRC_ERRORS");
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h2, "CRC mode: crc cause");
    end
  endtask

  // 16-bit mode width commits with only nulls on the link
  task automatic commit_idle_pairs();
    idle_commit(2'd2, 1'b1, "nulls only, quarter width");
    for (int i = 0; i < 9; i++) begin
      $display("commit: 16-bit mode, quarter to half width and back, nulls only");
      far_commit_delay = $urandom_range(40);
      link_wait(30 + $urandom_range(30));
      if (i % 3 == 2) begin
        // reconfigure the far end first, so the block may see the loss of signal before its commit
        for (int step = 0; step < 2; step++) begin
          stage_commit(step == 0 ? 2'd1 : 2'd2, 1'b1, 1'b0);
          u_far.commit();
          link_wait($urandom_range(30));
          $display("nulls only: far end first, COMMIT at cycle %0d", link_cycle);
          commit_dut();
          wait_commit_done("nulls only, far end first");
          u_sink.slots = width_slots(u_far.cfg_width);
          u_source.slots = width_slots(u_far.cfg_width);
          wait_up("nulls only, far end first", 1500);
          live_width = u_far.cfg_width;
          link_wait(30 + $urandom_range(30));
        end
      end else if (i % 3 == 0) begin
        live_commit(2'd1, 1'b1, 1'b0, "nulls only, half width");
        far_commit_delay = $urandom_range(40);
        link_wait(30 + $urandom_range(30));
        live_commit(2'd2, 1'b1, 1'b0, "nulls only, quarter width");
      end else begin
        int fall;
        int t;

        // commit the way back during the link init at half width
        stage_commit(2'd1, 1'b1, 1'b0);
        fire_commit("nulls only, half width", fall);
        t = 0;
        while (!phy_tx_valid && t < 300) begin
          link_wait(1);
          t++;
        end
        link_wait($urandom_range(40));
        stage_commit(2'd2, 1'b1, 1'b0);
        $display("nulls only: COMMIT back to quarter width in link init at cycle %0d", link_cycle);
        commit_dut();
        follow_commit("nulls only, back in link init", int'(link_cycle), fall);
        link_wait(far_commit_delay);
        u_far.commit();
        finish_commit("nulls only, quarter width");
      end
    end
    far_commit_delay = 0;
    far_traffic(100, 20, 20, 60);
    source_traffic(100, 20, 20, 60);
    link_wait(200);
  endtask

  // Widening commits during a long replay of the block at quarter width. The
  // far end loses its first request, so the replay that its retry timer
  // starts runs for about 130 cycles, and the commit is aimed at each cycle
  // from just before the RETRY_ACK to 20 cycles after it.
  task automatic commit_during_replay();
    idle_commit(2'd2, 1'b0, "replay, quarter width");
    for (int i = -1; i < 23; i++) begin
      int target;
      int first;
      int requested;
      int written;
      int fall;
      int t;
      target = i - 2;
      if (i >= 0) begin
        stage_commit(i % 2 == 0 ? 2'd1 : 2'd0, 1'b0, 1'b0);
      end
      source_traffic(100, 0, 0, 100);
      link_wait(40);
      u_far.rx_inject = 1;
      u_far.tx_inject = 8;
      wait_injected("replay with its first request lost");
      first = u_far.req_sent_at;
      t = 0;
      while (u_far.req_sent_at == first && t < 300) begin
        link_wait(1);
        t++;
      end
      requested = int'(link_cycle);

      // time the RETRY_ACK in a first replay without a commit
      if (i < 0) begin
        t = 0;
        while (ack_seen_cycle <= requested && t < 300) begin
          link_wait(1);
          t++;
        end
        ack_delay = ack_seen_cycle - requested;
        $display("replay: RETRY_ACK of the block %0d cycles after the far end's repeated request", ack_delay);
        link_wait(200);
        continue;
      end
      link_wait(target + ack_delay - commit_lag > 0 ? target + ack_delay - commit_lag : 0);
      begin
        int drops;
        drops = u_far.link_drops;
        written = int'(link_cycle);
        commit_dut();
        follow_commit("replay", written, fall);
        t = 0;
        while (u_far.link_drops == drops && t < 200) begin
          link_wait(1);
          t++;
        end
        u_far.commit();
      end
      if (ack_seen_cycle > requested) begin
        $display("replay: COMMIT took the link down %0d cycles after the block's RETRY_ACK", fall - ack_seen_cycle);
      end else begin
        $display("replay: COMMIT took the link down %0d cycles after the request, before the block's RETRY_ACK",
                 fall - requested);
      end
      finish_commit("replay");
      idle_commit(2'd2, 1'b0, "replay, back to quarter width");
    end
  endtask

  task automatic test_commit();
    int losses;
    string parts [8];
    bring_up(2'd0, 1'b0);
    u_far.expect_peer_kept = 1;
    u_far.check_totals = 1'b1;
    losses = u_far.state_losses;
    if (!$value$plusargs("part=%s", commit_part)) begin
      commit_part = "";
    end
    parts = '{"a", "b", "c", "d", "d2", "e", "f", "g"};
    foreach (parts[i]) begin
      if (commit_part == "" ? parts[i] == "c" : commit_part != parts[i] && !(commit_part == "d" && parts[i] == "d2")) begin
        continue;
      end
      case (parts[i])
        "a": commit_lane_map();
        "b": commit_transmit_width(commit_part != "c", commit_part != "b");
        "c": commit_transmit_width(1'b0, 1'b1);
        "d": commit_receive_width_up();
        "d2": commit_receive_width_down();
        "e": commit_crc_mode();
        "f": commit_idle_pairs();
        default: commit_during_replay();
      endcase
      close_part({"commit part ", parts[i]}, losses);
    end
  endtask

  // register file

  task automatic test_ahb();
    int ids [$];
    int id;
    logic [31:0] data;
    logic [31:0] last;

    // read the reset values
    $display("ahb: reset values");
    settle_status();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 0, "CONTROL reset");
    expect_register(REG_STATUS, 0, "STATUS reset");
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_RX_MAP0 + 12'(4 * i), identity_word(i), map_mask(i), "RX_MAP reset");
      reg_expect(REG_TX_MAP0 + 12'(4 * i), identity_word(i), map_mask(i), "TX_MAP reset");
    end
    expect_register(REG_IRQ_STATUS, 0, "IRQ_STATUS reset");
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    expect_register(REG_CRC_ERRORS, 0, "CRC_ERRORS reset");
    expect_register(REG_REPLAYS, 0, "REPLAYS reset");
    expect_register(REG_PROTO_ERRORS, 0, "PROTO_ERRORS reset");
    expect_register(REG_PARITY_ERRORS, 0, "PARITY_ERRORS reset");
    expect_register(REG_BIST_RESULT, 0, "BIST_RESULT reset");
    if (fab_irq !== 1'b0) begin
      tb_error("fab_irq high after reset");
    end

    // write unmapped and read-only addresses
    reg_write(12'h054, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'h054, 0, "unmapped 0x054");
    expect_register(12'hFFC, 0, "unmapped 0xFFC");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CRC_ERRORS, 32'h1234);
    expect_register(REG_CRC_ERRORS, 0, "CRC_ERRORS after a write");
    reg_write(REG_COMMIT, 32'h0);
    fab_wait(2);
    expect_register(REG_STATUS, 0, "STATUS after writing 0 to COMMIT");

    // run back-to-back transfers with idle and busy cycles
    $display("ahb: back-to-back transfers");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      logic [31:0] value;
      int kind;
      addr = i % 2 == 0 ? REG_IRQ_ENABLE : REG_RX_MAP0 + 12'(4 * (i % 3));
      value = $urandom() & (addr == REG_IRQ_ENABLE ? 32'hFF : 32'h3FFF_FFFF);
      u_ahb.issue(AHB_WRITE, addr, value, id);
      u_ahb.issue(AHB_READ, addr, 32'h0, id);
      ids.push_back(id);
      kind = $urandom_range(2);
      if (kind == 1) begin
        u_ahb.issue(AHB_IDLE, 12'($urandom()), 32'h0, id);
      end else if (kind == 2) begin
        u_ahb.issue(AHB_BUSY, 12'($urandom()), 32'h0, id);
      end
      u_ahb.issue(AHB_READ, REG_ID, 32'h0, id);
      ids.push_back(id);
      u_ahb.wait_for(id);
      data = u_ahb.result(ids[0]);
      if (data !== value) begin
        tb_error($sformatf("ahb: read after write at %h returned %h, expected %h", addr, data, value));
      end
      data = u_ahb.result(ids[1]);
      if (data !== ID_VALUE) begin
        tb_error($sformatf("ahb: back-to-back read of ID returned %h", data));
      end
      ids.delete();
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_RX_MAP0 + 12'(4 * i), identity_word(i));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // commit twice with a CONTROL write between
    $display("ahb: commit while busy");
    far_config(1'b1, 1'b0, 2'd0);
    u_far.commit();
    set_width(2'd0);
    reg_write(REG_CONTROL, 32'h1);
    u_ahb.issue(AHB_WRITE, REG_COMMIT, 32'h1, id);
    u_ahb.issue(AHB_WRITE, REG_CONTROL, 32'h5, id);
    u_ahb.issue(AHB_WRITE, REG_COMMIT, 32'h1, id);
    u_ahb.wait_for(id);
    wait_commit_done("commit while busy");
    wait_up("commit while busy", 1500);
    if (u_far.peer_init_width != 0) begin
      tb_error($sformatf("ahb: the link came up at width code %0d, not with the first commit", u_far.peer_init_width));
    end
    expect_register(REG_CONTROL, 5, "CONTROL written during the commit");
    reg_write(REG_CONTROL, 32'h1);

    // exercise the interrupt causes and enables
    $display("ahb: interrupts");
    settle_status();
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'hFF, "state_lost after the first link init");
    expect_irq(1'b0, "cause set, not enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "cause enabled");
    reg_write(REG_IRQ_ENABLE, 32'hFE);
    expect_irq(1'b0, "other causes enabled");
    reg_write(REG_IRQ_STATUS, 32'hFE);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'hFF, "write of ones to clear causes that are not set");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF, "state_lost cleared");
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    expect_irq(1'b0, "no cause set");

    // read commit_busy in the data phase right after a COMMIT write
    begin
      int status_read;
      logic [31:0] status;
      u_ahb.issue(AHB_WRITE, REG_COMMIT, 32'h1, id);
      u_ahb.issue(AHB_READ, REG_STATUS, 32'h0, status_read);
      u_ahb.wait_for(status_read);
      #0.05;
      status = u_ahb.result(status_read);
      if (!status[2]) begin
        tb_error("ahb: commit_busy clear in the transfer right after a COMMIT write");
      end
      wait_commit_done("commit with a STATUS read behind it");
      wait_up("commit with a STATUS read behind it", 1500);
    end

    // commit again at each offset of a commit in flight
    $display("ahb: commits across a commit in flight");
    for (int offset = 0; offset < 12; offset++) begin
      int drops;
      int first_read;
      int second_read;
      logic [31:0] busy_before;
      logic [31:0] busy_after;
      drops = u_far.link_drops;
      reg_write(REG_COMMIT, 32'h1);
      fab_wait(offset);
      u_ahb.issue(AHB_READ, REG_STATUS, 32'h0, first_read);
      u_ahb.issue(AHB_WRITE, REG_COMMIT, 32'h1, id);
      u_ahb.issue(AHB_READ, REG_STATUS, 32'h0, second_read);
      u_ahb.wait_for(second_read);
      #0.05;
      busy_before = u_ahb.result(first_read);
      busy_after = u_ahb.result(second_read);
      wait_commit_done($sformatf("second commit at offset %0d", offset));
      wait_up($sformatf("second commit at offset %0d", offset), 1500);
      if (offset == 0 && !busy_before[2]) begin
        tb_error("ahb: commit_busy clear right after a COMMIT write");
      end
      if (busy_before[2] && busy_after[2] && u_far.link_drops != drops + 1) begin
        tb_error($sformatf("ahb: a commit while commit_busy was set took effect (offset %0d, %0d link drops)",
                           offset, u_far.link_drops - drops));
      end
    end

    settle_status();
    reg_write(REG_IRQ_STATUS, 32'hFF);

    // read counters while they change
    $display("ahb: counters");
    far_traffic(50, 20, 20, 60);
    source_traffic(50, 20, 20, 60);
    last = 0;
    for (int i = 0; i < 3; i++) begin
      u_far.tx_inject = 1;
      for (int r = 0; r < 25; r++) begin
        reg_read(REG_CRC_ERRORS, data);
        if (data < last || data > 32'(i + 1)) begin
          tb_error($sformatf("ahb: CRC_ERRORS read %0d after %0d with %0d errors made", data, last, i + 1));
        end
        last = data;
      end
    end
    settle_status();
    expect_register(REG_CRC_ERRORS, 3, "CRC_ERRORS after three errors");
    expect_register(REG_REPLAYS, u_far.peer_acks + u_far.acks_lost, "REPLAYS");
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hFF, "crc cause alone");
    expect_irq(1'b1, "crc cause");
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "crc cause cleared");

    // mismatch the configuration
    $display("ahb: configuration mismatch");
    drain("ahb traffic", 2000);
    u_far.strict = 1'b0;
    u_far.expect_errors = 1'b1;
    far_config(1'b1, 1'b0, 2'd1);
    u_far.commit();
    link_wait(250);
    settle_status();
    reg_expect(REG_IRQ_STATUS, 32'h50, 32'h50, "mismatch and link_down causes");
    reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS in link init");
    far_config(1'b1, 1'b0, 2'd0);
    u_far.commit();
    wait_up("after the mismatch", 1500);
    u_far.strict = 1'b1;
    u_far.expect_errors = 1'b0;
    far_traffic(40, 20, 20, 60);
    source_traffic(40, 20, 20, 60);
    link_wait(100);
    drain("ahb", 2000);
  endtask

  // memory BIST

  // Read back the cell faults that +sram_faultN places in the SRAM models.
  // BIST must find stuck and coupling faults (kinds 0 to 2), but not a
  // bridge between two bits (kind 3). A stuck or bridged bit in a parity
  // field leaves every payload intact, so only the parity check sees it.
  function automatic logic [9:0] placed_faults(input bit parity_only);
    logic [9:0] found;
    found = '0;
    for (int m = 0; m < 10; m++) begin
      string text;
      int kind;
      int row;
      int index;
      int victim;
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", m), text)
          && $sscanf(text, "%d,%d,%d,%d", kind, row, index, victim) == 4) begin
        if (parity_only) begin
          found[m] = kind != 2 && (64 * (m % 5) + index) % 80 >= 72;
        end else begin
          found[m] = kind <= 2;
        end
      end
    end
    return found;
  endfunction

  task automatic test_bist();
    logic [31:0] status;
    logic [9:0] faults;
    logic [9:0] parity_faults;
    int parity_errors;
    int losses;
    int t;
    faults = placed_faults(1'b0);
    parity_faults = placed_faults(1'b1);
    $display("bist: faults for BIST in macros %b, on parity bits in %b", faults, parity_faults);
    bring_up(2'd0, 1'b0);
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    link_wait(150);
    drain("bist traffic", 2000);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h08);

    // read pool rows back through the faulty macros
    $display("bist: pool backlog");
    u_sink.hold = 6'h3F;
    far_traffic(100, 0, 0, 100);
    link_wait(100);
    u_sink.hold = '0;
    link_wait(100);
    drain("bist pool backlog", 2000);
    settle_status();
    reg_read(REG_PARITY_ERRORS, status);
    parity_errors = int'(status[15:0]);
    $display("bist: %0d parity errors after the pool backlog", parity_errors);
    if ((parity_faults[4:0] != 0) != (parity_errors != 0)) begin
      tb_error($sformatf("bist: %0d parity errors after the pool backlog, with parity faults in pool macros %b",
                         parity_errors, parity_faults[4:0]));
    end

    // replay a long stretch through the faulty retry macros
    $display("bist: long replay");
    source_traffic(60, 20, 20, 60);
    u_far.rx_inject = 1;
    u_far.tx_inject = 8;
    wait_injected("bist long replay");
    link_wait(300);
    drain("bist long replay", 2000);
    settle_status();
    reg_read(REG_PARITY_ERRORS, status);
    $display("bist: %0d parity errors after the replay", int'(status[15:0]) - parity_errors);
    if ((parity_faults[9:5] != 0) != (int'(status[15:0]) != parity_errors)) begin
      tb_error($sformatf("bist: %0d parity errors in the replay, with parity faults in retry macros %b",
                         int'(status[15:0]) - parity_errors, parity_faults[9:5]));
    end
    reg_expect(REG_IRQ_STATUS, {28'h0, parity_faults != 0, 3'h0}, 32'h08, "parity cause");
    expect_irq(parity_faults != 0, "parity cause enabled");
    reg_write(REG_IRQ_ENABLE, 32'h00);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    settle_status();
    reg_expect(REG_STATUS, 32'h40, 32'h40, "state_kept before BIST");

    $display("bist: BIST on all macros");
    write_config(1'b0, 1'b0, 2'd0, 1'b1);
    commit_dut();
    wait_commit_done("BIST commit");
    t = 0;
    do begin
      fab_wait(200);
      reg_read(REG_STATUS, status);
      t++;
    end while (!status[5] && t < 100);
    if (!status[5]) begin
      tb_error($sformatf("bist: BIST not done, STATUS %h", status));
    end
    $display("bist: done after about %0d fabric cycles", 200 * t);
    settle_status();
    reg_expect(REG_STATUS, 32'h20, 32'h77, "STATUS after BIST");
    expect_register(REG_BIST_RESULT, int'(faults), "BIST_RESULT");
    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20, "bist_done cause");
    if (u_far.state == 2) begin
      tb_error("bist: the far end still sees the link up");
    end

    // BIST cleared the kept flag, so the next link init resets state on both ends
    losses = u_far.state_losses;
    u_far.expect_peer_kept = 0;
    open_loss();
    write_config(1'b1, 1'b0, 2'd0, 1'b0);
    commit_dut();
    wait_state_loss(losses, "link init after BIST");
    u_far.expect_peer_kept = 1;
    settle_status();
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "state_lost after BIST");
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    link_wait(200);
    drain("bist", 2000);
    bist_stored_phases();
  endtask

  // random soak

  task automatic soak_phase(input int cycles);
    for (int t = 0; t < cycles; t += 50) begin
      far_traffic($urandom_range(20, 100), $urandom_range(30), $urandom_range(30), $urandom_range(20, 80));
      source_traffic($urandom_range(20, 100), $urandom_range(30), $urandom_range(30), $urandom_range(20, 80));
      u_sink.ready_percent = $urandom_range(40, 100);
      case ($urandom_range(6))
        0: u_far.tx_inject = 1 + $urandom_range(1);
        1: u_far.rx_inject = 1 + $urandom_range(1);
        2: u_far.idle_cycles = $urandom_range(1, 3);
        3: begin
          u_far.rx_inject = 1;
          u_far.tx_inject = 8;
        end
        default: ;
      endcase
      link_wait(50);
    end
    u_far.tx_inject = 0;
    u_far.rx_inject = 0;
    far_traffic(50, 20, 20, 60);
    source_traffic(50, 20, 20, 60);
    u_sink.ready_percent = 100;
    link_wait(300);
  endtask

  task automatic test_mixed();
    bring_up(2'd0, 1'b0);
    u_far.expect_peer_kept = 1;
    u_far.check_totals = 1'b1;
    soak_phase(1500);
    $display("mixed: 16-bit CRC");
    retrain(2'd0, 1'b1, 1'b0, 0, '0);
    soak_phase(1500);
    $display("mixed: half width, 16-bit CRC");
    retrain(2'd1, 1'b1, 1'b1, 3, '0);
    soak_phase(800);
    drain("mixed", 4000);
    audit_credits("mixed");
    settle_status();
    expect_register(REG_PARITY_ERRORS, 0, "PARITY_ERRORS after the soak");
    expect_register(REG_PROTO_ERRORS, 0, "PROTO_ERRORS after the soak");
  endtask

  // block's own PHY streams, decoded at its ports

  bit          watch_up = 1'b0;
  bit          watch_pairs = 1'b0;

  // The first act of an end that comes up is its RETRY_REQ. Cycles up are
  // counted from the first cycle after link init on phy_tx, and the
  // testbench allows the request until the fourth.
  localparam int FIRST_REQUEST_CYCLES = 4;

  int          wire_slots = 4;
  bit          wire_crc16 = 1'b0;
  bit          wire_in_init = 1'b0;
  bit          wire_block_kept = 1'b0;
  bit          wire_far_kept = 1'b0;
  bit          wire_state_lost = 1'b0;
  int          wire_ups = 0;
  int          wire_up_cycles = 0;
  bit          wire_request_seen = 1'b0;
  bit          wire_seq_known = 1'b0;
  logic [11:0] wire_seq = '0;
  int          wire_retry_acks = 0;
  // The block's tx_seq as the wire shows it, known from a state-lost link
  // init or, after a kept one, from the first RETRY_ACK on: a replay that
  // has entries starts them in the slot after its RETRY_ACK.
  logic [11:0] wire_top = '0;
  bit          wire_top_known = 1'b0;
  bit          wire_entry_due = 1'b0;
  logic [11:0] wire_ack_seq = '0;
  bit          wire_last_closing = 1'b0;
  int          wire_replays_checked = 0;
  int          wire_row_end_leads = 0;
  bit          wire_pair_open = 1'b0;
  int          wire_pairs_checked = 0;
  int          wire_values_checked = 0;
  logic [79:0] wire_pair_first;
  int          wire_vna_base = 0;
  int          wire_vn_base [2][6];
  int          far_requests_in = 0;

  function automatic logic [319:0] block_tx_logical();
    logic [319:0] logical;
    logical = '0;
    for (int l = 0; l < 20; l++) begin
      if (dut_tx_map[l] < 20) begin
        logical[16*l +: 16] = phy_tx_data[16*dut_tx_map[l] +: 16];
      end
    end
    return logical;
  endfunction

  function automatic logic [319:0] block_rx_logical();
    logic [319:0] logical;
    logical = '0;
    for (int l = 0; l < 20; l++) begin
      if (dut_rx_map[l] < 20) begin
        logical[16*l +: 16] = phy_rx_data[16*dut_rx_map[l] +: 16];
      end
    end
    return logical;
  endfunction

  // Pick texts here, since the simulator pads the string literals of a conditional to one width
  function automatic string text_if(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic string width_name(input logic [1:0] width);
    return width == 2'd1 ? string'("half") : width == 2'd2 ? string'("quarter") : string'("full");
  endfunction

  function automatic void wire_error(input bit enabled, input string message);
    if (enabled) begin
      tb_error(message);
    end
  endfunction

  // check that a running total lags the deliveries since the last state reset, never leads them
  function automatic void check_total(input string what, input int delivered, input int total, input int modulus,
                                      input int lag_limit);
    int lag;
    lag = (delivered - total) % modulus;
    if (lag < 0) begin
      lag += modulus;
    end
    if (delivered < modulus ? lag > delivered : lag > lag_limit) begin
      tb_error($sformatf("wire: %s %0d with %0d flits delivered since the last state reset", what, total, delivered));
    end
  endfunction

  function automatic void check_control_values(input logic [79:0] f);
    logic [47:0] x;
    x = f[47:0];
    if (f[70:68] == ACK_VNA) begin
      if (wire_seq_known && x[47:36] != wire_seq) begin
        tb_error($sformatf("wire: ACK_VNA position %0d, but %0d protocol flits went before it since the %s",
                           x[47:36], wire_seq, text_if(wire_state_lost, "state reset", "last state reset")));
      end
      // compare with the far end's counters only while it is up, since its reset clears them at once
      if (u_far.state == 2 && 12'(x[35:24] - u_far.ack_ptr) > 12'(u_far.tx_seq - u_far.ack_ptr)) begin
        tb_error($sformatf("wire: ACK_VNA ack_through %0d outside the far end's %0d to %0d",
                           x[35:24], u_far.ack_ptr, u_far.tx_seq));
      end
      check_total("ACK_VNA vna_total", u_sink.vna_count - wire_vna_base, int'(x[9:0]), 1024, POOL_FLITS);
    end else begin
      int v;
      v = f[70:68] == CREDIT_VN0 ? 0 : 1;
      for (int c = 0; c < 6; c++) begin
        check_total($sformatf("CREDIT_VN%0d total of class %0d", v, c), u_sink.vn_count[v][c] - wire_vn_base[v][c],
                    int'(x[5*c +: 5]), 32, 16);
      end
    end
  endfunction

  // one flit of the block's transmit stream while it is up, in wire order
  function automatic void wire_flit(input logic [79:0] f, input int slot);
    bit closing;
    closing = 1'b0;
    if (wire_entry_due && (f[CTL] || f[68:67] == VN_NULL)) begin
      wire_error(watch_pairs || watch_up, $sformatf("wire: %s of the block in slot %0d between RETRY_ACK(%0d) and the replay's first entry",
                                                    text_if(f[CTL], control_name(f[70:68]), "null"), slot, wire_ack_seq));
    end
    wire_entry_due = 1'b0;
    if (!f[CTL]) begin
      if (wire_crc16 && !wire_pair_open) begin
        wire_pair_first = f;
        wire_pair_open = 1'b1;
      end else if (wire_crc16) begin
        wire_pair_open = 1'b0;
        wire_pairs_checked++;
        closing = f[68:67] == VN_NULL;
        if ({wire_pair_first[79:72], f[79:72]} != crc16_pair(wire_pair_first[71:0], f[71:0])) begin
          wire_error(watch_pairs, $sformatf("wire: pair %h_%h, %h_%h of the block fails its CRC-16",
                                            wire_pair_first[79:72], wire_pair_first[71:0], f[79:72], f[71:0]));
        end
      end
      if (f[68:67] != VN_NULL) begin
        wire_seq = wire_seq + 1'b1;
        if (12'(wire_seq - wire_top) < 12'd2048) begin
          wire_top = wire_seq;
        end
      end
      wire_last_closing = closing;
      return;
    end

    if (!control_good(f)) begin
      wire_error(watch_pairs || watch_up, $sformatf("wire: the block sent a control flit that fails its checks, %h_%h",
                                                    f[79:72], f[71:0]));
    end
    if (wire_crc16 && wire_pair_open) begin
      wire_error(watch_pairs, $sformatf("wire: %s of the block in slot %0d where the second flit of the pair opened by %h_%h is due",
                                        control_name(f[70:68]), slot, wire_pair_first[79:72],
                                        wire_pair_first[71:0]));
    end
    case (f[70:68])
      RETRY_REQ: begin
        if (!wire_request_seen) begin
          wire_request_seen = 1'b1;
          if (wire_state_lost && f[11:0] != 12'd0) begin
            wire_error(watch_up, $sformatf("wire: first RETRY_REQ(%0d) after a state-lost link init, expected RETRY_REQ(0)",
                                           f[11:0]));
          end
        end
      end
      ACK_VNA, CREDIT_VN0, CREDIT_VN1, RETRY_ACK: begin
        if (!wire_request_seen) begin
          wire_error(watch_up, $sformatf("wire: %s %h in cycle %0d up, slot %0d, before the first RETRY_REQ (state %s)",
                                         control_name(f[70:68]), f[47:0], wire_up_cycles, slot,
                                         text_if(wire_state_lost, "lost", "kept")));
        end
        if (f[70:68] == RETRY_ACK) begin
          wire_retry_acks++;
          if (wire_top_known && f[11:0] != wire_top) begin
            wire_entry_due = 1'b1;
            wire_ack_seq = f[11:0];
            wire_replays_checked++;
            // at half width in the 16-bit mode, a lead null and the RETRY_ACK fill a group alone
            if (wire_last_closing && slot == 1 && wire_slots == 2 && f[1:0] == 2'd3) begin
              wire_row_end_leads++;
            end
          end else if (!wire_top_known) begin
            wire_top = f[11:0];
            wire_top_known = 1'b1;
          end
          wire_seq = f[11:0];
          wire_seq_known = 1'b1;
          wire_pair_open = 1'b0;
        end else if (watch_up) begin
          check_control_values(f);
          wire_values_checked++;
        end
      end
      default: ;
    endcase
    wire_last_closing = 1'b0;
  endfunction

  function automatic string control_name(input logic [2:0] kind);
    case (kind)
      INIT: return "INIT";
      RETRY_REQ: return "RETRY_REQ";
      RETRY_ACK: return "RETRY_ACK";
      ACK_VNA: return "ACK_VNA";
      CREDIT_VN0: return "CREDIT_VN0";
      CREDIT_VN1: return "CREDIT_VN1";
      default: return "reserved control flit";
    endcase
  endfunction

  always @(posedge link_clk) begin
    logic [319:0] logical;
    logic [79:0] first;

    // watch the far end's INIT kept bits and retry requests
    if (link_rst_n && phy_rx_valid) begin
      logical = block_rx_logical();
      for (int k = 0; k < wire_slots; k++) begin
        logic [79:0] f;
        f = logical[80*k +: 80];
        if (f[CTL] && control_good(f)) begin
          if (f[70:68] == INIT && wire_in_init) begin
            wire_far_kept = wire_far_kept & f[46];
          end
          if (f[70:68] == RETRY_REQ) begin
            far_requests_in++;
          end
        end
      end
    end

    // follow the block's stream through link init and up
    if (!link_rst_n || !phy_tx_valid) begin
      wire_in_init = 1'b0;
      wire_up_cycles = 0;
    end else begin
      logical = block_tx_logical();
      first = logical[79:0];
      if (first[CTL] && first[70:68] == INIT && !first[42] && control_good(first)) begin
        if (!wire_in_init) begin
          wire_far_kept = 1'b1;
        end
        wire_in_init = 1'b1;
        wire_block_kept = first[46];
        wire_slots = width_slots(first[44:43]);
        wire_crc16 = first[45];
        wire_up_cycles = 0;
        wire_pair_open = 1'b0;
      end else begin
        if (wire_in_init) begin
          wire_in_init = 1'b0;
          wire_ups++;
          wire_up_cycles = 0;
          wire_request_seen = 1'b0;
          wire_pair_open = 1'b0;
          wire_state_lost = !(wire_block_kept && wire_far_kept);
          wire_seq_known = wire_state_lost;
          wire_top_known = wire_state_lost;
          wire_entry_due = 1'b0;
          if (wire_state_lost) begin
            wire_seq = '0;
            wire_top = '0;
            wire_vna_base = u_sink.vna_count;
            for (int v = 0; v < 2; v++) begin
              for (int c = 0; c < 6; c++) begin
                wire_vn_base[v][c] = u_sink.vn_count[v][c];
              end
            end
          end
        end
        wire_up_cycles++;
        for (int k = 0; k < wire_slots; k++) begin
          wire_flit(logical[80*k +: 80], k);
        end
        if (wire_up_cycles == FIRST_REQUEST_CYCLES && !wire_request_seen) begin
          wire_error(watch_up, $sformatf("wire: no RETRY_REQ from the block in its first %0d cycles up", FIRST_REQUEST_CYCLES));
        end
      end
    end
  end

  function automatic string phase_result(input int errors_before);
    if (error_count == errors_before) begin
      return "pass";
    end
    return $sformatf("FAIL with %0d errors", error_count - errors_before);
  endfunction

  // far end quiet in a replay of the block, then the block's first cycle up

  task automatic quiet_in_replay(input bit lose_state, input bit after_request, input int delay);
    int acks;
    int requests;
    int losses;
    int ups;
    int t;
    string what;
    what = $sformatf("quiet %0d cycles after the %s, state %s", delay,
                     text_if(after_request, "request reached the block", "block's RETRY_ACK"),
                     text_if(lose_state, "lost", "kept"));
    far_traffic(60, 20, 20, 60);
    source_traffic(100, 10, 10, 80);
    link_wait(30);

    // Make the far end miss a block flit. In the 8-bit mode its lost request
    // becomes a good null, so the block replays only when the far end's
    // timer repeats it, and that replay is long.
    acks = wire_retry_acks;
    requests = far_requests_in;
    u_far.expect_errors = 1'b1;
    u_far.rx_inject = 1;
    if (!after_request) begin
      u_far.tx_inject = 8;
    end
    t = 0;
    while ((after_request ? far_requests_in == requests : wire_retry_acks == acks) && t < 400) begin
      link_wait(1);
      t++;
    end
    if (t >= 400) begin
      tb_error($sformatf("%s: no %s within 400 cycles", what, text_if(after_request, "request", "replay")));
      u_far.tx_inject = 0;
      u_far.rx_inject = 0;
      u_far.expect_errors = 1'b0;
      return;
    end
    link_wait(delay);

    // go quiet, by a reset of the far end or by 8 idle cycles
    losses = u_far.state_losses;
    ups = wire_ups;
    if (lose_state) begin
      open_loss();
      far_rst_n = 1'b0;
      link_wait(4);
      far_rst_n = 1'b1;
    end else begin
      u_far.idle_cycles = 8;
    end
    u_far.tx_inject = 0;
    u_far.rx_inject = 0;

    t = 0;
    while ((wire_ups == ups || u_far.state != 2 || u_far.discard
            || (lose_state && u_far.state_losses == losses)) && t < 1500) begin
      link_wait(1);
      t++;
    end
    if (t >= 1500) begin
      tb_error($sformatf("%s: link not up again after 1500 cycles", what));
    end
    if (!lose_state && u_far.state_losses != losses) begin
      tb_error($sformatf("%s: the link init lost its state", what));
    end
    link_wait(60);
    u_far.expect_errors = 1'b0;
    if (lose_state) begin
      u_rx_board.forget_droppable();
      u_tx_board.forget_droppable();
    end
  endtask

  task automatic first_cycle_up(input bit lose_state, input string prefix);
    int errors_before;
    int checked;
    int inits;
    errors_before = error_count;
    checked = wire_values_checked;
    inits = 0;
    $display("%s: far end quiet in a replay, state %s", prefix, text_if(lose_state, "lost", "kept"));
    watch_up = 1'b1;

    // sweep the quiet over the start of a long replay, then over the request's way to the RETRY_ACK
    for (int delay = 0; delay <= 40; delay++) begin
      quiet_in_replay(lose_state, 1'b0, delay);
      inits++;
    end
    for (int delay = 1; delay <= 15; delay++) begin
      quiet_in_replay(lose_state, 1'b1, delay);
      inits++;
    end
    watch_up = 1'b0;
    $display("%s: first cycle up after %0d link inits with state %s, %0d ACK_VNA and CREDIT_VN flits checked: %s",
             prefix, inits, text_if(lose_state, "lost", "kept"), wire_values_checked - checked,
             phase_result(errors_before));
  endtask

  // memory BIST committed while received flits are stored

  task automatic bist_with_stored_flits(input logic [1:0] width, input bit delivering, input int offset);
    logic [31:0] status;
    int errors_before;
    int losses;
    int shown;
    int t;
    string what;
    errors_before = error_count;
    what = $sformatf("bist: %s width, rows %s, commit offset %0d", width_name(width),
                     text_if(delivering, "being delivered", "held"), offset);
    $display("%s", what);

    // store pool rows with every class held off
    u_sink.hold = 6'h3F;
    if (delivering) begin
      far_traffic(100, 0, 0, 100);
    end else begin
      far_traffic(100, 15, 15, 70);
    end
    link_wait(150);
    stop_traffic();
    link_wait(30);
    reg_write(REG_IRQ_STATUS, 32'h20);
    write_config(1'b0, 1'b0, width, 1'b1);

    // commit BIST, with the rows being delivered or still held
    if (delivering) begin
      u_sink.hold = '0;
      link_wait(20 + offset);
    end
    open_loss();
    commit_dut();
    wait_commit_done(what);
    t = 0;
    do begin
      fab_wait(100);
      reg_read(REG_IRQ_STATUS, status);
      t++;
    end while (!status[5] && t < 200);
    if (!status[5]) begin
      tb_error($sformatf("%s: BIST not done", what));
    end

    // allow every class, and expect nothing shown once BIST has run
    u_rx_board.forget_droppable();
    u_tx_board.forget_droppable();
    shown = u_sink.delivered;
    u_sink.hold = '0;
    link_wait(200);
    if (u_sink.delivered != shown) begin
      tb_error($sformatf("%s: %0d flits shown after BIST with the link down", what, u_sink.delivered - shown));
    end

    // bring the link up again, with state reset on both ends
    losses = u_far.state_losses;
    u_far.expect_peer_kept = 0;
    write_config(1'b1, 1'b0, width, 1'b0);
    commit_dut();
    wait_state_loss(losses, {what, ", link init after BIST"});
    u_far.expect_peer_kept = 1;
    far_traffic(60, 20, 20, 60);
    source_traffic(60, 20, 20, 60);
    link_wait(100);
    drain(what, 2000);
    $display("%s: %s", what, phase_result(errors_before));
  endtask

  task automatic bist_stored_phases();
    $display("bist: BIST with received flits stored");
    reg_write(REG_IRQ_ENABLE, 32'h00);
    u_far.expect_peer_kept = 1;
    bring_up(2'd1, 1'b0);
    for (int offset = 0; offset < 4; offset++) begin
      bist_with_stored_flits(2'd1, 1'b1, offset);
    end
    bist_with_stored_flits(2'd1, 1'b0, 0);
    bring_up(2'd0, 1'b0);
    bist_with_stored_flits(2'd0, 1'b0, 0);
  endtask

  // 16-bit mode: control flits of the block only where a new pair may start

  task automatic pair_boundary_replays(input logic [1:0] width, input int requests);
    int errors_before;
    int acks;
    int replays;
    int pairs;
    int row_end_leads;
    int t;
    string prefix;
    errors_before = error_count;
    row_end_leads = wire_row_end_leads;
    replays = wire_retry_acks;
    pairs = wire_pairs_checked;
    prefix = $sformatf("replay16: %s width", width_name(width));
    $display("%s: replays of the block at pair boundaries", prefix);
    retrain(width, 1'b1, 1'b0, 0, '0);
    watch_pairs = 1'b1;

    // request replays in two-way traffic that makes the block send credit flits
    far_traffic(50, 30, 30, 40);
    source_traffic(40, 20, 20, 60);
    link_wait(60);
    for (int i = 0; i < requests; i++) begin
      u_far.request_retry = 1'b1;
      wait_injected({prefix, " request"});
      link_wait(30 + $urandom_range(40));
    end

    // request empty replays outside the far end's window
    source_traffic(0, 0, 0, 100);
    link_wait(60);
    for (int i = 0; i < requests / 2; i++) begin
      acks = wire_retry_acks;
      u_far.repeat_request = 1'b1;
      t = 0;
      while (wire_retry_acks == acks && t < 200) begin
        link_wait(1);
        t++;
      end
      if (t >= 200) begin
        tb_error($sformatf("%s: no RETRY_ACK for a request outside the window", prefix));
      end
      link_wait(20 + $urandom_range(30));
    end
    drain(prefix, 2000);
    watch_pairs = 1'b0;
    if (width == 2'd1 && wire_row_end_leads == row_end_leads) begin
      tb_error($sformatf("%s: no replay had a lead null and the RETRY_ACK alone before a row's last entry", prefix));
    end
    $display("%s: %0d requests in traffic and %0d outside the window, %0d RETRY_ACK and %0d pairs checked, %0d replays with a lead null and the RETRY_ACK alone before a row's last entry: %s",
             prefix, requests, requests / 2, wire_retry_acks - replays, wire_pairs_checked - pairs,
             wire_row_end_leads - row_end_leads, phase_result(errors_before));
  endtask

  task automatic pair_boundary_phases();
    pair_boundary_replays(2'd2, 16);
    pair_boundary_replays(2'd1, 24);
    pair_boundary_replays(2'd0, 24);
  endtask

  // fabric reset: an access with its address phase at each edge around the release

  task automatic access_at_edge(input bit is_write, input int address_edge, input bit other_first);
    int lead;
    int other;
    int access;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    string what;
    lead = other_first ? 1 : 0;
    addr = is_write ? REG_RX_MAP0 + 12'h4 : REG_RX_MAP0;
    value = is_write ? $urandom() & 32'h3FFF_FFFF : identity_word(0);
    what = $sformatf("%s of %s with its address phase at E%0d after fab_rst_n rises%s",
                     text_if(is_write, "write", "read"), text_if(is_write, "RX_MAP1", "RX_MAP0"), address_edge,
                     text_if(other_first, ", after another subordinate's transfer", ""));

    // leave values that only the reset or the access itself can change
    reg_write(REG_RX_MAP0, 32'h1555_5555);
    reg_write(REG_RX_MAP0 + 12'h4, ~value & 32'h3FFF_FFFF);

    // Issue the access so that the block samples its address phase at edge
    // address_edge, counted from the first fab_clk edge after the release.
    // Through E2 the register file is still in reset, so those waits are not
    // counted. From E3 on a read has exactly one wait state and a write none.
    u_ahb.check_waits = address_edge >= 3;
    fab_rst_n = 1'b0;
    fab_wait(6);
    if (address_edge >= 2 + lead) begin
      #0.1;
      fab_rst_n = 1'b1;
      fab_wait(address_edge - 2 - lead);
    end
    if (other_first) begin
      u_ahb.issue(AHB_OTHER, 12'h100, 32'h0, other);
    end
    u_ahb.issue(is_write ? AHB_WRITE : AHB_READ, addr, value, access);
    if (address_edge < 2 + lead) begin
      fab_wait(2 + lead - address_edge);
      #0.1;
      fab_rst_n = 1'b1;
    end
    u_ahb.wait_for(access);
    #0.05;
    u_ahb.check_waits = 1'b1;

    if (is_write) begin
      reg_expect(addr, value, 32'h3FFF_FFFF, what);
    end else begin
      data = u_ahb.result(access);
      if (data !== value) begin
        tb_error($sformatf("%s returned %h, expected the reset value %h", what, data, value));
      end
    end
  endtask

  task automatic first_edges_after_fab_reset();
    int errors_before;
    errors_before = error_count;
    $display("reset_fab: accesses at the first edges after the release");
    for (int lead = 0; lead < 2; lead++) begin
      for (int address_edge = -1; address_edge <= 5; address_edge++) begin
        access_at_edge(1'b0, address_edge, lead == 1);
        access_at_edge(1'b1, address_edge, lead == 1);
      end
    end
    reg_write(REG_RX_MAP0, identity_word(0));
    reg_write(REG_RX_MAP0 + 12'h4, identity_word(1));
    $display("reset_fab: reads and writes at E-1 to E5: %s", phase_result(errors_before));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("errors=%d", error_limit)) begin
      $display("error limit %0d", error_limit);
    end
    if (crc_self_test() != 0) begin
      tb_error("the bench's CRC functions fail the specification's check values");
    end
    case (test_name)
      "workload": watchdog = 6000;
      "half", "quarter": watchdog = 8000;
      "replay8": watchdog = 34000;
      "replay16": watchdog = 40000;
      "credit": watchdog = 12000;
      "reset_link": watchdog = 60000;
      "reset_fab": watchdog = 30000;
      "failover": watchdog = 130000;
      "ahb": watchdog = 20000;
      "bist": watchdog = 150000;
      "mixed": watchdog = 12000;
      default: begin
        tb_error($sformatf("unknown test %s", test_name));
        watchdog = 0;
      end
    endcase
    $display("run %s, watchdog %0d link cycles", test_name, watchdog);

    reset_all();
    foreach (test_names[i]) begin
      if (test_names[i] == test_name) begin
        test_number = i;
      end
    end
    if (test_number < 0) begin
      finish_run();
    end
  end

  // Run each test in a process of its own
  // The bench's build inlines every task at its call, and one process that
  // called every test became a single C++ function of about 28 MB, which
  // took about an hour to compile.
  initial begin wait (test_number == 0); test_workload(); finish_run(); end
  initial begin wait (test_number == 1); test_narrow(2'd1, "half"); finish_run(); end
  initial begin wait (test_number == 2); test_narrow(2'd2, "quarter"); finish_run(); end
  initial begin wait (test_number == 3); test_replay8(); finish_run(); end
  initial begin wait (test_number == 4); test_replay16(); finish_run(); end
  initial begin wait (test_number == 5); test_credit(); finish_run(); end
  initial begin wait (test_number == 6); test_reset_link(); finish_run(); end
  initial begin wait (test_number == 7); test_reset_fab(); finish_run(); end
  initial begin wait (test_number == 8); test_failover(); test_commit(); finish_run(); end
  initial begin wait (test_number == 9); test_ahb(); finish_run(); end
  initial begin wait (test_number == 10); test_bist(); finish_run(); end
  initial begin wait (test_number == 11); test_mixed(); finish_run(); end

endmodule
