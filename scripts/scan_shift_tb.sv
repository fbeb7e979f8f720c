// Lunette-LL scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int FLUSH = LONGEST + 4;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = FLUSH + PATTERN;

  logic          link_clk = 1'b0;
  logic          fab_clk = 1'b0;
  logic [31:0]   scan_in = '0;
  wire  [31:0]   scan_out;
  wire  [319:0]  phy_tx_data;
  wire           phy_tx_valid;
  wire  [3:0]    pl_rx_valid;
  wire  [287:0]  pl_rx_flit;
  wire           pl_tx_ready;
  wire  [12:0]   pl_tx_credit;
  wire           fab_irq;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;

  logic [31:0]   sent [CYCLES];
  logic [31:0]   seen [CYCLES];
  logic [31:0]   state = 32'h1d87_2b41;
  int            failed = 0;
  int            flops = 0;

  // Run both domains on the 100 MHz tester clock
  always #5 link_clk = !link_clk;
  always #5 fab_clk = !fab_clk;

  lunette_ll dut (
    .link_clk (link_clk),
    .link_rst_n (1'b1),
    .phy_rx_data (320'h0),
    .phy_rx_valid (1'b0),
    .phy_tx_data (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .pl_rx_valid (pl_rx_valid),
    .pl_rx_flit (pl_rx_flit),
    .pl_rx_ready (6'h0),
    .pl_tx_valid (4'h0),
    .pl_tx_flit (288'h0),
    .pl_tx_ready (pl_tx_ready),
    .pl_tx_credit (pl_tx_credit),
    .fab_clk (fab_clk),
    .fab_rst_n (1'b1),
    .fab_irq (fab_irq),
    .ahb_hsel (1'b0),
    .ahb_haddr (12'h0),
    .ahb_htrans (2'b00),
    .ahb_hwrite (1'b0),
    .ahb_hsize (3'b010),
    .ahb_hwdata (32'h0),
    .ahb_hready (1'b1),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .scan_en (1'b1),
    .scan_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Sample scan_out and drive scan_in on the falling edge
  // A zero is shifted in first, so that every chain holds known values
  // before the random pattern follows.
  initial begin
    $display("scan-shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, LONGEST, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge link_clk);
      seen[cycle] = scan_out;
      if (cycle < FLUSH) begin
        scan_in = '0;
      end else begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in = state;
      end
      sent[cycle] = scan_in;
      if (cycle % 200 == 0) begin
        $display("scan-shift: cycle %0d", cycle);
      end
    end

    // Compare each chain's output with its input one length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int measured;
      length = LENGTHS[chain*16 +: 16];
      mismatches = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ INVERTING[chain])) begin
          mismatches++;
        end
      end

      // Find the delay at which the pattern comes back
      measured = -1;
      for (int delay = 1; delay <= LONGEST + 16 && measured < 0; delay++) begin
        int wrong;
        wrong = 0;
        for (int cycle = FLUSH + delay; cycle < CYCLES && wrong == 0; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ INVERTING[chain])) begin
            wrong++;
          end
        end
        if (wrong == 0) begin
          measured = delay;
        end
      end

      flops += length;
      if (mismatches == 0 && measured == length) begin
        $display("scan-shift: chain %2d  %s  %4d flops  returned after %4d cycles  pass",
                 chain, ON_FAB_CLK[chain] ? "fab_clk " : "link_clk", length, measured);
      end else if (measured < 0) begin
        failed++;
        $display("scan-shift: chain %2d  %s  %4d flops  not returned at any delay  FAIL (%0d mismatches)",
                 chain, ON_FAB_CLK[chain] ? "fab_clk " : "link_clk", length, mismatches);
      end else begin
        failed++;
        $display("scan-shift: chain %2d  %s  %4d flops  returned after %4d cycles  FAIL (%0d mismatches)",
                 chain, ON_FAB_CLK[chain] ? "fab_clk " : "link_clk", length, measured, mismatches);
      end
    end

    if (failed == 0) begin
      $display("scan-shift: PASS, %0d of %0d chains return the pattern after exactly their length (%0d flops)",
               CHAINS, CHAINS, flops);
    end else begin
      $display("scan-shift: FAIL, %0d of %0d chains do not return the pattern after their length", failed, CHAINS);
    end
    $finish;
  end
endmodule
