// AHB-Lite register file

module lunette_ahb_regs
  import lunette_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // AHB-Lite subordinate
  input  logic               ahb_hsel,
  input  logic [11:2]        ahb_haddr,
  input  logic [1:1]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [29:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic               fab_irq,

  // configuration handshake, source side
  output logic               commit_start,
  output logic               commit_load,
  output link_config_t       commit_config,
  input  logic               commit_taken,
  input  logic               commit_busy,

  // status handshake, destination side
  input  logic [87:0]        status,
  input  logic               status_valid
);

  // layout of the status copy, kept equal in lunette_status
  typedef struct packed {
    logic [1:0]  link_state;
    logic        config_applied;
    logic        bist_busy;
    logic        bist_done;
    logic        state_kept;
    logic [15:0] crc_errors;
    logic [15:0] replays;
    logic [15:0] proto_errors;
    logic [15:0] parity_errors;
    logic [9:0]  bist_result;
    logic [7:0]  causes;
  } status_bundle_t;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_RX_MAP0 = 10'h004;
  localparam logic [9:0] ADDR_TX_MAP0 = 10'h008;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00C;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00D;
  localparam logic [9:0] ADDR_CRC_ERRORS = 10'h010;
  localparam logic [9:0] ADDR_REPLAYS = 10'h011;
  localparam logic [9:0] ADDR_PROTO_ERRORS = 10'h012;
  localparam logic [9:0] ADDR_PARITY_ERRORS = 10'h013;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_0001;
  localparam int MAP_REGS = 4;
  localparam int MAP_FIELDS = 6;

  status_bundle_t              status_copy;
  logic                        phase_valid;
  logic                        phase_write;
  logic [9:0]                  phase_addr;
  logic                        write_fire;
  logic [29:0]                 write_data;
  logic                        link_enable;
  logic                        crc16;
  logic [1:0]                  width;
  logic                        bist_run;
  logic [MAP_REGS-1:0]         rx_map_write;
  logic [MAP_REGS-1:0]         tx_map_write;
  logic [MAP_REGS-1:0]         rx_map_clk;
  logic [MAP_REGS-1:0]         tx_map_clk;
  logic [LANES-1:0][4:0]       rx_map;
  logic [LANES-1:0][4:0]       tx_map;
  logic [MAP_REGS-1:0][29:0]   rx_map_read;
  logic [MAP_REGS-1:0][29:0]   tx_map_read;
  logic [7:0]                  irq_status;
  logic [7:0]                  irq_enable;
  logic [7:0]                  irq_set;
  logic [7:0]                  irq_clear;
  logic                        irq_enable_clk;
  logic                        commit_write;
  logic                        committed;
  logic                        status_stale;
  logic                        resend;
  logic [31:0]                 read_data;
  logic                        read_data_clk;

  assign status_copy = status;
  assign ahb_hresp = 1'b0;

  // address phase, also taken in reset
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_addr <= ahb_haddr;
    end
  end

  // Insert one wait state for a read, none for a write or IDLE, and hold the
  // data phase of a transfer taken in reset until the reset is released.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= !(ahb_hready && ahb_hsel && ahb_htrans[1] && !ahb_hwrite);
    end
  end

  // write data phase
  assign write_fire = phase_valid && phase_write && ahb_hreadyout;
  assign write_data = ahb_hwdata;

  // control register
  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= 1'b0;
      crc16 <= 1'b0;
      width <= WIDTH_FULL;
      bist_run <= 1'b0;
    end else if (write_fire && (phase_addr == ADDR_CONTROL)) begin
      link_enable <= write_data[0];
      crc16 <= write_data[1];
      width <= write_data[3:2];
      bist_run <= write_data[4];
    end
  end

  // lane maps, reset to identity
  for (genvar i = 0; i < MAP_REGS; i++) begin : g_map
    localparam int FIRST = MAP_FIELDS * i;
    localparam int FIELDS = (LANES - FIRST < MAP_FIELDS) ? LANES - FIRST : MAP_FIELDS;

    logic [FIELDS-1:0][4:0] rx_word;
    logic [FIELDS-1:0][4:0] tx_word;
    logic [FIELDS-1:0][4:0] identity;

    for (genvar j = 0; j < FIELDS; j++) begin : g_identity
      assign identity[j] = 5'(FIRST + j);
    end

    assign rx_map_write[i] = write_fire && (phase_addr == ADDR_RX_MAP0 + 10'(i));
    assign tx_map_write[i] = write_fire && (phase_addr == ADDR_TX_MAP0 + 10'(i));

    lunette_clock_gate u_rx_gate (
      .clk (clk),
      .enable (rx_map_write[i] || rst),
      .test_enable (scan_en),
      .gated_clk (rx_map_clk[i])
    );

    lunette_clock_gate u_tx_gate (
      .clk (clk),
      .enable (tx_map_write[i] || rst),
      .test_enable (scan_en),
      .gated_clk (tx_map_clk[i])
    );

    always_ff @(posedge rx_map_clk[i]) begin
      if (rst) begin
        rx_word <= identity;
      end else begin
        rx_word <= write_data[5*FIELDS-1:0];
      end
    end

    always_ff @(posedge tx_map_clk[i]) begin
      if (rst) begin
        tx_word <= identity;
      end else begin
        tx_word <= write_data[5*FIELDS-1:0];
      end
    end

    assign rx_map[FIRST +: FIELDS] = rx_word;
    assign tx_map[FIRST +: FIELDS] = tx_word;
    assign rx_map_read[i] = 30'(rx_word);
    assign tx_map_read[i] = 30'(tx_word);
  end

  // interrupt enable
  lunette_clock_gate u_irq_enable_gate (
    .clk (clk),
    .enable ((write_fire && (phase_addr == ADDR_IRQ_ENABLE)) || rst),
    .test_enable (scan_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (rst) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= write_data[7:0];
    end
  end

  // Interrupt status clears on write of 1. A cause that arrives in the same
  // cycle as its clear stays set.
  assign irq_set = status_valid ? status_copy.causes : 8'h00;
  assign irq_clear = (write_fire && (phase_addr == ADDR_IRQ_STATUS)) ? write_data[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      fab_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      fab_irq <= |(irq_status & irq_enable);
    end
  end

  // commit, and the resend after a link-domain reset
  // A status copy can be older than the commit that just completed, so the
  // first copy after a commit is not judged for config_applied.
  assign commit_write = write_fire && (phase_addr == ADDR_COMMIT) && write_data[0] && !commit_busy;
  assign resend = status_valid && !status_stale && committed && !status_copy.config_applied;
  assign commit_start = commit_write || resend;
  assign commit_load = commit_write;

  assign commit_config.link_enable = link_enable;
  assign commit_config.crc16 = crc16;
  assign commit_config.width = width;
  assign commit_config.bist_run = bist_run;
  assign commit_config.rx_map = rx_map;
  assign commit_config.tx_map = tx_map;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 1'b0;
      status_stale <= 1'b1;
    end else begin
      if (commit_taken && commit_load) begin
        committed <= 1'b1;
      end
      if (commit_busy) begin
        status_stale <= 1'b1;
      end else if (status_valid) begin
        status_stale <= 1'b0;
      end
    end
  end

  // read data mux
  always_comb begin
    read_data = '0;
    case (phase_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_data[0] = link_enable;
        read_data[1] = crc16;
        read_data[3:2] = width;
        read_data[4] = bist_run;
      end
      ADDR_STATUS: begin
        read_data[1:0] = status_copy.link_state;
        read_data[2] = commit_busy;
        read_data[3] = status_copy.config_applied;
        read_data[4] = status_copy.bist_busy;
        read_data[5] = status_copy.bist_done;
        read_data[6] = status_copy.state_kept;
      end
      ADDR_IRQ_STATUS: begin
        read_data[7:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[7:0] = irq_enable;
      end
      ADDR_CRC_ERRORS: begin
        read_data[15:0] = status_copy.crc_errors;
      end
      ADDR_REPLAYS: begin
        read_data[15:0] = status_copy.replays;
      end
      ADDR_PROTO_ERRORS: begin
        read_data[15:0] = status_copy.proto_errors;
      end
      ADDR_PARITY_ERRORS: begin
        read_data[15:0] = status_copy.parity_errors;
      end
      ADDR_BIST_RESULT: begin
        read_data[9:0] = status_copy.bist_result;
      end
      ADDR_RX_MAP0,
      ADDR_RX_MAP0 + 10'd1,
      ADDR_RX_MAP0 + 10'd2,
      ADDR_RX_MAP0 + 10'd3: begin
        read_data[29:0] = rx_map_read[phase_addr[1:0]];
      end
      ADDR_TX_MAP0,
      ADDR_TX_MAP0 + 10'd1,
      ADDR_TX_MAP0 + 10'd2,
      ADDR_TX_MAP0 + 10'd3: begin
        read_data[29:0] = tx_map_read[phase_addr[1:0]];
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // read data register, loaded in the wait state
  lunette_clock_gate u_read_data_gate (
    .clk (clk),
    .enable (!ahb_hreadyout || rst),
    .test_enable (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
