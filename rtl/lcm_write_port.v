// Brunig-LCM write port

module lcm_write_port #(
    parameter BANK_ROWS = 256
) (
    input          clk,
    input          reset,
    input          test_enable,
    input          ready_allow,

    input          wr_valid,
    output         wr_ready,
    input  [2:0]   wr_tensor,
    input  [1:0]   wr_view,
    input  [10:0]  wr_n,
    input  [10:0]  wr_c,
    input  [10:0]  wr_h,
    input  [10:0]  wr_w,
    input  [511:0] wr_data,
    output         accept,

    output         head_valid,
    input          head_take,
    output [2:0]   head_tensor,
    output [1:0]   head_view,
    output [10:0]  head_n,
    output [10:0]  head_c,
    output [10:0]  head_h,
    output [10:0]  head_w,
    output [511:0] head_data,

    input          stage_valid,
    output         stage_ready,
    input  [8*$clog2(BANK_ROWS)-1:0] stage_rows,
    input  [2:0]   stage_b0,
    input  [3:0]   stage_entry,
    input  [3:0]   stage_error,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [2:0]   stage_tensor,
    /* verilator lint_on UNUSEDSIGNAL */

    output         hold_valid,
    output [8*$clog2(BANK_ROWS)-1:0] hold_rows,
    output [2:0]   hold_b0,
    output [3:0]   hold_entry,
    output [3:0]   hold_error,
    input          issue_write,
    output         empty
);

    localparam WIDTH = 561;
    localparam ROW_BITS = $clog2(BANK_ROWS);

    // Skid slots, read and write pointers
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg valid0;
    reg valid1;
    reg read_pointer;
    reg write_pointer;
    reg ready;

    // Bank-stage register
    reg held;
    reg [8*ROW_BITS-1:0] rows;
    reg [2:0] b0;
    reg [3:0] entry;
    reg [3:0] error;

    wire [WIDTH-1:0] request = {wr_tensor, wr_view, wr_n, wr_c, wr_h, wr_w, wr_data};
    wire [WIDTH-1:0] head = read_pointer ? slot1 : slot0;

    assign accept = wr_valid & ready;
    assign wr_ready = ready;

    // Present the oldest write
    assign head_valid = read_pointer ? valid1 : valid0;
    assign head_tensor = head[560:558];
    assign head_view = head[557:556];
    assign head_n = head[555:545];
    assign head_c = head[544:534];
    assign head_h = head[533:523];
    assign head_w = head[522:512];
    assign head_data = head[511:0];

    wire take = head_valid & head_take;

    // Capture the port into the free slot that the next write will use
    wire capture0 = ~write_pointer & ~valid0;
    wire capture1 = write_pointer & ~valid1;
    wire slot0_clock;
    wire slot1_clock;

    lcm_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (capture0),
        .test_enable (test_enable),
        .gated_clk   (slot0_clock)
    );

    lcm_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (capture1),
        .test_enable (test_enable),
        .gated_clk   (slot1_clock)
    );

    always @(posedge slot0_clock) begin
        slot0 <= request;
    end

    always @(posedge slot1_clock) begin
        slot1 <= request;
    end

    // Work out each next state with and without a write on the port
    // wr_valid arrives 550 ps into the cycle, so it only selects between the two at the flops.
    wire valid0_kept = valid0 & ~(take & ~read_pointer);
    wire valid1_kept = valid1 & ~(take & read_pointer);
    wire valid0_written = valid0_kept | (ready & ~write_pointer);
    wire valid1_written = valid1_kept | (ready & write_pointer);
    wire write_pointer_written = write_pointer ^ ready;

    // Raise the ready while the skid will hold at most one write
    wire drains_idle = take | ~(valid0 & valid1);
    wire drains_written = take | (~valid0 & ~valid1) | (~(valid0 & valid1) & ~ready);
    wire ready_idle = ready_allow & drains_idle;
    wire ready_written = ready_allow & drains_written;

    always @(posedge clk) begin
        if (reset) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            read_pointer <= 1'b0;
            write_pointer <= 1'b0;
            ready <= 1'b0;
        end else begin
            valid0 <= wr_valid ? valid0_written : valid0_kept;
            valid1 <= wr_valid ? valid1_written : valid1_kept;
            read_pointer <= read_pointer ^ take;
            write_pointer <= wr_valid ? write_pointer_written : write_pointer;
            ready <= wr_valid ? ready_written : ready_idle;
        end
    end

    // Load the bank stage when it is free or its write issues
    assign stage_ready = ~held | issue_write;
    wire stage_load = stage_valid & stage_ready;

    always @(posedge clk) begin
        if (reset) begin
            held <= 1'b0;
        end else begin
            held <= stage_load | (held & ~issue_write);
        end
    end

    always @(posedge clk) begin
        if (stage_load) begin
            rows <= stage_rows;
            b0 <= stage_b0;
            entry <= stage_entry;
            error <= stage_error;
        end
    end

    assign hold_valid = held;
    assign hold_rows = rows;
    assign hold_b0 = b0;
    assign hold_entry = entry;
    assign hold_error = error;

    assign empty = ~valid0 & ~valid1 & ~held;

endmodule
