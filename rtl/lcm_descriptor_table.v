// Brunig-LCM descriptor table
module lcm_descriptor_table #(
    parameter BANK_ROWS = 256
) (
    input            clk,
    input            reset,
    input            test_enable,
    input            write,
    input  [2:0]     write_tensor,
    input  [3:0]     write_byte,
    input  [7:0]     write_data,
    input  [2:0]     read_tensor,
    input  [3:0]     read_byte,
    output [7:0]     read_data,
    output [8*(8*$clog2(BANK_ROWS)+28)-1:0] descriptors
);

    // Field widths and descriptor layout, 8 * ROW_BITS + 28 bits a descriptor
    // Bits above a field's width are not stored, so they ignore writes and read back as zero.
    localparam ROW_BITS = $clog2(BANK_ROWS);
    localparam QUAD_BITS = ROW_BITS + 3;
    localparam STRIDE_HIGH_BITS = QUAD_BITS - 8;
    localparam LAYOUT_AT = ROW_BITS;
    localparam STRIDE_N_AT = ROW_BITS + 3;
    localparam STRIDE_C_AT = STRIDE_N_AT + QUAD_BITS;
    localparam STRIDE_H_AT = STRIDE_C_AT + QUAD_BITS;
    localparam STRIDE_W_AT = STRIDE_H_AT + QUAD_BITS;
    localparam MASKS_AT = STRIDE_W_AT + QUAD_BITS;
    localparam ENTRY_C_AT = MASKS_AT + 3 * ROW_BITS;
    localparam ENTRY_B_AT = ENTRY_C_AT + 8;
    localparam VALID_AT = ENTRY_B_AT + 4;
    localparam DESCRIPTOR_BITS = VALID_AT + 1;

    genvar tensor;
    generate
        for (tensor = 0; tensor < 8; tensor = tensor + 1) begin : g_tensor
            wire descriptor_clock;
            reg [DESCRIPTOR_BITS-1:0] descriptor;

            lcm_clock_gate u_gate (
                .clk(clk),
                .enable(reset | (write & (write_tensor == tensor))),
                .test_enable(test_enable),
                .gated_clk(descriptor_clock)
            );

            // Write one byte
            always @(posedge descriptor_clock) begin
                if (reset) begin
                    descriptor <= {DESCRIPTOR_BITS{1'b0}};
                end else begin
                    case (write_byte)
                        4'd0: descriptor[ROW_BITS-1:0] <= write_data[ROW_BITS-1:0];
                        4'd1: begin
                            descriptor[LAYOUT_AT +: 3] <= write_data[2:0];
                            descriptor[VALID_AT] <= write_data[7];
                        end
                        4'd2: descriptor[STRIDE_N_AT +: 8] <= write_data;
                        4'd3: descriptor[STRIDE_N_AT + 8 +: STRIDE_HIGH_BITS] <= write_data[STRIDE_HIGH_BITS-1:0];
                        4'd4: descriptor[STRIDE_C_AT +: 8] <= write_data;
                        4'd5: descriptor[STRIDE_C_AT + 8 +: STRIDE_HIGH_BITS] <= write_data[STRIDE_HIGH_BITS-1:0];
                        4'd6: descriptor[STRIDE_H_AT +: 8] <= write_data;
                        4'd7: descriptor[STRIDE_H_AT + 8 +: STRIDE_HIGH_BITS] <= write_data[STRIDE_HIGH_BITS-1:0];
                        4'd8: descriptor[STRIDE_W_AT +: 8] <= write_data;
                        4'd9: descriptor[STRIDE_W_AT + 8 +: STRIDE_HIGH_BITS] <= write_data[STRIDE_HIGH_BITS-1:0];
                        4'd10: descriptor[MASKS_AT +: ROW_BITS] <= write_data[ROW_BITS-1:0];
                        4'd11: descriptor[MASKS_AT + ROW_BITS +: ROW_BITS] <= write_data[ROW_BITS-1:0];
                        4'd12: descriptor[MASKS_AT + 2 * ROW_BITS +: ROW_BITS] <= write_data[ROW_BITS-1:0];
                        4'd13: descriptor[ENTRY_C_AT +: 8] <= write_data;
                        4'd14: descriptor[ENTRY_B_AT +: 4] <= write_data[3:0];
                        default: begin
                        end
                    endcase
                end
            end

            assign descriptors[DESCRIPTOR_BITS * tensor +: DESCRIPTOR_BITS] = descriptor;
        end
    endgenerate

    // Read one byte, narrow fields widened with zeros
    wire [DESCRIPTOR_BITS-1:0] selected = descriptors[DESCRIPTOR_BITS * read_tensor +: DESCRIPTOR_BITS];
    reg  [7:0]  byte_data;

    always @(*) begin
        case (read_byte)
            4'd0: byte_data = selected[ROW_BITS-1:0];
            4'd1: byte_data = {selected[VALID_AT], 4'd0, selected[LAYOUT_AT +: 3]};
            4'd2: byte_data = selected[STRIDE_N_AT +: 8];
            4'd3: byte_data = selected[STRIDE_N_AT + 8 +: STRIDE_HIGH_BITS];
            4'd4: byte_data = selected[STRIDE_C_AT +: 8];
            4'd5: byte_data = selected[STRIDE_C_AT + 8 +: STRIDE_HIGH_BITS];
            4'd6: byte_data = selected[STRIDE_H_AT +: 8];
            4'd7: byte_data = selected[STRIDE_H_AT + 8 +: STRIDE_HIGH_BITS];
            4'd8: byte_data = selected[STRIDE_W_AT +: 8];
            4'd9: byte_data = selected[STRIDE_W_AT + 8 +: STRIDE_HIGH_BITS];
            4'd10: byte_data = selected[MASKS_AT +: ROW_BITS];
            4'd11: byte_data = selected[MASKS_AT + ROW_BITS +: ROW_BITS];
            4'd12: byte_data = selected[MASKS_AT + 2 * ROW_BITS +: ROW_BITS];
            4'd13: byte_data = selected[ENTRY_C_AT +: 8];
            4'd14: byte_data = {4'd0, selected[ENTRY_B_AT +: 4]};
            default: byte_data = 8'd0;
        endcase
    end

    assign read_data = byte_data;

endmodule
