#!/bin/bash
# Four-state check of the RTL: the control outputs after reset, and every
# register read after traffic

set -euo pipefail

root=${XCHECK_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
work=${XCHECK_WORK:-$root/build/xcheck}

for tool in iverilog vvp yosys timeout; do
  command -v $tool >/dev/null || { echo "xcheck: FAIL, $tool not found"; exit 1; }
done
libs=${XCHECK_LIBS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
cell_libs=(
  "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  "$libs/fakeram_256x64.lib"
  "$libs/fakeregfile_128x64.lib"
)

units=(
  lunette_pkg
  lunette_ll
  lunette_sync
  lunette_reset_sync
  lunette_clock_gate
  lunette_handshake
  lunette_ahb_regs
  lunette_status
  lunette_link_ctrl
  lunette_bist
  lunette_rx_lanes
  lunette_rx_check
  lunette_rx_steer
  lunette_tx_credit
  lunette_tx_assemble
  lunette_retry_buffer
  lunette_tx_crc
  lunette_tx_lanes
  lunette_pool_ram
  lunette_retry_ram
)
models=(
  tb/cells/ICGx2_ASAP7_75t_L.sv
  tb/macros/fakeram_256x64.sv
  tb/macros/fakeregfile_128x64.sv
)

# check that every unit and model is there
cd "$root"
for unit in "${units[@]}"; do
  [ -f "rtl/$unit.sv" ] || { echo "xcheck: FAIL, rtl/$unit.sv is missing"; exit 1; }
done
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "xcheck: FAIL, $model is missing"; exit 1; }
done
for lib in "${cell_libs[@]}"; do
  [ -f "$lib" ] || { echo "xcheck: FAIL, $lib is missing"; exit 1; }
done

# write the bench
mkdir -p "$work"
cat > "$work/xcheck_tb.sv" <<'BENCH'
`timescale 1ps / 1ps

module xcheck_tb;
  logic          link_clk = 1'b0;
  logic          fab_clk = 1'b0;
  logic          link_rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic [319:0]  phy_rx_data = '0;
  logic          phy_rx_valid = 1'b0;
  logic [319:0]  phy_tx_data;
  logic          phy_tx_valid;
  logic [3:0]    pl_rx_valid;
  logic [287:0]  pl_rx_flit;
  logic [5:0]    pl_rx_ready = '1;
  logic [3:0]    pl_tx_valid = '0;
  logic [287:0]  pl_tx_flit = '0;
  logic          pl_tx_ready;
  logic [12:0]   pl_tx_credit;
  logic          fab_irq;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   scan_out;
  logic          checking = 1'b0;
  int            errors = 0;
  int            cycles = 0;

  always #470 link_clk = !link_clk;
  always #1000 fab_clk = !fab_clk;

  // one subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  lunette_ll dut (
    .link_clk (link_clk),
    .link_rst_n (link_rst_n),
    .phy_rx_data (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_tx_data (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .pl_rx_valid (pl_rx_valid),
    .pl_rx_flit (pl_rx_flit),
    .pl_rx_ready (pl_rx_ready),
    .pl_tx_valid (pl_tx_valid),
    .pl_tx_flit (pl_tx_flit),
    .pl_tx_ready (pl_tx_ready),
    .pl_tx_credit (pl_tx_credit),
    .fab_clk (fab_clk),
    .fab_rst_n (fab_rst_n),
    .fab_irq (fab_irq),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (32'h0),
    .scan_out (scan_out)
  );

  // every control output, sampled on both clocks
  wire [55:0] control = {phy_tx_valid, pl_rx_valid, pl_tx_ready, pl_tx_credit, fab_irq,
                         ahb_hreadyout, ahb_hresp, scan_out};

  task automatic sample(input string clock);
    if (checking && ^control === 1'bx) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: unknown control output at %0t ps (%s): phy_tx_valid=%b pl_rx_valid=%b pl_tx_ready=%b pl_tx_credit=%b fab_irq=%b hreadyout=%b hresp=%b scan_out=%h",
                 $time, clock, phy_tx_valid, pl_rx_valid, pl_tx_ready, pl_tx_credit, fab_irq,
                 ahb_hreadyout, ahb_hresp, scan_out);
      end
    end
  endtask

  always @(posedge link_clk) begin
    #1;
    sample("link_clk");
    cycles++;
  end

  always @(posedge fab_clk) begin
    #1;
    sample("fab_clk");
  end

  // the address phase of one transfer, ended by the first rising edge with
  // hready high; the bus is idle in the data phase
  task automatic ahb_address(input logic [11:0] addr, input logic write);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1) @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_address(addr, 1'b1);
    ahb_hwdata = data;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1) @(posedge fab_clk);
  endtask

  // A read returns the data that hrdata holds when hready is high in its
  // data phase, before the edge that ends it.
  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_address(addr, 1'b0);
    while (ahb_hready !== 1'b1) @(negedge fab_clk);
    data = ahb_hrdata;
    @(posedge fab_clk);
  endtask

  // every register of the map, read word by word: an unknown bit in a
  // register shows at ahb_hrdata, which the control outputs do not carry
  localparam int REGISTER_WORDS = 21;
  int reads = 0;

  task automatic read_registers();
    logic [31:0] data;
    for (int word = 0; word < REGISTER_WORDS; word++) begin
      ahb_read(12'(word * 4), data);
      reads++;
      if (^data === 1'bx) begin
        errors++;
        $display("xcheck: unknown read data at byte address 0x%03h: %h", 12'(word * 4), data);
      end
    end
  endtask

  initial begin
    $display("xcheck: reset");
    repeat (8) @(posedge fab_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // the synchronizers take two cycles, the reset one more
    repeat (4) @(posedge fab_clk);
    checking = 1'b1;
    $display("xcheck: checking from %0t ps", $time);
    repeat (100) @(posedge link_clk);

    $display("xcheck: commit with the link enabled");
    ahb_write(12'h004, 32'h0000_0001);
    ahb_write(12'h008, 32'h0000_0001);
    repeat (300) @(posedge link_clk);
    if (phy_tx_valid !== 1'b1) begin
      errors++;
      $display("xcheck: the commit did not start link init (phy_tx_valid=%b)", phy_tx_valid);
    end

    $display("xcheck: traffic at the ports");
    phy_rx_valid = 1'b1;
    pl_tx_valid = 4'b1111;
    repeat (100) @(posedge link_clk);

    $display("xcheck: reading every register");
    read_registers();

    if (errors == 0) begin
      $display("xcheck: PASS, no unknown control output in %0d link cycles and no unknown bit in %0d register reads",
               cycles, reads);
    end else begin
      $display("xcheck: FAIL, %0d samples with an unknown control output or read data", errors);
    end
    $finish;
  end
endmodule
BENCH

# Elaborate with Yosys first, because Icarus cannot index packed arrays
# inside structs and functions. The macros and the clock gate cell stay
# black boxes and are simulated from their models, and X is kept.
echo "xcheck: elaborating the top with yosys"
sources=()
for unit in "${units[@]}"; do
  sources+=("rtl/$unit.sv")
done
for file in rtl/*.sv; do
  case " ${sources[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
read_libs=""
for lib in "${cell_libs[@]}"; do
  read_libs+="read_liberty -lib $lib; "
done
timeout 900 yosys -q -l "$work/elaborate.log" -p "$read_libs read_slang ${sources[*]}; \
  hierarchy -top lunette_ll; proc; flatten; chformal -remove; bwmuxmap; opt_clean; \
  write_verilog -noattr $work/lunette_ll_elaborated.v" > /dev/null \
  || { tail -20 "$work/elaborate.log"; echo "xcheck: FAIL, elaboration failed"; exit 1; }

echo "xcheck: compiling"
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$work/lunette_ll_elaborated.v" \
  "${models[@]}" "$work/xcheck_tb.sv" > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; echo "xcheck: FAIL, compile failed"; exit 1; }

echo "xcheck: running"
# A hung handshake would stop the bench, so the run has a time limit.
timeout 600 vvp -n "$work/xcheck.vvp" | tee "$work/run.log" \
  || { echo "xcheck: FAIL, the simulation stopped with exit ${PIPESTATUS[0]}"; exit 1; }
grep -q "^xcheck: \(PASS\|FAIL\)" "$work/run.log" || { echo "xcheck: FAIL, the simulation gave no verdict"; exit 1; }
grep -q "^xcheck: PASS" "$work/run.log" || exit 1
