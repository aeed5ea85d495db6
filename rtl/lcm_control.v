// Brunig-LCM control registers

module lcm_control (
    input         clk,
    input         reset,
    input         reg_valid,
    input         reg_write,
    input  [14:0] reg_address,
    input  [7:0]  reg_wdata,
    output [7:0]  reg_rdata,
    output [3:0]  reg_rdata_mask,
    output        reg_refused,
    output        desc_write,
    output [2:0]  desc_tensor,
    output [3:0]  desc_byte,
    output [7:0]  desc_wdata,
    input  [7:0]  desc_rdata,
    output        table_write,
    output [3:0]  table_entry,
    output [4:0]  table_byte,
    output [7:0]  table_wdata,
    input  [7:0]  table_rdata,
    input         pipeline_empty,
    output        ports_enable,
    output        bist_start,
    input         bist_busy,
    input         bist_done,
    input         bist_fail,
    input  [7:0]  bist_fail_mask,
    input         read_error_valid,
    input  [3:0]  read_error_kind,
    input  [2:0]  read_error_tensor,
    input         write_error_valid,
    input  [3:0]  write_error_kind,
    input  [2:0]  write_error_tensor
);

    localparam REGISTER_CONTROL = 3'd0;
    localparam REGISTER_STATUS = 3'd1;
    localparam REGISTER_ERROR_KIND = 3'd2;
    localparam REGISTER_ERROR_TENSOR = 3'd3;
    localparam REGISTER_BIST_FAIL = 3'd4;
    localparam REGISTER_ERROR_COUNT = 3'd5;
    localparam REGISTER_ERROR_MASK = 3'd6;

    reg        configure;
    reg        start;
    reg        idle;
    reg [3:0]  error_kind;
    reg        error_on_write;
    reg        error_on_read;
    reg        error_tensor_valid;
    reg [2:0]  error_tensor;
    reg [7:0]  error_count;
    reg [7:0]  register_data;

    wire       register_block;
    wire       register_mapped;
    wire       desc_hit;
    wire       table_hit;
    wire       control_hit;
    wire       error_hit;
    wire       guarded;
    wire       write_access;
    wire       control_write;
    wire       error_clear;
    wire       configure_next;
    wire       start_next;
    wire       read_error;
    wire       write_error;
    wire       any_error;
    wire       keep;
    wire [3:0] new_kinds;
    wire [1:0] new_errors;
    wire [8:0] count_sum;
    wire [7:0] count_base;
    wire [3:0] read_kind_kept;
    wire [3:0] write_kind_kept;
    wire       mask_hit;

    // Decode the address
    assign register_block = reg_address[14:3] == 12'd0;
    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_MASK);
    assign desc_hit = reg_address[14:7] == 8'h02;
    assign table_hit = reg_address[14:9] == 6'h08;
    assign control_hit = register_block & (reg_address[2:0] == REGISTER_CONTROL);
    assign error_hit = register_block & ((reg_address[2:0] == REGISTER_ERROR_KIND) | (reg_address[2:0] == REGISTER_ERROR_TENSOR));

    assign desc_tensor = reg_address[6:4];
    assign desc_byte = reg_address[3:0];
    assign table_entry = reg_address[8:5];
    assign table_byte = reg_address[4:0];

    // Refuse unmapped addresses and guarded writes outside idle
    assign guarded = reg_write & (desc_hit | table_hit | (control_hit & reg_wdata[1]));
    assign reg_refused = ~(register_mapped | desc_hit | table_hit) | (guarded & ~idle);

    // Qualify the writes
    assign write_access = reg_valid & reg_write & ~reg_refused;
    assign desc_write = write_access & desc_hit;
    assign table_write = write_access & table_hit;
    assign control_write = write_access & control_hit;
    assign error_clear = write_access & error_hit;

    assign desc_wdata = reg_wdata;
    assign table_wdata = reg_wdata;

    // Select the register read data
    always @(*) begin
        case (reg_address[2:0])
            REGISTER_CONTROL: register_data = {7'd0, configure};
            REGISTER_STATUS: register_data = {3'd0, error_on_read | error_on_write, bist_fail, bist_done, bist_busy, idle};
            REGISTER_ERROR_KIND: register_data = {error_on_read, error_on_write, 2'd0, error_kind};
            REGISTER_ERROR_TENSOR: register_data = {error_tensor_valid, 4'd0, {3{error_tensor_valid}} & error_tensor};
            REGISTER_BIST_FAIL: register_data = bist_fail_mask;
            REGISTER_ERROR_COUNT: register_data = error_count;
            default: register_data = 8'd0;
        endcase
    end

    assign reg_rdata = ({8{register_block}} & register_data) | ({8{desc_hit}} & desc_rdata) | ({8{table_hit}} & table_rdata);

    // Hold configuration state
    assign configure_next = control_write ? reg_wdata[0] : configure;
    assign start_next = control_write & reg_wdata[1];

    always @(posedge clk) begin
        if (reset) begin
            configure <= 1'b0;
            start <= 1'b0;
            idle <= 1'b0;
        end else begin
            configure <= configure_next;
            start <= start_next;
            idle <= configure & pipeline_empty & ~start & ~bist_busy;
        end
    end

    // Take the readies down in the cycle of the CONTROL write, so the ports see it in the next cycle
    assign ports_enable = ~configure_next & ~start_next & ~start & ~bist_busy;

    assign bist_start = start;

    // Keep the masked kinds out of the error registers
    // ERROR_MASK reads 0 through register_data, and its own read-back goes to the bridge apart.
    lcm_error_mask u_error_mask (
        .clk              (clk),
        .reset            (reset),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_wdata        (reg_wdata[3:0]),
        .read_error_kind  (read_error_kind),
        .write_error_kind (write_error_kind),
        .read_kind_kept   (read_kind_kept),
        .write_kind_kept  (write_kind_kept),
        .mask_hit         (mask_hit),
        .mask_rdata       (reg_rdata_mask)
    );

    // Collect errors, with the read older than a write of the same cycle
    assign read_error = read_error_valid & (|read_kind_kept);
    assign write_error = write_error_valid & (|write_kind_kept);
    assign any_error = read_error | write_error;
    assign new_kinds = ({4{read_error}} & read_kind_kept) | ({4{write_error}} & write_kind_kept);
    assign keep = ~error_clear;

    always @(posedge clk) begin
        if (reset) begin
            error_kind <= 4'd0;
            error_on_write <= 1'b0;
            error_on_read <= 1'b0;
            error_tensor_valid <= 1'b0;
        end else begin
            error_kind <= ({4{keep}} & error_kind) | new_kinds;
            error_on_write <= (keep & error_on_write) | write_error;
            error_on_read <= (keep & error_on_read) | read_error;
            error_tensor_valid <= (keep & error_tensor_valid) | any_error;
        end
    end

    // Count errors, two in a cycle with both ports, saturating at 255
    // A clear restarts the count from the errors of its own cycle, as the other error registers do.
    assign new_errors = {1'b0, read_error} + {1'b0, write_error};
    assign count_base = {8{keep}} & error_count;
    assign count_sum = {1'b0, count_base} + {7'd0, new_errors};

    always @(posedge clk) begin
        if (reset) begin
            error_count <= 8'd0;
        end else begin
            error_count <= count_sum[8] ? 8'hff : count_sum[7:0];
        end
    end

    always @(posedge clk) begin
        if (any_error & ~(keep & error_tensor_valid)) begin
            error_tensor <= read_error ? read_error_tensor : write_error_tensor;
        end
    end

endmodule
