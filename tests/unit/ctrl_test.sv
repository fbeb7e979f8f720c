// Link control unit test

`timescale 1ps / 1ps

module ctrl_test;
  import lunette_pkg::*;

  localparam int LINK_PERIOD = 941;
  localparam int FAB_PERIOD = 2000;

  logic link_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #(LINK_PERIOD / 2) link_clk = !link_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // reset synchronizers
  logic link_rst;
  logic fab_rst;

  lunette_reset_sync u_link_reset (
    .clk (link_clk),
    .rst_n_async (link_rst_n),
    .scan_mode (scan_mode),
    .rst (link_rst)
  );

  lunette_reset_sync u_fab_reset (
    .clk (fab_clk),
    .rst_n_async (fab_rst_n),
    .scan_mode (scan_mode),
    .rst (fab_rst)
  );

  // AHB-Lite bus with one subordinate
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        fab_irq;
  logic        hready_forced = 1'b0;

  assign ahb_hready = hready_forced || ahb_hreadyout;

  // configuration and status crossings
  logic         commit_start;
  logic         commit_load;
  link_config_t commit_config;
  logic         commit_taken;
  logic         commit_busy;
  link_config_t link_config;
  logic         config_apply;
  logic [87:0]  status_link;
  logic [87:0]  status_fab;
  logic         status_taken;
  logic         status_valid;
  logic         status_busy;

  lunette_ahb_regs u_regs (
    .clk (fab_clk),
    .rst (fab_rst),
    .scan_en (scan_en),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr[11:2]),
    .ahb_htrans (ahb_htrans[1]),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hwdata (ahb_hwdata[29:0]),
    .ahb_hready (ahb_hready),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .fab_irq (fab_irq),
    .commit_start (commit_start),
    .commit_load (commit_load),
    .commit_config (commit_config),
    .commit_taken (commit_taken),
    .commit_busy (commit_busy),
    .status (status_fab),
    .status_valid (status_valid)
  );

  lunette_handshake #(
    .WIDTH ($bits(link_config_t)),
    .SETTLE_CYCLES (2)
  ) u_config_handshake (
    .scan_en (scan_en),
    .src_clk (fab_clk),
    .src_rst (fab_rst),
    .src_start (commit_start),
    .src_load (commit_load),
    .src_data (commit_config),
    .src_taken (commit_taken),
    .src_busy (commit_busy),
    .dst_clk (link_clk),
    .dst_rst (link_rst),
    .dst_data (link_config),
    .dst_valid (config_apply)
  );

  lunette_handshake #(
    .WIDTH (88),
    .SETTLE_CYCLES (8)
  ) u_status_handshake (
    .scan_en (scan_en),
    .src_clk (link_clk),
    .src_rst (link_rst),
    .src_start (1'b1),
    .src_load (1'b1),
    .src_data (status_link),
    .src_taken (status_taken),
    .src_busy (status_busy),
    .dst_clk (fab_clk),
    .dst_rst (fab_rst),
    .dst_data (status_fab),
    .dst_valid (status_valid)
  );

  // link control with the partner played by the test
  logic         init_rx_valid = 1'b0;
  init_fields_t init_rx = '0;
  logic         rx_lost = 1'b0;
  logic         init_seen_sent = 1'b0;
  init_fields_t init_tx;
  logic         init_answer;
  logic [1:0]   link_state;
  logic         state_reset;
  logic         enter_up;
  logic         state_kept;
  logic         bist_start;
  logic         bist_stop;
  link_events_t ctrl_events;
  link_events_t unit_events = '0;
  link_events_t events;

  lunette_link_ctrl u_ctrl (
    .clk (link_clk),
    .rst (link_rst),
    .link_config (link_config),
    .config_apply (config_apply),
    .init_rx_valid (init_rx_valid),
    .init_rx (init_rx),
    .rx_lost (rx_lost),
    .init_seen_sent (init_seen_sent),
    .init_tx (init_tx),
    .init_answer (init_answer),
    .link_state (link_state),
    .state_reset (state_reset),
    .enter_up (enter_up),
    .state_kept (state_kept),
    .bist_start (bist_start),
    .bist_stop (bist_stop),
    .events (ctrl_events)
  );

  assign events = ctrl_events | unit_events;

  // memory BIST over the real wrappers
  bist_req_t        bist_pool;
  bist_req_t        bist_retry;
  logic [4:0][63:0] bist_pool_rdata;
  logic [4:0][63:0] bist_retry_rdata;
  logic             bist_busy;
  logic             bist_done;
  logic [9:0]       bist_result;

  lunette_bist u_bist (
    .clk (link_clk),
    .rst (link_rst),
    .bist_start (bist_start),
    .bist_stop (bist_stop),
    .bist_pool (bist_pool),
    .bist_retry (bist_retry),
    .bist_pool_rdata (bist_pool_rdata),
    .bist_retry_rdata (bist_retry_rdata),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_result (bist_result)
  );

  for (genvar i = 0; i < 5; i++) begin : g_ram
    logic [63:0] pool_read_data;
    logic [63:0] retry_read_data;

    lunette_pool_ram u_pool (
      .clk (link_clk),
      .read_enable (1'b0),
      .read_addr (7'd0),
      .read_data (pool_read_data),
      .write_enable (1'b0),
      .write_addr (7'd0),
      .write_data (64'd0),
      .write_mask (64'd0),
      .bist (bist_pool),
      .bist_rdata (bist_pool_rdata[i])
    );

    lunette_retry_ram u_retry (
      .clk (link_clk),
      .scan_en (scan_en),
      .enable (1'b0),
      .write (1'b0),
      .addr (8'd0),
      .write_data (64'd0),
      .read_data (retry_read_data),
      .bist (bist_retry),
      .bist_rdata (bist_retry_rdata[i])
    );
  end

  lunette_status u_status (
    .clk (link_clk),
    .rst (link_rst),
    .scan_en (scan_en),
    .events (events),
    .link_state (link_state),
    .state_kept (state_kept),
    .config_apply (config_apply),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_result (bist_result),
    .status_taken (status_taken),
    .status (status_link)
  );

  // AHB-Lite transfers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] RX_MAP0 = 12'h010;
  localparam logic [11:0] TX_MAP0 = 12'h020;
  localparam logic [11:0] IRQ_STATUS = 12'h030;
  localparam logic [11:0] IRQ_ENABLE = 12'h034;
  localparam logic [11:0] CRC_ERRORS = 12'h040;
  localparam logic [11:0] REPLAYS = 12'h044;
  localparam logic [11:0] PROTO_ERRORS = 12'h048;
  localparam logic [11:0] PARITY_ERRORS = 12'h04C;
  localparam logic [11:0] BIST_RESULT = 12'h050;

  task automatic address_phase(input logic [11:0] addr, input logic write);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(posedge fab_clk);
    while (!ahb_hready) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic data_phase(output int waits);
    waits = 0;
    @(posedge fab_clk);
    while (!ahb_hready) begin
      waits++;
      @(posedge fab_clk);
    end
    check(ahb_hresp == 1'b0, "hresp is not OKAY");
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    int waits;
    address_phase(addr, 1'b1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    data_phase(waits);
    check(waits == 0, $sformatf("write to %03h took %0d wait states", addr, waits));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int waits;
    address_phase(addr, 1'b0);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data_phase(waits);
    data = ahb_hrdata;
    check(waits == 1, $sformatf("read of %03h took %0d wait states", addr, waits));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("read %03h gave %08h, expected %08h under %08h", addr, data, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read(STATUS, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("STATUS stayed %08h, expected %08h under %08h", data, value, mask));
  endtask

  // wait for clock edges, then let the edge's updates settle
  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
    #1;
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
    #1;
  endtask

  // partner INIT flits, one per cycle for a few cycles
  task automatic send_init(input logic seen, input logic kept, input logic crc16, input logic [1:0] width, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge link_clk);
      init_rx_valid = 1'b1;
      init_rx.seen = seen;
      init_rx.kept = kept;
      init_rx.crc16 = crc16;
      init_rx.width = width;
      init_rx.answer = 1'b0;
    end
    @(negedge link_clk);
    init_rx_valid = 1'b0;
  endtask

  task automatic pulse_seen_sent();
    @(negedge link_clk);
    init_seen_sent = 1'b1;
    @(negedge link_clk);
    init_seen_sent = 1'b0;
  endtask

  // pulse monitors
  int state_reset_count = 0;
  int enter_up_count = 0;
  int init_answer_count = 0;
  int config_apply_count = 0;

  always @(posedge link_clk) begin
    if (state_reset) state_reset_count++;
    if (enter_up) enter_up_count++;
    if (init_answer) init_answer_count++;
    if (config_apply) config_apply_count++;
  end

  // BIST may touch the macros only while the link is down
  always @(posedge link_clk) begin
    if (!link_rst && (bist_pool.enable || bist_retry.enable) && link_state != LINK_DOWN) begin
      fail("BIST access while the link is not down");
    end
  end

  // wrapper models, clock gate and synchronizers on their own
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  logic sync_in = 1'b0;
  logic sync_out;

  lunette_clock_gate u_gate (
    .clk (link_clk),
    .enable (gate_enable),
    .test_enable (gate_test),
    .gated_clk (gated_clk)
  );

  lunette_sync u_sync (
    .clk (link_clk),
    .d (sync_in),
    .q (sync_out)
  );

  int gated_edges = 0;
  always @(posedge gated_clk) gated_edges++;

  task automatic test_cells();
    $display("test: clock gate and synchronizer");
    gate_enable = 1'b0;
    gated_edges = 0;
    link_cycles(4);
    check(gated_edges == 0, "clock gate passed edges while disabled");
    @(negedge link_clk);
    gate_enable = 1'b1;
    link_cycles(4);
    check(gated_edges == 4, $sformatf("clock gate passed %0d of 4 edges", gated_edges));
    @(negedge link_clk);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    link_cycles(3);
    check(gated_edges == 3, "test enable does not open the clock gate");
    gate_test = 1'b0;

    @(negedge link_clk);
    sync_in = 1'b1;
    @(posedge link_clk);
    #1;
    check(sync_out == 1'b0, "synchronizer passed in one cycle");
    @(posedge link_clk);
    #1;
    check(sync_out == 1'b1, "synchronizer took more than two cycles");
  endtask

  task automatic test_reset_sync();
    $display("test: reset synchronizer and scan bypass");
    @(negedge link_clk);
    link_rst_n = 1'b0;
    check(link_rst == 1'b0, "reset asserted before the clock edge");
    link_cycles(2);
    check(link_rst == 1'b1, "reset not asserted within two cycles");
    link_cycles(4);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    link_cycles(1);
    check(link_rst == 1'b1, "reset released after one cycle");
    link_cycles(1);
    check(link_rst == 1'b0, "reset not released after two cycles");
    scan_mode = 1'b1;
    link_rst_n = 1'b0;
    #1;
    check(link_rst == 1'b1, "scan mode does not bypass the synchronizer");
    link_rst_n = 1'b1;
    #1;
    check(link_rst == 1'b0, "scan mode bypass does not follow the port");
    scan_mode = 1'b0;
    link_cycles(3);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int waits;
    $display("test: register map and transfer timing");
    expect_read(ID, 32'h4C4C_0001, '1);
    expect_read(CONTROL, 32'h0, '1);
    expect_read(RX_MAP0, {2'b0, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0}, '1);
    expect_read(RX_MAP0 + 12'h4, {2'b0, 5'd11, 5'd10, 5'd9, 5'd8, 5'd7, 5'd6}, '1);
    expect_read(RX_MAP0 + 12'hC, {22'b0, 5'd19, 5'd18}, '1);
    expect_read(TX_MAP0 + 12'h8, {2'b0, 5'd17, 5'd16, 5'd15, 5'd14, 5'd13, 5'd12}, '1);
    expect_read(IRQ_STATUS, 32'h0, '1);
    expect_read(12'h0FC, 32'h0, '1);
    ahb_write(12'h0FC, 32'hFFFF_FFFF);
    expect_read(12'h0FC, 32'h0, '1);
    ahb_write(TX_MAP0 + 12'hC, 32'hFFFF_FFFF);
    expect_read(TX_MAP0 + 12'hC, 32'h0000_03FF, '1);
    ahb_write(TX_MAP0 + 12'hC, {22'b0, 5'd19, 5'd18});
    ahb_write(IRQ_ENABLE, 32'h0000_01A5);
    expect_read(IRQ_ENABLE, 32'h0000_00A5, '1);
    ahb_write(IRQ_ENABLE, 32'h0);

    // IDLE cycles see no wait state
    fab_cycles(3);
    check(ahb_hreadyout == 1'b1, "hreadyout low in IDLE");

    // write then read back to back
    address_phase(CONTROL, 1'b1);
    @(negedge fab_clk);
    ahb_hwdata = 32'h0000_0016;
    ahb_hwrite = 1'b0;
    ahb_haddr = CONTROL;
    @(posedge fab_clk);
    check(ahb_hready == 1'b1, "write data phase has a wait state");
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data_phase(waits);
    check(waits == 1, "read after write has no wait state");
    check(ahb_hrdata == 32'h0000_0016, $sformatf("read after write gave %08h", ahb_hrdata));
    ahb_write(CONTROL, 32'h0);
  endtask

  task automatic test_link_init();
    logic [31:0] data;
    $display("test: commit and link init with state reset");
    state_reset_count = 0;
    enter_up_count = 0;
    config_apply_count = 0;
    ahb_write(RX_MAP0, {2'b0, 5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5});
    ahb_write(CONTROL, 32'h0000_0007);
    ahb_write(COMMIT, 32'h1);

    // a write to CONTROL and a COMMIT right behind it change nothing in flight
    ahb_write(CONTROL, 32'h0000_0001);
    check(commit_busy == 1'b1, "commit finished too early for this test");
    ahb_write(COMMIT, 32'h1);
    wait_status(32'h0000_0009, 32'h0000_000F, 40);
    link_cycles(4);
    check(link_config.link_enable && link_config.crc16 && link_config.width == WIDTH_HALF,
          "applied configuration is not the first commit");
    check(link_config.rx_map[0] == 5'd5 && link_config.rx_map[5] == 5'd0, "receive map not applied");
    check(link_config.tx_map[19] == 5'd19, "transmit map not applied");
    check(config_apply_count == 1, $sformatf("%0d commits applied, expected 1", config_apply_count));
    link_cycles(130);
    check(link_state == LINK_INIT, "link not in init after the quiet time");
    check(init_tx.seen == 1'b0 && init_tx.kept == 1'b0, "INIT fields wrong before partner seen");

    // mismatch stays in init
    send_init(1'b0, 1'b0, 1'b0, WIDTH_HALF, 2);
    link_cycles(2);
    check(init_tx.seen == 1'b0, "mismatched INIT counted as seen");

    // partner INIT, then ours with seen set, then partner's with seen set
    send_init(1'b0, 1'b0, 1'b1, WIDTH_HALF, 3);
    check(init_tx.seen == 1'b1, "seen not set after a good INIT");
    send_init(1'b1, 1'b0, 1'b1, WIDTH_HALF, 2);
    link_cycles(2);
    check(link_state == LINK_INIT, "link up before an INIT with seen was sent");
    pulse_seen_sent();
    link_cycles(2);
    check(link_state == LINK_UP, "link not up");
    check(enter_up_count == 1, "enter_up not pulsed once");
    check(state_reset_count == 1, "state_reset not pulsed at a lost state");
    check(state_kept == 1'b1, "state-kept flag not set at link up");

    // interrupts
    wait_status(32'h0000_0042, 32'h0000_0047, 40);
    expect_read(IRQ_STATUS, 32'h0000_0041, 32'h0000_0051);
    check(fab_irq == 1'b0, "fab_irq without enable");
    ahb_write(IRQ_ENABLE, 32'h0000_0001);
    fab_cycles(2);
    check(fab_irq == 1'b1, "fab_irq low with state_lost enabled");
    ahb_write(IRQ_STATUS, 32'h0000_0041);
    fab_cycles(2);
    check(fab_irq == 1'b0, "fab_irq high after clear");
    expect_read(IRQ_STATUS, 32'h0, 32'h0000_0041);
    ahb_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_link_up();
    $display("test: answers, partner restart and kept state");
    init_answer_count = 0;
    send_init(1'b1, 1'b0, 1'b1, WIDTH_HALF, 1);
    link_cycles(2);
    check(init_answer_count == 1, "no answer to an INIT with seen set while up");
    check(link_state == LINK_UP, "left up on an INIT with seen set");

    // partner restart with its state kept
    state_reset_count = 0;
    enter_up_count = 0;
    send_init(1'b0, 1'b1, 1'b1, WIDTH_HALF, 1);
    link_cycles(1);
    check(link_state == LINK_DOWN, "partner restart not seen");
    send_init(1'b1, 1'b1, 1'b1, WIDTH_HALF, 2);
    link_cycles(130);
    check(link_state == LINK_INIT, "link not in init after the quiet time");
    check(init_tx.seen == 1'b0, "INIT received in the quiet time counted as seen");
    send_init(1'b0, 1'b1, 1'b1, WIDTH_HALF, 1);
    send_init(1'b1, 1'b1, 1'b1, WIDTH_HALF, 2);
    pulse_seen_sent();
    link_cycles(2);
    check(link_state == LINK_UP, "link not up after partner restart");
    check(enter_up_count == 1, "enter_up not pulsed after partner restart");
    check(state_reset_count == 0, "state reset although both sides kept state");

    // receive lost
    @(negedge link_clk);
    rx_lost = 1'b1;
    @(negedge link_clk);
    rx_lost = 1'b0;
    check(link_state == LINK_DOWN, "rx_lost did not take the link down");
    link_cycles(130);
    check(link_state == LINK_INIT, "link not in init after the quiet time");
    send_init(1'b0, 1'b0, 1'b1, WIDTH_HALF, 1);
    send_init(1'b1, 1'b0, 1'b1, WIDTH_HALF, 2);
    pulse_seen_sent();
    link_cycles(2);
    check(link_state == LINK_UP, "link not up after rx_lost");
    check(state_reset_count == 1, "state kept although the partner lost it");
    wait_status(32'h0000_0002, 32'h0000_0003, 40);
    expect_read(IRQ_STATUS, 32'h0000_0011, 32'h0000_0051);
    ahb_write(IRQ_STATUS, 32'h0000_00FF);
  endtask

  task automatic test_counters();
    $display("test: counters and cause bits");
    for (int i = 0; i < 3; i++) begin
      @(negedge link_clk);
      unit_events.crc_error = 1'b1;
      unit_events.replay = (i == 0);
      @(negedge link_clk);
      unit_events = '0;
    end
    @(negedge link_clk);
    unit_events.parity_error = 1'b1;
    unit_events.bad_retry = 1'b1;
    @(negedge link_clk);
    unit_events = '0;
    fab_cycles(40);
    expect_read(CRC_ERRORS, 32'd3, '1);
    expect_read(REPLAYS, 32'd1, '1);
    expect_read(PROTO_ERRORS, 32'd0, '1);
    expect_read(PARITY_ERRORS, 32'd1, '1);
    expect_read(IRQ_STATUS, 32'h0000_008A, '1);

    // saturate the parity counter
    $display("  saturating PARITY_ERRORS");
    @(negedge link_clk);
    unit_events.parity_error = 1'b1;
    link_cycles(65540);
    @(negedge link_clk);
    unit_events = '0;
    fab_cycles(40);
    expect_read(PARITY_ERRORS, 32'h0000_FFFF, '1);
    ahb_write(IRQ_STATUS, 32'h0000_00FF);
    @(negedge link_clk);
    unit_events.parity_error = 1'b1;
    @(negedge link_clk);
    unit_events = '0;
    fab_cycles(40);
    expect_read(IRQ_STATUS, 32'h0, 32'h0000_0008);
  endtask

  // a clear of IRQ_STATUS in the cycle in which the same cause arrives
  int irq_races = 0;
  logic irq_race_check = 1'b0;

  always @(posedge fab_clk) begin
    if (irq_race_check) begin
      #1;
      check(u_regs.irq_status[7] == 1'b1, "cause lost when cleared in the cycle it was set");
    end
    irq_race_check = u_regs.write_fire && u_regs.phase_addr == IRQ_STATUS[11:2]
                  && status_valid && status_fab[7];
    if (irq_race_check) begin
      irq_races++;
    end
  end

  task automatic test_irq_race();
    $display("test: clear of a cause in the cycle it is set");
    @(negedge link_clk);
    unit_events.bad_retry = 1'b1;
    for (int i = 0; i < 60 && irq_races < 3; i++) begin
      ahb_write(IRQ_STATUS, 32'h0000_0080);
      fab_cycles($urandom_range(0, 3));
    end
    @(negedge link_clk);
    unit_events = '0;
    check(irq_races >= 3, $sformatf("only %0d clears met a new cause", irq_races));
    fab_cycles(40);
    ahb_write(IRQ_STATUS, 32'h0000_00FF);
    expect_read(IRQ_STATUS, 32'h0, '1);
  endtask

  task automatic test_link_reset();
    $display("test: link-domain reset alone, configuration sent again");
    config_apply_count = 0;
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(4);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    link_cycles(3);
    check(link_state == LINK_DOWN || link_state == LINK_INIT, "link up after reset");
    check(state_kept == 1'b0, "state-kept flag set after reset");
    wait_status(32'h0000_0009, 32'h0000_004F, 60);
    check(config_apply_count == 1, $sformatf("configuration sent %0d times after reset", config_apply_count));
    check(link_config.width == WIDTH_HALF && link_config.rx_map[0] == 5'd5, "configuration not sent again");
    expect_read(CRC_ERRORS, 32'd0, '1);
    link_cycles(200);
    check(config_apply_count == 1, "configuration sent again without a reset");
  endtask

  task automatic test_fab_reset();
    logic [1:0] state_before;
    $display("test: fabric-domain reset alone, transfer taken during reset");
    state_before = link_state;
    config_apply_count = 0;
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(3);
    check(ahb_hreadyout == 1'b0, "hreadyout high in reset");
    fab_cycles(2);

    // release and start a write while the synchronized reset still holds
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    hready_forced = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = IRQ_ENABLE;
    @(posedge fab_clk);
    #1;
    check(fab_rst == 1'b1, "fabric reset released too early for this test");
    @(negedge fab_clk);
    hready_forced = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0020;
    @(posedge fab_clk);
    while (!ahb_hready) begin
      @(posedge fab_clk);
    end
    expect_read(IRQ_ENABLE, 32'h0000_0020, '1);
    expect_read(CONTROL, 32'h0, '1);
    expect_read(RX_MAP0, {2'b0, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0}, '1);
    check(link_state == state_before, "link state changed by a fabric reset");
    check(link_config.rx_map[0] == 5'd5, "link configuration changed by a fabric reset");
    wait_status({30'b0, state_before}, 32'h0000_0003, 40);
    check(config_apply_count == 0, "fabric reset sent a configuration");
    ahb_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_bist();
    $display("test: memory BIST, clean and with faults");
    ahb_write(CONTROL, 32'h0000_0010);
    ahb_write(COMMIT, 32'h1);
    wait_status(32'h0000_0010, 32'h0000_0013, 40);
    check(state_kept == 1'b0, "state-kept flag set during BIST");
    wait_status(32'h0000_0020, 32'h0000_0030, 1000);
    expect_read(BIST_RESULT, 32'h0, '1);
    expect_read(IRQ_STATUS, 32'h0000_0020, 32'h0000_0020);
    ahb_write(IRQ_STATUS, 32'h0000_00FF);

    // stuck bits in pool macro 2 and retry macro 4 (result bit 9)
    force g_ram[2].u_pool.bist_rdata[17] = 1'b0;
    force g_ram[4].u_retry.bist_rdata[63] = 1'b1;
    ahb_write(COMMIT, 32'h1);
    wait_status(32'h0000_0010, 32'h0000_0030, 40);
    wait_status(32'h0000_0020, 32'h0000_0030, 1000);
    expect_read(BIST_RESULT, 32'h0000_0204, '1);
    release g_ram[2].u_pool.bist_rdata[17];
    release g_ram[4].u_retry.bist_rdata[63];

    // a commit stops a running BIST
    ahb_write(COMMIT, 32'h1);
    wait_status(32'h0000_0010, 32'h0000_0030, 40);
    ahb_write(CONTROL, 32'h0);
    ahb_write(COMMIT, 32'h1);
    wait_status(32'h0000_0000, 32'h0000_0033, 40);
    check(!bist_busy && !bist_pool.enable && !bist_retry.enable, "BIST still running after a commit");
  endtask

  // handshake under random resets on either side
  logic        stress_src_rst = 1'b1;
  logic        stress_dst_rst = 1'b1;
  logic [31:0] stress_src_data = '0;
  logic        stress_taken;
  logic        stress_busy;
  logic [31:0] stress_dst_data;
  logic        stress_dst_valid;
  logic [31:0] stress_back_data;
  logic        stress_back_valid;
  logic        stress_back_taken;
  logic        stress_back_busy;
  logic [31:0] stress_back_src = 32'h8000_0000;
  int          stress_sent[logic [31:0]];
  int          stress_back_sent[logic [31:0]];
  int          stress_received = 0;
  int          stress_back_received = 0;

  lunette_handshake #(
    .WIDTH (32),
    .SETTLE_CYCLES (8)
  ) u_stress (
    .scan_en (scan_en),
    .src_clk (link_clk),
    .src_rst (stress_src_rst),
    .src_start (1'b1),
    .src_load (1'b1),
    .src_data (stress_src_data),
    .src_taken (stress_taken),
    .src_busy (stress_busy),
    .dst_clk (fab_clk),
    .dst_rst (stress_dst_rst),
    .dst_data (stress_dst_data),
    .dst_valid (stress_dst_valid)
  );

  lunette_handshake #(
    .WIDTH (32),
    .SETTLE_CYCLES (2)
  ) u_stress_back (
    .scan_en (scan_en),
    .src_clk (fab_clk),
    .src_rst (stress_dst_rst),
    .src_start (1'b1),
    .src_load (1'b1),
    .src_data (stress_back_src),
    .src_taken (stress_back_taken),
    .src_busy (stress_back_busy),
    .dst_clk (link_clk),
    .dst_rst (stress_src_rst),
    .dst_data (stress_back_data),
    .dst_valid (stress_back_valid)
  );

  // change the source data every cycle and record what was loaded
  always @(posedge link_clk) begin
    if (stress_taken && !stress_src_rst) begin
      stress_sent[stress_src_data] = 1;
    end
    stress_src_data <= stress_src_data + 1;
  end

  always @(posedge fab_clk) begin
    if (stress_back_taken && !stress_dst_rst) begin
      stress_back_sent[stress_back_src] = 1;
    end
    stress_back_src <= stress_back_src + 1;
  end

  // In silicon a capture can only be trusted if the hold register stood
  // still for one destination cycle before the capturing edge.
  time stress_hold_change = 0;
  time stress_back_hold_change = 0;

  always @(posedge link_clk) begin
    if (u_stress.hold_enable) begin
      stress_hold_change = $time;
    end
  end

  always @(posedge fab_clk) begin
    if (u_stress_back.hold_enable) begin
      stress_back_hold_change = $time;
    end
  end

  always @(posedge fab_clk) begin
    time edge_time;
    edge_time = $time;
    #1;
    if (stress_dst_valid) begin
      stress_received++;
      if (!stress_sent.exists(stress_dst_data)) begin
        fail($sformatf("handshake delivered %08h, which was never loaded", stress_dst_data));
      end
      if (edge_time - stress_hold_change < FAB_PERIOD) begin
        fail("link-to-fabric capture while the hold register changed");
      end
    end
  end

  always @(posedge link_clk) begin
    time edge_time;
    edge_time = $time;
    #1;
    if (stress_back_valid) begin
      stress_back_received++;
      if (!stress_back_sent.exists(stress_back_data)) begin
        fail($sformatf("handshake delivered %08h, which was never loaded", stress_back_data));
      end
      if (edge_time - stress_back_hold_change < LINK_PERIOD) begin
        fail("fabric-to-link capture while the hold register changed");
      end
    end
  end

  task automatic test_handshake();
    int received_before;
    time start;
    $display("test: handshake with resets of either side at random times");
    start = $time;
    stress_received = 0;
    stress_back_received = 0;
    stress_src_rst = 1'b0;
    stress_dst_rst = 1'b0;
    for (int round = 0; round < 1000; round++) begin
      #($urandom_range(2000, 40000));
      if ($urandom_range(0, 1) == 0) begin
        @(negedge link_clk);
        stress_src_rst = 1'b1;
        link_cycles(4);
        @(negedge link_clk);
        stress_src_rst = 1'b0;
      end else begin
        @(negedge fab_clk);
        stress_dst_rst = 1'b1;
        fab_cycles(4);
        @(negedge fab_clk);
        stress_dst_rst = 1'b0;
      end
    end
    received_before = stress_received;
    fab_cycles(100);
    check(stress_received > received_before, "link-to-fabric handshake stopped");
    check(stress_received > 300, $sformatf("only %0d link-to-fabric transfers", stress_received));
    check(stress_back_received > 300, $sformatf("only %0d fabric-to-link transfers", stress_back_received));
    $display("  %0d and %0d transfers in %0d ns", stress_received, stress_back_received, ($time - start) / 1000);
  endtask

  // sequence
  initial begin
    $display("ctrl_test: start");
    link_cycles(6);
    fab_cycles(6);
    link_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fab_cycles(4);
    test_cells();
    test_reset_sync();
    test_registers();
    test_link_init();
    test_link_up();
    test_counters();
    test_irq_race();
    test_link_reset();
    test_fab_reset();
    test_bist();
    test_handshake();
    if (errors == 0) begin
      $display("ctrl_test: PASS");
    end else begin
      $display("ctrl_test: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("ctrl_test: FAIL, watchdog");
    $finish;
  end

endmodule
