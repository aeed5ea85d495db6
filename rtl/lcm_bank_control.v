// Brunig-LCM bank control

module lcm_bank_control #(
    parameter BANK_ROWS = 256
) (
    input          clk,
    input          reset,
    input          test_enable,

    input          hold_valid,
    input  [8*$clog2(BANK_ROWS)-1:0] hold_rows,
    input  [3:0]   hold_error,
    input  [511:0] write_data,
    input          write_blocked,

    input          head_ok,
    input  [4:0]   head_index,
    input  [8*$clog2(BANK_ROWS)-1:0] head_rows,
    input  [2:0]   head_b0,
    input  [3:0]   head_table,
    input          head_error,

    output         issue_write,
    output         issue_read,

    output [7:0]   bank_ce,
    output         bank_we,
    output [8*$clog2(BANK_ROWS)-1:0] bank_address,
    output [511:0] bank_wdata,

    output [2:0]   gather_load,
    output [2:0]   gather_b0,
    output [3:0]   gather_entry_0,
    output [3:0]   gather_entry_1,
    output [3:0]   gather_entry_2,
    output         return_valid,
    output [4:0]   return_index,
    output         return_error,

    input          read_stage_valid,
    input  [3:0]   read_stage_error,
    input  [2:0]   read_stage_tensor,
    input          write_stage_valid,
    input  [3:0]   write_stage_error,
    input  [2:0]   write_stage_tensor,
    output         read_error_valid,
    output [3:0]   read_error_kind,
    output [2:0]   read_error_tensor,
    output         write_error_valid,
    output [3:0]   write_error_kind,
    output [2:0]   write_error_tensor
);

    localparam ROW_BITS = $clog2(BANK_ROWS);

    reg gave_way;

    // Bank issue registers
    reg [7:0] ce;
    reg we;
    reg [8*ROW_BITS-1:0] address;
    reg [511:0] wdata;

    // Read tracking through the SRAM and gather stages
    reg access_valid;
    reg [4:0] access_index;
    reg [2:0] access_b0;
    reg [3:0] access_table;
    reg access_error;
    reg sram_valid;
    reg [4:0] sram_index;
    reg [2:0] sram_b0;
    reg [3:0] sram_table;
    reg sram_error;
    reg first_valid;
    reg [4:0] first_index;
    reg [3:0] first_table;
    reg first_error;
    reg second_valid;
    reg [4:0] second_index;
    reg [3:0] second_table;
    reg second_error;
    reg third_valid;
    reg [4:0] third_index;
    reg third_error;

    // Error reports
    reg read_report_valid;
    reg [3:0] read_report_kind;
    reg [2:0] read_report_tensor;
    reg write_report_valid;
    reg [3:0] write_report_kind;
    reg [2:0] write_report_tensor;

    // Arbitrate the head write against the head read
    wire write_can = hold_valid & ~write_blocked;
    wire read_wins = head_ok & gave_way;
    assign issue_write = write_can & ~read_wins;
    assign issue_read = head_ok & (~write_can | gave_way);

    // Keep the give-way flag until the head read issues
    always @(posedge clk) begin
        if (reset) begin
            gave_way <= 1'b0;
        end else begin
            gave_way <= (gave_way | (head_ok & issue_write)) & ~issue_read;
        end
    end

    // Enable the banks unless the issued request has an error
    wire hold_clean = ~(|hold_error);
    wire ce_next = (issue_write & hold_clean) | (issue_read & ~head_error);

    always @(posedge clk) begin
        if (reset) begin
            ce <= 8'd0;
            we <= 1'b0;
        end else begin
            ce <= {8{ce_next}};
            we <= issue_write;
        end
    end

    // Select the rows of the issued request
    always @(posedge clk) begin
        address <= issue_write ? hold_rows : head_rows;
    end

    // Capture the scattered data while a clean write waits
    wire wdata_enable = hold_valid & hold_clean;
    wire wdata_clock;

    lcm_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (wdata_enable),
        .test_enable (test_enable),
        .gated_clk   (wdata_clock)
    );

    always @(posedge wdata_clock) begin
        wdata <= write_data;
    end

    assign bank_ce = ce;
    assign bank_we = we;
    assign bank_address = address;
    assign bank_wdata = wdata;

    // Advance the read tracking valids
    always @(posedge clk) begin
        if (reset) begin
            access_valid <= 1'b0;
            sram_valid <= 1'b0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            third_valid <= 1'b0;
        end else begin
            access_valid <= issue_read;
            sram_valid <= access_valid;
            first_valid <= sram_valid;
            second_valid <= first_valid;
            third_valid <= second_valid;
        end
    end

    // Advance the read tracking fields
    always @(posedge clk) begin
        access_index <= head_index;
        access_b0 <= head_b0;
        access_table <= head_table;
        access_error <= head_error;
        sram_index <= access_index;
        sram_b0 <= access_b0;
        sram_table <= access_table;
        sram_error <= access_error;
        first_index <= sram_index;
        first_table <= sram_table;
        first_error <= sram_error;
        second_index <= first_index;
        second_table <= first_table;
        second_error <= first_error;
        third_index <= second_index;
        third_error <= second_error;
    end

    // Drive the gather network, skipping reads with an error
    assign gather_load[0] = sram_valid & ~sram_error;
    assign gather_load[1] = first_valid & ~first_error;
    assign gather_load[2] = second_valid & ~second_error;
    assign gather_b0 = sram_b0;
    assign gather_entry_0 = sram_table;
    assign gather_entry_1 = first_table;
    assign gather_entry_2 = second_table;

    assign return_valid = third_valid;
    assign return_index = third_index;
    assign return_error = third_error;

    // Report errors as requests enter their bank stage
    wire write_stage_load = write_stage_valid & (~hold_valid | issue_write);

    always @(posedge clk) begin
        if (reset) begin
            read_report_valid <= 1'b0;
            write_report_valid <= 1'b0;
        end else begin
            read_report_valid <= read_stage_valid & (|read_stage_error);
            write_report_valid <= write_stage_load & (|write_stage_error);
        end
    end

    always @(posedge clk) begin
        read_report_kind <= read_stage_error;
        read_report_tensor <= read_stage_tensor;
        write_report_kind <= write_stage_error;
        write_report_tensor <= write_stage_tensor;
    end

    assign read_error_valid = read_report_valid;
    assign read_error_kind = read_report_kind;
    assign read_error_tensor = read_report_tensor;
    assign write_error_valid = write_report_valid;
    assign write_error_kind = write_report_kind;
    assign write_error_tensor = write_report_tensor;

endmodule
