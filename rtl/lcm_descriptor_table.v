// Brunig-LCM descriptor table
module lcm_descriptor_table (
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
    output [8*92-1:0] descriptors
);

    genvar tensor;
    generate
        for (tensor = 0; tensor < 8; tensor = tensor + 1) begin : g_tensor
            wire descriptor_clock;
            reg [91:0] descriptor;

            lcm_clock_gate u_gate (
                .clk(clk),
                .enable(reset | (write & (write_tensor == tensor))),
                .test_enable(test_enable),
                .gated_clk(descriptor_clock)
            );

            // Write one byte
            always @(posedge descriptor_clock) begin
                if (reset) begin
                    descriptor <= 92'd0;
                end else begin
                    case (write_byte)
                        4'd0: descriptor[7:0] <= write_data;
                        4'd1: begin
                            descriptor[10:8] <= write_data[2:0];
                            descriptor[91] <= write_data[7];
                        end
                        4'd2: descriptor[18:11] <= write_data;
                        4'd3: descriptor[21:19] <= write_data[2:0];
                        4'd4: descriptor[29:22] <= write_data;
                        4'd5: descriptor[32:30] <= write_data[2:0];
                        4'd6: descriptor[40:33] <= write_data;
                        4'd7: descriptor[43:41] <= write_data[2:0];
                        4'd8: descriptor[51:44] <= write_data;
                        4'd9: descriptor[54:52] <= write_data[2:0];
                        4'd10: descriptor[62:55] <= write_data;
                        4'd11: descriptor[70:63] <= write_data;
                        4'd12: descriptor[78:71] <= write_data;
                        4'd13: descriptor[86:79] <= write_data;
                        4'd14: descriptor[90:87] <= write_data[3:0];
                        default: begin
                        end
                    endcase
                end
            end

            assign descriptors[92 * tensor +: 92] = descriptor;
        end
    endgenerate

    // Read one byte
    wire [91:0] selected = descriptors[92 * read_tensor +: 92];
    reg  [7:0]  byte_data;

    always @(*) begin
        case (read_byte)
            4'd0: byte_data = selected[7:0];
            4'd1: byte_data = {selected[91], 4'd0, selected[10:8]};
            4'd2: byte_data = selected[18:11];
            4'd3: byte_data = {5'd0, selected[21:19]};
            4'd4: byte_data = selected[29:22];
            4'd5: byte_data = {5'd0, selected[32:30]};
            4'd6: byte_data = selected[40:33];
            4'd7: byte_data = {5'd0, selected[43:41]};
            4'd8: byte_data = selected[51:44];
            4'd9: byte_data = {5'd0, selected[54:52]};
            4'd10: byte_data = selected[62:55];
            4'd11: byte_data = selected[70:63];
            4'd12: byte_data = selected[78:71];
            4'd13: byte_data = selected[86:79];
            4'd14: byte_data = {4'd0, selected[90:87]};
            default: byte_data = 8'd0;
        endcase
    end

    assign read_data = byte_data;

endmodule
