// Brunig-LCM switch table
module lcm_switch_table (
    input              clk,
    input              reset,
    input              test_enable,
    input              write,
    input  [3:0]       write_entry,
    input  [4:0]       write_byte,
    input  [7:0]       write_data,
    input  [3:0]       read_entry,
    input  [4:0]       read_byte,
    output [7:0]       read_data,
    output [16*25-1:0] patterns,
    input  [3:0]       scatter_entry_0,
    input  [3:0]       scatter_entry_1,
    input  [3:0]       scatter_entry_2,
    input  [3:0]       scatter_entry_3,
    output [143:0]     scatter_settings,
    input  [3:0]       gather_entry_0,
    input  [3:0]       gather_entry_1,
    input  [3:0]       gather_entry_2,
    output [143:0]     gather_settings
);

    // Reset contents
    localparam [23:0]  IDENTITY_PATTERN = 24'o76543210;

    // B on NCHW routing, printed by scripts/benes_route.py --entry5
    localparam [143:0] INTERLEAVE_SETTINGS = 144'hf0f0cccc55aa96966666aaaaccccaaaacccc;

    wire [16*144-1:0] switches;
    wire [16*169-1:0] entries;

    // Decode the written byte
    wire [21:0] byte_select = 22'd1 << write_byte;

    integer byte_index;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            localparam [143:0] RESET_SETTINGS = (entry == 5) ? INTERLEAVE_SETTINGS : 144'd0;
            localparam [23:0]  RESET_PATTERN = (entry < 6) ? IDENTITY_PATTERN : 24'd0;
            localparam         RESET_VALID = (entry < 6) ? 1'b1 : 1'b0;

            wire        entry_clock;
            reg [143:0] settings;
            reg [23:0]  pattern;
            reg         valid;

            lcm_clock_gate u_gate (
                .clk(clk),
                .enable(reset | (write & (write_entry == entry))),
                .test_enable(test_enable),
                .gated_clk(entry_clock)
            );

            // Write one byte
            // The byte is picked by a decoded select, not by a variable part-select on the left
            // side, which one of the simulation front ends reads wrongly.
            always @(posedge entry_clock) begin
                if (reset) begin
                    settings <= RESET_SETTINGS;
                    pattern <= RESET_PATTERN;
                    valid <= RESET_VALID;
                end else begin
                    for (byte_index = 0; byte_index < 18; byte_index = byte_index + 1) begin
                        if (byte_select[byte_index]) begin
                            settings[8 * byte_index +: 8] <= write_data;
                        end
                    end
                    for (byte_index = 0; byte_index < 3; byte_index = byte_index + 1) begin
                        if (byte_select[18 + byte_index]) begin
                            pattern[8 * byte_index +: 8] <= write_data;
                        end
                    end
                    if (byte_select[21]) begin
                        valid <= write_data[0];
                    end
                end
            end

            assign switches[144 * entry +: 144] = settings;
            assign entries[169 * entry +: 169] = {valid, pattern, settings};
            assign patterns[25 * entry +: 25] = {valid, pattern};
        end
    endgenerate

    // Settings by network stage
    assign scatter_settings[31:0] = switches[144 * scatter_entry_0 +: 32];
    assign scatter_settings[63:32] = switches[144 * scatter_entry_1 + 32 +: 32];
    assign scatter_settings[95:64] = switches[144 * scatter_entry_2 + 64 +: 32];
    assign scatter_settings[143:96] = switches[144 * scatter_entry_3 + 96 +: 48];

    assign gather_settings[143:96] = switches[144 * gather_entry_0 + 96 +: 48];
    assign gather_settings[95:48] = switches[144 * gather_entry_1 + 48 +: 48];
    assign gather_settings[47:0] = switches[144 * gather_entry_2 +: 48];

    // Read one byte
    wire [168:0] selected = entries[169 * read_entry +: 169];
    wire [175:0] selected_bytes = {7'd0, selected};

    assign read_data = (read_byte < 5'd22) ? selected_bytes[8 * read_byte +: 8] : 8'd0;

endmodule
