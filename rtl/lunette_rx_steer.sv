// Receive steering and storage

module lunette_rx_steer
  import lunette_pkg::*;
#(
  parameter int VN_QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  link_config_t         link_config,
  input  logic                 state_reset,
  input  rx_deliver_t          rx_deliver,
  output logic [3:0]           pl_rx_valid,
  output logic [287:0]         pl_rx_flit,
  input  logic [5:0]           pl_rx_ready,
  output logic [2:0]           vna_release,
  output logic [1:0][5:0][2:0] vn_release,
  input  bist_req_t            bist_pool,
  output logic [4:0][63:0]     bist_pool_rdata,
  output logic                 parity_error
);

  // For a flit shown in cycle t, the pool read is issued in t-3 with
  // ready_early, the stored stream is chosen in t-2 with ready_middle and
  // the output register is loaded in t-1 with ready_late. All three hold
  // the ready value of cycle t-4.
  logic [5:0]             ready_early;
  logic [5:0]             ready_middle;
  logic [5:0]             ready_late;
  logic [2:0]             width_count;

  // arrivals
  logic [3:0][17:0]       arrival_stream;
  logic [3:0][1:0]        arrival_index;
  logic [3:0]             arrival_vna;
  logic [3:0][2:0]        arrival_class;
  logic [3:0][63:0]       arrival_body;
  logic [3:0]             arrival_stored;
  logic [3:0]             arrival_known;
  logic [3:0]             delivered_valid;
  logic [3:0][71:0]       delivered_flit;
  logic [71:0]            delivered [4];
  logic [17:0]            stream_hit [4];

  // between the submodules
  logic [17:0]            stored_choice;
  logic [2:0]             stored_count;
  logic [3:0]             bypass;
  logic                   stream_waiting;
  logic                   free_any;
  logic [5:0]             pool_busy;
  logic                   row_next;
  logic                   row_valid;
  logic [1:0]             row_offset;
  logic [2:0]             row_count;
  logic [3:0][79:0]       row_flit;
  logic                   write_request;
  logic [2:0]             write_class;
  logic [3:0][63:0]       write_body;
  logic [5:0][4:0]        staging_count;
  logic [3:0][63:0]       staging_body;
  logic [11:0][4:0]       queue_count;
  logic [11:0][1:0]       queue_read_bank;
  logic [11:0][3:0][63:0] queue_head;
  logic                   unused_config;
  logic                   storage_clear;

  // register the ready bits first
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_early <= '0;
      ready_middle <= '0;
      ready_late <= '0;
    end else begin
      ready_early <= pl_rx_ready;
      ready_middle <= ready_early;
      ready_late <= ready_middle;
    end
  end

  // flits per cycle at the applied width
  always_comb begin
    case (link_config.width)
      WIDTH_HALF: width_count = 3'd2;
      WIDTH_QUARTER: width_count = 3'd1;
      default: width_count = 3'd4;
    endcase
  end

  assign unused_config = ^{link_config.link_enable, link_config.crc16, link_config.bist_run, link_config.rx_map, link_config.tx_map};

  // Empty the storage while BIST owns the pool macros, as a state-lost link
  // init does. BIST overwrites every row, so the row lists and everything
  // ordered behind them would otherwise deliver test patterns. BIST clears
  // the state-kept flag, so the next link init also resets the credits of
  // the flits dropped here.
  assign storage_clear = state_reset || bist_pool.enable;

  // decode the stream of each arrival and its order within the stream
  assign delivered_valid = rx_deliver.valid;
  assign delivered_flit = rx_deliver.flit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      delivered[j] = delivered_flit[j];
    end
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 18; s++) begin
        stream_hit[j][s] = delivered_valid[j] && (delivered[j][68:67] == 2'(s / 6)) && (delivered[j][66:64] == 3'(s % 6));
      end
      arrival_stream[j] = stream_hit[j];
      arrival_vna[j] = delivered_valid[j] && (delivered[j][68:67] == VN_VNA);
      arrival_class[j] = delivered[j][66:64];
      arrival_body[j] = delivered[j][63:0];
    end
    for (int j = 0; j < 4; j++) begin
      arrival_index[j] = '0;
      for (int i = 0; i < j; i++) begin
        arrival_index[j] = arrival_index[j] + {1'b0, |(stream_hit[i] & stream_hit[j])};
      end
      arrival_stored[j] = delivered_valid[j] && !bypass[j];
    end
  end

  lunette_rx_output u_output (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .clear           (storage_clear),
    .width_count     (width_count),
    .ready_middle    (ready_middle),
    .ready_late      (ready_late),
    .arrival_valid   (delivered_valid),
    .arrival_stream  (arrival_stream),
    .arrival_flit    (rx_deliver.flit),
    .queue_count     (queue_count),
    .queue_read_bank (queue_read_bank),
    .queue_head      (queue_head),
    .staging_count   (staging_count),
    .staging_body    (staging_body),
    .pool_busy       (pool_busy),
    .free_any        (free_any),
    .row_next        (row_next),
    .row_valid       (row_valid),
    .row_offset      (row_offset),
    .row_count       (row_count),
    .row_flit        (row_flit),
    .stored_choice   (stored_choice),
    .stored_count    (stored_count),
    .bypass          (bypass),
    .stream_waiting  (stream_waiting),
    .pl_rx_valid     (pl_rx_valid),
    .pl_rx_flit      (pl_rx_flit),
    .vna_release     (vna_release),
    .vn_release      (vn_release),
    .parity_error    (parity_error)
  );

  lunette_rx_staging u_staging (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear          (storage_clear),
    .arrival_valid  (arrival_vna),
    .arrival_class  (arrival_class),
    .arrival_index  (arrival_index),
    .arrival_stored (arrival_stored),
    .arrival_body   (arrival_body),
    .read_grant     (stored_choice[17:12]),
    .read_count     (stored_count),
    .read_body      (staging_body),
    .free_any       (free_any),
    .write_request  (write_request),
    .write_class    (write_class),
    .write_body     (write_body),
    .class_count    (staging_count)
  );

  lunette_rx_pool u_pool (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (storage_clear),
    .width_count   (width_count),
    .ready_early   (ready_early),
    .stream_waiting (stream_waiting),
    .write_request (write_request),
    .write_class   (write_class),
    .write_body    (write_body),
    .free_any      (free_any),
    .class_busy    (pool_busy),
    .row_next      (row_next),
    .row_valid     (row_valid),
    .row_offset    (row_offset),
    .row_count     (row_count),
    .row_flit      (row_flit),
    .bist          (bist_pool),
    .bist_rdata    (bist_pool_rdata)
  );

  for (genvar q = 0; q < 12; q++) begin : g_queue
    logic [3:0] hit;

    for (genvar j = 0; j < 4; j++) begin : g_hit
      assign hit[j] = arrival_stream[j][q];
    end

    lunette_rx_vn_queue #(
      .DEPTH (VN_QUEUE_DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .clear          (storage_clear),
      .arrival_hit    (hit),
      .arrival_index  (arrival_index),
      .arrival_stored (arrival_stored),
      .arrival_body   (arrival_body),
      .read_count     (stored_choice[q] ? stored_count : 3'd0),
      .flit_count     (queue_count[q]),
      .read_bank      (queue_read_bank[q]),
      .bank_head      (queue_head[q])
    );
  end

  // the receive check passes only protocol flits of defined classes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arrival_known[j] = |stream_hit[j];
    end
  end

  known_stream: assert property (@(posedge clk) disable iff (rst)
    (rx_deliver.valid & ~arrival_known) == 4'd0);
  queue_depth: assert property (@(posedge clk)
    (VN_QUEUE_DEPTH == 8) || (VN_QUEUE_DEPTH == 12) || (VN_QUEUE_DEPTH == 16));

endmodule
