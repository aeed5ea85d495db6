// Scan shift testbench

`ifndef DUT_TOP
`define DUT_TOP brunig_lcm
`endif

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARKER_START = 5;
  localparam int MARKER_STEP = 7;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire wr_ready;
  wire rq_ready;
  wire rd_valid;
  wire rd_error;
  wire [511:0] rd_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  `DUT_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .wr_valid(1'b0),
    .wr_ready(wr_ready),
    .wr_tensor(3'd0),
    .wr_view(2'd0),
    .wr_n(11'd0),
    .wr_c(11'd0),
    .wr_h(11'd0),
    .wr_w(11'd0),
    .wr_data(512'd0),
    .rq_valid(1'b0),
    .rq_ready(rq_ready),
    .rq_tensor(3'd0),
    .rq_view(2'd0),
    .rq_n(11'd0),
    .rq_c(11'd0),
    .rq_h(11'd0),
    .rq_w(11'd0),
    .rd_valid(rd_valid),
    .rd_ready(1'b0),
    .rd_error(rd_error),
    .rd_data(rd_data),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Zeros that flush the chains, then 0011 repeated with one bit inverted at a place that walks from
  // chain to chain. The flush makes every output known from the cycle of its chain's length on.
  function automatic logic pattern(int chain, int cycle);
    logic value;
    if (cycle < FLUSH) begin
      return 1'b0;
    end
    value = ((cycle - FLUSH) % 4) >= 2;
    if (cycle - FLUSH == MARKER_START + MARKER_STEP * chain) begin
      value = !value;
    end
    return value;
  endfunction

  int compared [16];
  int mismatches [16];
  int first_mismatch [16];

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #5;

    // Compare and drive while the clock is low, 10 ns period
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 200 == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %0d length %0d invert %0d compared %0d mismatches %0d first at cycle %0d", chain,
               LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("shift done");
    $finish;
  end

endmodule
