// Lane model between the block and the far end

module lunette_tb_lanes (
  // block side, in its physical lanes
  input  logic [319:0] near_tx_data,
  input  logic         near_tx_valid,
  output logic [319:0] near_rx_data,
  output logic         near_rx_valid,

  // far end side, in its physical lanes
  input  logic [319:0] far_tx_data,
  input  logic         far_tx_valid,
  output logic [319:0] far_rx_data,
  output logic         far_rx_valid
);

  // wiring and faults, written by the testbench
  int          to_far [20];
  int          to_near [20];
  logic [19:0] dead = '0;
  bit          cut_to_far = 1'b0;
  bit          cut_to_near = 1'b0;
  bit          swapped = 1'b0;

  initial begin
    straight();
  end

  task automatic straight();
    for (int p = 0; p < 20; p++) begin
      to_far[p] = p;
      to_near[p] = p;
    end
    swapped = 1'b0;
  endtask

  // reverse the lane order in both directions, as a board that crosses its lanes
  task automatic reversed();
    for (int p = 0; p < 20; p++) begin
      to_far[p] = 19 - p;
      to_near[p] = 19 - p;
    end
    swapped = 1'b1;
  endtask

  function automatic int near_lane_to(input int far_lane);
    for (int p = 0; p < 20; p++) begin
      if (to_far[p] == far_lane) begin
        return p;
      end
    end
    return 31;
  endfunction

  // a dead lane, named by its far-end physical lane, delivers zeros both ways; a cut drops the whole cycle
  always_comb begin
    far_rx_data = '0;
    near_rx_data = '0;
    for (int p = 0; p < 20; p++) begin
      if (!dead[to_far[p]]) begin
        far_rx_data[16*to_far[p] +: 16] = near_tx_data[16*p +: 16];
      end
      if (!dead[p]) begin
        near_rx_data[16*to_near[p] +: 16] = far_tx_data[16*p +: 16];
      end
    end
    far_rx_valid = near_tx_valid && !cut_to_far;
    near_rx_valid = far_tx_valid && !cut_to_near;
    if (cut_to_far) begin
      far_rx_data = '0;
    end
    if (cut_to_near) begin
      near_rx_data = '0;
    end
  end

endmodule
