// Brunig-LCM read data port

module lcm_read_data (
    input          clk,
    input          reset,
    input          test_enable,

    output         rd_valid,
    input          rd_ready,
    output         rd_error,
    output [511:0] rd_data,

    input  [4:0]   load_index,
    input          load_valid,
    input          load_error,
    input  [511:0] load_data,

    input          return_valid,
    input  [4:0]   return_index,
    input          return_error,
    input  [511:0] return_data,

    output         load,
    output         bypass,
    output         bypass_sure,
    output         release_entry
);

    reg valid;
    reg error;
    reg [511:0] data;

    // Load when the register empties or transfers
    wire can_load = ~valid | rd_ready;
    wire return_hit = return_valid & (return_index == load_index);

    assign load = can_load & (load_valid | return_hit);
    assign bypass = can_load & return_hit;
    assign release_entry = valid & rd_ready;

    // Bypass known before rd_ready arrives, with the register empty
    assign bypass_sure = ~valid & return_hit;

    // Take the slot if filled, else the gather output, zero on an error
    wire take_slot = load_valid & ~load_error;
    wire take_return = ~load_valid & ~return_error;
    wire next_error = load_valid ? load_error : return_error;

    always @(posedge clk) begin
        if (reset) begin
            valid <= 1'b0;
            error <= 1'b0;
        end else begin
            valid <= load | (valid & ~rd_ready);
            error <= load ? next_error : (error & valid & ~rd_ready);
        end
    end

    // Gate the data register by the data on offer, and hold it at D until it can load
    // rd_ready arrives late in the cycle and the gate's clock pin sits far ahead of its flops, so
    // rd_ready acts at the D pins and never on the gate's enable.
    wire data_offered = load_valid | return_hit;
    wire data_clock;

    lcm_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_offered),
        .test_enable (test_enable),
        .gated_clk   (data_clock)
    );

    always @(posedge data_clock) begin
        data <= ({512{can_load & take_slot}} & load_data) | ({512{can_load & take_return}} & return_data) | ({512{~can_load}} & data);
    end

    assign rd_valid = valid;
    assign rd_error = error;
    assign rd_data = data;

endmodule
