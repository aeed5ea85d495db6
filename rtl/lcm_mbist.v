// Brunig-LCM memory BIST

module lcm_mbist #(
    parameter BANK_ROWS = 256
) (
    input          clk,
    input          reset,
    input          start,
    output         active,
    output         busy,
    output         done,
    output         fail,
    output [7:0]   fail_mask,
    output         bank_ce,
    output         bank_we,
    output [$clog2(BANK_ROWS)-1:0] bank_addr,
    output [63:0]  bank_wdata,
    input  [511:0] bank_rdata
);

    localparam ROW_BITS = $clog2(BANK_ROWS);
    localparam [ROW_BITS-1:0] ADDRESS_ONE = 1;
    localparam ELEMENT_LAST = 3'd5;

    reg        running;
    reg        busy_reg;
    reg        background;
    reg [2:0]  element;
    reg [ROW_BITS-1:0] address;
    reg        second;

    reg        op_ce;
    reg        op_we;
    reg [ROW_BITS-1:0] op_address;
    reg [1:0]  op_data;

    reg        compare_valid;
    reg [1:0]  compare_data;
    reg [7:0]  mismatch;
    reg        mismatch_valid;
    reg [7:0]  fail_reg;
    reg        done_reg;

    wire       paired;
    wire       write_now;
    wire       descending;
    wire       invert;
    wire       address_last;
    wire       element_end;
    wire       run_end;
    wire       finish;
    wire [7:0] difference;

    // Decode the March C- step
    assign paired = (element != 3'd0) & (element != ELEMENT_LAST);
    assign write_now = (element == 3'd0) | (paired & second);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign invert = paired & (second ^ ~element[0]);

    // Advance address, element and background
    assign address_last = ~paired | second;
    assign element_end = address_last & (address == {ROW_BITS{1'b1}});
    assign run_end = element_end & (element == ELEMENT_LAST) & background;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (run_end) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            background <= 1'b0;
            element <= 3'd0;
            address <= {ROW_BITS{1'b0}};
            second <= 1'b0;
        end else if (running) begin
            second <= paired & ~second;

            if (address_last) begin
                address <= address + ADDRESS_ONE;
            end

            if (element_end) begin
                element <= (element == ELEMENT_LAST) ? 3'd0 : element + 3'd1;
            end

            if (element_end & (element == ELEMENT_LAST)) begin
                background <= 1'b1;
            end
        end
    end

    // Register the bank operation
    always @(posedge clk) begin
        if (reset) begin
            op_ce <= 1'b0;
        end else begin
            op_ce <= running & ~start;
        end
    end

    // Background 0 is all zeros and background 1 is 0x5555 in every bank word
    always @(posedge clk) begin
        op_we <= write_now;
        op_address <= address ^ {ROW_BITS{descending}};
        op_data <= {invert, background ^ invert};
    end

    // Every BIST cycle enables the banks, so the enable doubles as ownership
    assign active = op_ce;
    assign bank_ce = op_ce;
    assign bank_we = op_we;
    assign bank_addr = op_address;
    assign bank_wdata = {32{op_data}};

    // Compare the read word one cycle later
    always @(posedge clk) begin
        if (reset) begin
            compare_valid <= 1'b0;
            mismatch_valid <= 1'b0;
        end else begin
            compare_valid <= op_ce & ~op_we;
            mismatch_valid <= compare_valid;
        end
    end

    always @(posedge clk) begin
        compare_data <= op_data;
    end

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            assign difference[bank] = |(bank_rdata[64 * bank + 63 : 64 * bank] ^ {32{compare_data}});
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            mismatch <= 8'd0;
        end else begin
            mismatch <= {8{compare_valid}} & difference;
        end
    end

    // Collect the result after the last compare
    assign finish = busy_reg & ~running & ~op_ce & ~compare_valid & ~mismatch_valid;

    always @(posedge clk) begin
        if (reset) begin
            busy_reg <= 1'b0;
            done_reg <= 1'b0;
            fail_reg <= 8'd0;
        end else if (start) begin
            busy_reg <= 1'b1;
            done_reg <= 1'b0;
            fail_reg <= 8'd0;
        end else begin
            fail_reg <= fail_reg | mismatch;

            if (finish) begin
                busy_reg <= 1'b0;
                done_reg <= 1'b1;
            end
        end
    end

    assign busy = busy_reg;
    assign done = done_reg;
    assign fail = |fail_reg;
    assign fail_mask = fail_reg;

endmodule
