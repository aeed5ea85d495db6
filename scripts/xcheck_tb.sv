// Unknown control outputs after reset

`ifndef DUT_TOP
`define DUT_TOP brunig_lcm
`endif

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam real RING_HALF_NS = 2.0;
  localparam int RESET_NS = 40;
  localparam int CHECK_FROM_NS = 24;
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rq_valid = 1'b0;
  logic rd_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;

  wire wr_ready;
  wire rq_ready;
  wire rd_valid;
  wire rd_error;
  wire [511:0] rd_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [15:0] scan_out;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  `DUT_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(1'b0),
    .wr_ready(wr_ready),
    .wr_tensor(3'd0),
    .wr_view(2'd0),
    .wr_n(11'd0),
    .wr_c(11'd0),
    .wr_h(11'd0),
    .wr_w(11'd0),
    .wr_data(512'd0),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_tensor(3'd0),
    .rq_view(2'd0),
    .rq_n(11'd0),
    .rq_c(11'd0),
    .rq_h(11'd0),
    .rq_w(11'd0),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_error(rd_error),
    .rd_data(rd_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Sample the control outputs at every falling core clock edge
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"wr_ready", "rq_ready", "rd_valid", "rd_error", "ring_out_valid"};
  logic checking = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS] = '{default: 0};
  real first_unknown [OUTPUTS] = '{default: -1.0};
  int read_responses = 0;
  int ring_responses = 0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] values;
      values = {ring_out_valid, rd_error, rd_valid, rq_ready, wr_ready};
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0.0) begin
            first_unknown[index] = $realtime;
          end
        end
      end
      if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
        read_responses++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1 && ring_out_data[7] === 1'b1) begin
      ring_responses++;
    end
  end

  // Send one ring byte on a falling ring clock edge
  task automatic ring_byte(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Hold both resets, then check from well inside them
    $display("xcheck: resets low for %0d ns, checking from %0d ns", RESET_NS, CHECK_FROM_NS);
    #(CHECK_FROM_NS);
    checking = 1'b1;
    #(RESET_NS - CHECK_FROM_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);

    // Idle until the readies rise
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: at %0t wr_ready %b rq_ready %b rd_valid %b rd_error %b ring_out_valid %b", $realtime,
             wr_ready, rq_ready, rd_valid, rd_error, ring_out_valid);

    // One read of an unprogrammed tensor, answered with an error and taken late
    while (rq_ready !== 1'b1) @(negedge clk);
    rq_valid = 1'b1;
    @(negedge clk);
    rq_valid = 1'b0;
    repeat (20) @(negedge clk);
    rd_ready = 1'b1;
    repeat (20) @(negedge clk);

    // One ring read of STATUS addressed to this node
    ring_byte(1'b0, 8'h00);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, 8'h01);
    ring_byte(1'b0, 8'h00);
    repeat (40) @(negedge ring_clk);

    // Report
    checking = 1'b0;
    begin
      automatic int failures = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("xcheck: %s unknown in %0d of %0d samples%s", names[index], unknown[index], samples,
                 unknown[index] > 0 ? $sformatf(", first at %0t", first_unknown[index]) : "");
        if (unknown[index] > 0) begin
          failures++;
        end
      end
      $display("xcheck: %0d read responses, %0d ring responses", read_responses, ring_responses);
      if (read_responses != 1 || ring_responses != 1) begin
        $display("xcheck: expected one read response and one ring response");
        failures++;
      end
      if (failures == 0) begin
        $display("xcheck: PASS");
      end else begin
        $display("xcheck: FAIL");
        $error("control outputs unknown after reset");
      end
    end
    $finish;
  end

endmodule
