// Lunette-LL link layer

module lunette_ll
  import lunette_pkg::*;
#(
  parameter int VN_QUEUE_DEPTH = 8
) (
  // link clock and reset
  input  logic          link_clk,
  input  logic          link_rst_n,

  // PHY receive
  input  logic [319:0]  phy_rx_data,
  input  logic          phy_rx_valid,

  // PHY transmit
  output logic [319:0]  phy_tx_data,
  output logic          phy_tx_valid,

  // protocol layer receive
  output logic [3:0]    pl_rx_valid,
  output logic [287:0]  pl_rx_flit,
  input  logic [5:0]    pl_rx_ready,

  // protocol layer transmit
  input  logic [3:0]    pl_tx_valid,
  input  logic [287:0]  pl_tx_flit,
  output logic          pl_tx_ready,
  output logic [12:0]   pl_tx_credit,

  // fabric clock, reset and interrupt
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  output logic          fab_irq,

  // AHB-Lite subordinate
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // resets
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

  // register file on fab_clk
  logic         commit_start;
  logic         commit_load;
  link_config_t commit_config;
  logic         commit_taken;
  logic         commit_busy;
  logic [87:0]  status_link;
  logic [87:0]  status_fab;
  logic         status_taken;
  logic         status_valid;

  lunette_ahb_regs u_ahb_regs (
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

  // configuration and status crossings
  // The settle time of each source covers three destination cycles, the
  // longest that the destination can still act on a fallen request:
  // 2 x 2.0 ns against 3 x 0.941 ns, and 8 x 0.941 ns against 3 x 2.0 ns.
  link_config_t captured_config;
  logic         config_apply;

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
    .dst_data (captured_config),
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
    .src_busy (),
    .dst_clk (fab_clk),
    .dst_rst (fab_rst),
    .dst_data (status_fab),
    .dst_valid (status_valid)
  );

  // link control
  link_config_t link_config;
  logic [1:0]   link_state;
  logic         state_reset;
  logic         enter_up;
  logic         state_kept;
  init_fields_t init_tx;
  logic         init_answer;
  logic         init_seen_sent;
  logic         init_rx_valid;
  init_fields_t init_rx;
  logic         rx_lost;
  logic         bist_start;
  logic         bist_stop;
  link_events_t ctrl_events;

  lunette_link_ctrl u_link_ctrl (
    .clk (link_clk),
    .rst (link_rst),
    .scan_en (scan_en),
    .captured_config (captured_config),
    .config_apply (config_apply),
    .link_config (link_config),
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

  // memory BIST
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

  // receive path
  rx_group_t           rx_group;
  rx_deliver_t         rx_deliver;
  rx_remote_t          rx_remote;
  logic [2:0]          rx_acks_owed;
  logic [11:0]         rx_exp;
  logic                retry_req_needed;
  logic                retry_req_sent;
  link_events_t        check_events;
  logic [2:0]          vna_release;
  logic [1:0][5:0][2:0] vn_release;
  logic                pool_parity_error;

  lunette_rx_lanes u_rx_lanes (
    .clk (link_clk),
    .rst (link_rst),
    .link_config (link_config),
    .phy_rx_data (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .rx_group (rx_group)
  );

  lunette_rx_check u_rx_check (
    .clk (link_clk),
    .rst (link_rst),
    .scan_en (scan_en),
    .link_config (link_config),
    .link_state (link_state),
    .state_reset (state_reset),
    .enter_up (enter_up),
    .rx_group (rx_group),
    .rx_deliver (rx_deliver),
    .rx_remote (rx_remote),
    .rx_acks_owed (rx_acks_owed),
    .rx_exp (rx_exp),
    .retry_req_needed (retry_req_needed),
    .retry_req_sent (retry_req_sent),
    .init_rx_valid (init_rx_valid),
    .init_rx (init_rx),
    .rx_lost (rx_lost),
    .events (check_events)
  );

  lunette_rx_steer #(
    .VN_QUEUE_DEPTH (VN_QUEUE_DEPTH)
  ) u_rx_steer (
    .clk (link_clk),
    .rst (link_rst),
    .scan_en (scan_en),
    .link_config (link_config),
    .state_reset (state_reset),
    .rx_deliver (rx_deliver),
    .pl_rx_valid (pl_rx_valid),
    .pl_rx_flit (pl_rx_flit),
    .pl_rx_ready (pl_rx_ready),
    .vna_release (vna_release),
    .vn_release (vn_release),
    .bist_pool (bist_pool),
    .bist_pool_rdata (bist_pool_rdata),
    .parity_error (pool_parity_error)
  );

  // transmit path
  logic                   credit_busy;
  logic [SLOTS-1:0]       checked_valid;
  logic [SLOTS-1:0][71:0] checked_flit;
  logic                   proto_error_event;
  logic                   control_stall;
  logic                   replay_busy;
  logic                   retry_room;
  logic                   replay_next;
  logic                   replay_next_position;
  logic                   pair_position;
  logic                   replay_valid;
  logic [SLOTS-1:0][71:0] replay_flit;
  logic                   replay_event;
  logic                   bad_retry_event;
  logic                   retry_parity_error;
  logic                   assembled_valid;
  logic [SLOTS-1:0][71:0] assembled_flit;
  logic                   finished_valid;
  logic [SLOTS-1:0][79:0] finished_flit;

  lunette_tx_credit #(
    .VN_QUEUE_DEPTH (VN_QUEUE_DEPTH)
  ) u_tx_credit (
    .clk (link_clk),
    .rst (link_rst),
    .scan_en (scan_en),
    .link_config (link_config),
    .link_state (link_state),
    .state_reset (state_reset),
    .pl_tx_valid (pl_tx_valid),
    .pl_tx_flit (pl_tx_flit),
    .pl_tx_ready (pl_tx_ready),
    .pl_tx_credit (pl_tx_credit),
    .rx_remote (rx_remote),
    .replay_busy (replay_busy),
    .retry_room (retry_room),
    .control_stall (control_stall),
    .credit_busy (credit_busy),
    .checked_valid (checked_valid),
    .checked_flit (checked_flit),
    .proto_error_event (proto_error_event)
  );

  lunette_tx_assemble u_tx_assemble (
    .clk (link_clk),
    .rst (link_rst),
    .link_config (link_config),
    .link_state (link_state),
    .state_reset (state_reset),
    .checked_valid (checked_valid),
    .checked_flit (checked_flit),
    .rx_acks_owed (rx_acks_owed),
    .rx_exp (rx_exp),
    .retry_req_needed (retry_req_needed),
    .retry_req_sent (retry_req_sent),
    .vna_release (vna_release),
    .vn_release (vn_release),
    .init_tx (init_tx),
    .init_answer (init_answer),
    .init_seen_sent (init_seen_sent),
    .replay_busy (replay_busy),
    .replay_next (replay_next),
    .replay_next_position (replay_next_position),
    .replay_started (replay_event),
    .pair_position (pair_position),
    .control_stall (control_stall),
    .assembled_valid (assembled_valid),
    .assembled_flit (assembled_flit)
  );

  lunette_retry_buffer u_retry_buffer (
    .clk (link_clk),
    .rst (link_rst),
    .scan_en (scan_en),
    .link_config (link_config),
    .link_state (link_state),
    .state_reset (state_reset),
    .assembled_flit (assembled_flit),
    .credit_busy (credit_busy),
    .rx_remote (rx_remote),
    .replay_busy (replay_busy),
    .retry_room (retry_room),
    .replay_next (replay_next),
    .replay_next_position (replay_next_position),
    .pair_position (pair_position),
    .replay_valid (replay_valid),
    .replay_flit (replay_flit),
    .bist_retry (bist_retry),
    .bist_retry_rdata (bist_retry_rdata),
    .replay_event (replay_event),
    .bad_retry_event (bad_retry_event),
    .parity_error_event (retry_parity_error)
  );

  lunette_tx_crc u_tx_crc (
    .clk (link_clk),
    .rst (link_rst),
    .link_config (link_config),
    .assembled_valid (assembled_valid),
    .assembled_flit (assembled_flit),
    .replay_valid (replay_valid),
    .replay_flit (replay_flit),
    .finished_valid (finished_valid),
    .finished_flit (finished_flit)
  );

  lunette_tx_lanes u_tx_lanes (
    .clk (link_clk),
    .rst (link_rst),
    .link_config (link_config),
    .finished_valid (finished_valid),
    .finished_flit (finished_flit),
    .phy_tx_data (phy_tx_data),
    .phy_tx_valid (phy_tx_valid)
  );

  // status counters, with the event pulses of all units OR-ed
  link_events_t unit_events;
  link_events_t events;

  assign unit_events.crc_error = 1'b0;
  assign unit_events.replay = replay_event;
  assign unit_events.proto_error = proto_error_event;
  assign unit_events.parity_error = pool_parity_error | retry_parity_error;
  assign unit_events.bad_retry = bad_retry_event;
  assign unit_events.mismatch = 1'b0;
  assign unit_events.state_lost = 1'b0;
  assign unit_events.link_down = 1'b0;
  assign events = check_events | ctrl_events | unit_events;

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

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
