// Link init and state-kept control

module lunette_link_ctrl
  import lunette_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // captured commit and the configuration in use
  input  link_config_t captured_config,
  input  logic         config_apply,
  output link_config_t link_config,

  // link init
  input  logic         init_rx_valid,
  input  init_fields_t init_rx,
  input  logic         rx_lost,
  input  logic         init_seen_sent,
  output init_fields_t init_tx,
  output logic         init_answer,

  // link state
  output logic [1:0]   link_state,
  output logic         state_reset,
  output logic         enter_up,
  output logic         state_kept,

  // memory BIST
  output logic         bist_start,
  output logic         bist_stop,

  output link_events_t events
);

  logic init_match;
  logic init_good;
  logic rx_seen;
  logic rx_seen_set;
  logic tx_seen_sent;
  logic remote_kept;
  logic come_up;
  logic restart;
  logic start_bist;

  // received INIT that matches the own configuration
  assign init_match = (init_rx.crc16 == link_config.crc16) && (init_rx.width == link_config.width);
  assign init_good = init_rx_valid && init_match;

  assign come_up = (link_state == LINK_INIT) && rx_seen_set && tx_seen_sent;
  assign restart = (link_state == LINK_UP) && ((init_rx_valid && !init_rx.seen) || rx_lost);
  assign start_bist = config_apply && !captured_config.link_enable && captured_config.bist_run;

  // quiet time before link init
  // An end that goes down keeps its lanes quiet for 128 cycles, so that its
  // partner sees the loss of signal and no stale INIT is still in flight.
  logic       init_pending;
  logic [6:0] quiet_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending <= 1'b0;
      quiet_count <= '0;
    end else if (config_apply) begin
      init_pending <= captured_config.link_enable;
      quiet_count <= 7'd127;
    end else if (restart) begin
      init_pending <= 1'b1;
      quiet_count <= 7'd127;
    end else if (quiet_count != 7'd0) begin
      quiet_count <= quiet_count - 7'd1;
    end else begin
      init_pending <= 1'b0;
    end
  end

  // configuration in use
  // Load a commit for the units only after the link has been down for three
  // cycles. The last valid transmit group is mapped onto the PHY lanes in
  // the third, so an earlier load would send it under the new settings. The
  // last group accepted at pl_tx and every replay read are done by then.
  logic config_load;
  logic config_clk;

  assign config_load = (link_state == LINK_DOWN) && (quiet_count < 7'd126);

  lunette_clock_gate u_config_gate (
    .clk (clk),
    .enable (config_load || rst),
    .test_enable (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      link_config <= '0;
    end else begin
      link_config <= captured_config;
    end
  end

  // link state
  always_ff @(posedge clk) begin
    if (rst) begin
      link_state <= LINK_DOWN;
    end else if (config_apply || restart) begin
      link_state <= LINK_DOWN;
    end else if (init_pending && quiet_count == 7'd0) begin
      link_state <= LINK_INIT;
    end else if (come_up) begin
      link_state <= LINK_UP;
    end
  end

  // handshake of link init, cleared on every entry to init
  always_ff @(posedge clk) begin
    if (rst || config_apply || restart) begin
      rx_seen <= 1'b0;
      rx_seen_set <= 1'b0;
      tx_seen_sent <= 1'b0;
      remote_kept <= 1'b0;
    end else if (link_state == LINK_INIT) begin
      if (init_good) begin
        rx_seen <= 1'b1;
        remote_kept <= init_rx.kept;
        if (init_rx.seen) begin
          rx_seen_set <= 1'b1;
        end
      end
      if (init_seen_sent) begin
        tx_seen_sent <= 1'b1;
      end
    end
  end

  // state-kept flag
  always_ff @(posedge clk) begin
    if (rst || start_bist) begin
      state_kept <= 1'b0;
    end else if (come_up) begin
      state_kept <= 1'b1;
    end
  end

  // kept flag as it was when link init started
  // Answers sent once up carry this value too, so that they never report
  // a kept state after a state-lost link init.
  logic kept_at_init;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_at_init <= 1'b0;
    end else if (link_state == LINK_DOWN) begin
      kept_at_init <= state_kept && !start_bist;
    end
  end

  // pulses to the link units
  always_ff @(posedge clk) begin
    if (rst) begin
      enter_up <= 1'b0;
      state_reset <= 1'b0;
      init_answer <= 1'b0;
    end else begin
      enter_up <= come_up && !config_apply;
      state_reset <= come_up && !config_apply && !(state_kept && remote_kept);
      init_answer <= (link_state == LINK_UP) && init_good && init_rx.seen && !init_rx.answer && !config_apply;
    end
  end

  // events for the status copy
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= '0;
      events.state_lost <= come_up && !config_apply && !(state_kept && remote_kept);
      events.link_down <= (link_state == LINK_UP) && (config_apply || restart);
      events.mismatch <= init_rx_valid && !init_match && (link_state != LINK_DOWN);
    end
  end

  // Start and stop BIST in the cycle of the commit, so that it never
  // overlaps link init.
  assign bist_start = start_bist;
  assign bist_stop = config_apply && !start_bist;

  // fields of the INIT flits sent
  assign init_tx.seen = rx_seen;
  assign init_tx.kept = kept_at_init;
  assign init_tx.crc16 = link_config.crc16;
  assign init_tx.width = link_config.width;
  assign init_tx.answer = 1'b0;

endmodule
