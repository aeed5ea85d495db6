// Brunig-LCM address unit
module lcm_address_unit #(
    parameter TAG_WIDTH = 5,
    parameter GATED = 0,
    parameter BANK_ROWS = 256
) (
    input                  clk,
    input                  reset,
    input                  test_enable,
    input                  in_valid,
    output                 in_ready,
    input  [TAG_WIDTH-1:0] in_tag,
    input  [2:0]           in_tensor,
    input  [1:0]           in_view,
    input  [10:0]          in_n,
    input  [10:0]          in_c,
    input  [10:0]          in_h,
    input  [10:0]          in_w,
    input  [8*(8*$clog2(BANK_ROWS)+28)-1:0] descriptors,
    input  [16*25-1:0]     patterns,
    output                 out_valid,
    input                  out_ready,
    output [TAG_WIDTH-1:0] out_tag,
    output [2:0]           out_tensor,
    output [8*$clog2(BANK_ROWS)-1:0] out_rows,
    output [2:0]           out_b0,
    output [3:0]           out_entry,
    output [3:0]           out_error,
    output [1:0]           stage_load,
    output [3:0]           entry_stage0,
    output [3:0]           entry_stage1,
    output [3:0]           entry_stage2,
    output [1:0]           stage_valid,
    output                 busy
);

    // Field widths and descriptor layout, 8 * ROW_BITS + 28 bits a descriptor
    localparam ROW_BITS = $clog2(BANK_ROWS);
    localparam QUAD_BITS = ROW_BITS + 3;
    localparam LAYOUT_AT = ROW_BITS;
    localparam STRIDE_N_AT = ROW_BITS + 3;
    localparam STRIDE_C_AT = STRIDE_N_AT + QUAD_BITS;
    localparam STRIDE_H_AT = STRIDE_C_AT + QUAD_BITS;
    localparam STRIDE_W_AT = STRIDE_H_AT + QUAD_BITS;
    localparam MASKS_AT = STRIDE_W_AT + QUAD_BITS;
    localparam ENTRY_C_AT = MASKS_AT + 3 * ROW_BITS;
    localparam ENTRY_W_AT = ENTRY_C_AT + 4;
    localparam ENTRY_B_AT = ENTRY_W_AT + 4;
    localparam VALID_AT = ENTRY_B_AT + 4;
    localparam DESCRIPTOR_BITS = VALID_AT + 1;

    // Stage handshake
    reg  s1_valid;
    reg  s2_valid;
    wire s2_can_load = !s2_valid | out_ready;
    wire s1_load = in_valid & in_ready;
    wire s2_load = s1_valid & s2_can_load;

    assign in_ready = !s1_valid | s2_can_load;
    assign stage_load = {s2_load, s1_load};
    assign stage_valid = {s2_valid, s1_valid};
    assign busy = s1_valid | s2_valid;

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
        end else if (in_ready) begin
            s1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
        end else if (s2_can_load) begin
            s2_valid <= s1_valid;
        end
    end

    // Stage 1: select the descriptor
    wire [ROW_BITS-1:0]   base_row = descriptors[DESCRIPTOR_BITS * in_tensor +: ROW_BITS];
    wire [1:0]            layout = descriptors[DESCRIPTOR_BITS * in_tensor + LAYOUT_AT +: 2];
    wire [QUAD_BITS-1:0]  stride_n = descriptors[DESCRIPTOR_BITS * in_tensor + STRIDE_N_AT +: QUAD_BITS];
    wire [QUAD_BITS-1:0]  stride_c = descriptors[DESCRIPTOR_BITS * in_tensor + STRIDE_C_AT +: QUAD_BITS];
    wire [QUAD_BITS-1:0]  stride_h = descriptors[DESCRIPTOR_BITS * in_tensor + STRIDE_H_AT +: QUAD_BITS];
    wire [QUAD_BITS-1:0]  stride_w = descriptors[DESCRIPTOR_BITS * in_tensor + STRIDE_W_AT +: QUAD_BITS];
    wire [3*ROW_BITS-1:0] masks = descriptors[DESCRIPTOR_BITS * in_tensor + MASKS_AT +: 3 * ROW_BITS];
    wire [3:0]            entry_c = descriptors[DESCRIPTOR_BITS * in_tensor + ENTRY_C_AT +: 4];
    wire [3:0]            entry_w = descriptors[DESCRIPTOR_BITS * in_tensor + ENTRY_W_AT +: 4];
    wire [3:0]            entry_b = descriptors[DESCRIPTOR_BITS * in_tensor + ENTRY_B_AT +: 4];
    wire                  descriptor_valid = descriptors[DESCRIPTOR_BITS * in_tensor + VALID_AT];

    // Stage 1: decode the pair
    wire view_c = in_view == 2'd0;
    wire view_w = in_view == 2'd1;
    wire view_b = in_view == 2'd2;
    wire view_none = in_view == 2'd3;
    wire layout_nchw = layout == 2'd1;
    wire channel_inner = (layout == 2'd0) | (layout == 2'd2);
    wire pair_legal = (view_c & channel_inner) | (view_w & layout_nchw) | (view_b & (channel_inner | layout_nchw));
    wire misaligned = layout_nchw ? (in_w[1:0] != 2'd0) : (in_c[1:0] != 2'd0);

    // View 3 names no entry, so it selects entry_b and skips the entry check
    assign entry_stage0 = view_c ? entry_c : (view_w ? entry_w : entry_b);

    // Stage 1: stride products, modulo the quad address range
    wire [10:0] coordinate_c = layout_nchw ? in_c : {2'b00, in_c[10:2]};
    wire [10:0] coordinate_w = layout_nchw ? {2'b00, in_w[10:2]} : in_w;
    wire [QUAD_BITS-1:0] product_n = in_n[QUAD_BITS-1:0] * stride_n;
    wire [QUAD_BITS-1:0] product_c = coordinate_c[QUAD_BITS-1:0] * stride_c;
    wire [QUAD_BITS-1:0] product_h = in_h[QUAD_BITS-1:0] * stride_h;
    wire [QUAD_BITS-1:0] product_w = coordinate_w[QUAD_BITS-1:0] * stride_w;

    // Stage 1: slot k lies at (k % 2) * odd_step + (k / 2) * pair_step from slot 0
    wire                 interleaved = view_b & layout_nchw;
    wire [QUAD_BITS-1:0] odd_step = view_c ? stride_c : stride_w;
    wire [QUAD_BITS-1:0] pair_step = interleaved ? stride_c : {odd_step[QUAD_BITS-2:0], 1'b0};
    wire [QUAD_BITS-1:0] offset_3 = odd_step + pair_step;

    // Offsets 5 to 7 add twice the pair step, whose bit 0 is zero, so only their upper bits are computed and held
    wire [QUAD_BITS-2:0] offset_5_upper = odd_step[QUAD_BITS-1:1] + pair_step[QUAD_BITS-2:0];
    wire [QUAD_BITS-2:0] offset_6_upper = pair_step[QUAD_BITS-1:1] + pair_step[QUAD_BITS-2:0];
    wire [QUAD_BITS-2:0] offset_7_upper = offset_3[QUAD_BITS-1:1] + pair_step[QUAD_BITS-2:0];

    // Stage 1 register
    reg [TAG_WIDTH-1:0] s1_tag;
    reg [2:0]           s1_tensor;
    reg [3:0]           s1_entry;
    reg [ROW_BITS-1:0]  s1_base_row;
    reg [3*ROW_BITS-1:0] s1_masks;
    reg [QUAD_BITS-1:0] s1_product_n;
    reg [QUAD_BITS-1:0] s1_product_c;
    reg [QUAD_BITS-1:0] s1_product_h;
    reg [QUAD_BITS-1:0] s1_product_w;
    reg [QUAD_BITS-1:0] s1_odd_step;
    reg [QUAD_BITS-1:0] s1_pair_step;
    reg [QUAD_BITS-1:0] s1_offset_3;
    reg [QUAD_BITS-2:0] s1_offset_5_upper;
    reg [QUAD_BITS-2:0] s1_offset_6_upper;
    reg [QUAD_BITS-2:0] s1_offset_7_upper;
    reg                 s1_descriptor_missing;
    reg                 s1_entry_named;
    reg                 s1_undefined;
    reg                 s1_misaligned;

    // Clock the stage registers through gates where the loads are early enough
    wire s1_clock;
    wire s2_clock;

    generate
        if (GATED) begin : g_gated
            lcm_clock_gate u_s1_gate (
                .clk         (clk),
                .enable      (s1_load),
                .test_enable (test_enable),
                .gated_clk   (s1_clock)
            );

            lcm_clock_gate u_s2_gate (
                .clk         (clk),
                .enable      (s2_load),
                .test_enable (test_enable),
                .gated_clk   (s2_clock)
            );
        end else begin : g_free
            assign s1_clock = clk;
            assign s2_clock = clk;
        end
    endgenerate

    always @(posedge s1_clock) begin
        if (s1_load) begin
            s1_tag <= in_tag;
            s1_tensor <= in_tensor;
            s1_entry <= entry_stage0;
            s1_base_row <= base_row;
            s1_masks <= masks;
            s1_product_n <= product_n;
            s1_product_c <= product_c;
            s1_product_h <= product_h;
            s1_product_w <= product_w;
            s1_odd_step <= odd_step;
            s1_pair_step <= pair_step;
            s1_offset_3 <= offset_3;
            s1_offset_5_upper <= offset_5_upper;
            s1_offset_6_upper <= offset_6_upper;
            s1_offset_7_upper <= offset_7_upper;
            s1_descriptor_missing <= !descriptor_valid;
            s1_entry_named <= !view_none;
            s1_undefined <= !pair_legal;
            s1_misaligned <= misaligned;
        end
    end

    assign entry_stage1 = s1_entry;

    // Stage 2: reduce the base and the products to carry-save form
    localparam CARRY_MSB = QUAD_BITS - 2;
    wire [QUAD_BITS-1:0] base_quad = {s1_base_row, 3'b000};
    wire [QUAD_BITS-1:0] partial_sum = s1_product_n ^ s1_product_c ^ s1_product_h;
    wire [CARRY_MSB:0]         partial_majority = (s1_product_n[CARRY_MSB:0] & s1_product_c[CARRY_MSB:0]) | (s1_product_n[CARRY_MSB:0] & s1_product_h[CARRY_MSB:0]) | (s1_product_c[CARRY_MSB:0] & s1_product_h[CARRY_MSB:0]);
    wire [QUAD_BITS-1:0] partial_carry = {partial_majority, 1'b0};
    wire [QUAD_BITS-1:0] middle_sum = partial_sum ^ partial_carry ^ s1_product_w;
    wire [CARRY_MSB:0]         middle_majority = (partial_sum[CARRY_MSB:0] & partial_carry[CARRY_MSB:0]) | (partial_sum[CARRY_MSB:0] & s1_product_w[CARRY_MSB:0]) | (partial_carry[CARRY_MSB:0] & s1_product_w[CARRY_MSB:0]);
    wire [QUAD_BITS-1:0] middle_carry = {middle_majority, 1'b0};
    wire [QUAD_BITS-1:0] q_sum = middle_sum ^ middle_carry ^ base_quad;
    wire [CARRY_MSB:0]         q_majority = (middle_sum[CARRY_MSB:0] & middle_carry[CARRY_MSB:0]) | (middle_sum[CARRY_MSB:0] & base_quad[CARRY_MSB:0]) | (middle_carry[CARRY_MSB:0] & base_quad[CARRY_MSB:0]);
    wire [QUAD_BITS-1:0] q_carry = {q_majority, 1'b0};

    // Stage 2: slot offsets
    wire [QUAD_BITS-1:0] slot_offset [1:7];
    assign slot_offset[1] = s1_odd_step;
    assign slot_offset[2] = s1_pair_step;
    assign slot_offset[3] = s1_offset_3;
    assign slot_offset[4] = {s1_pair_step[CARRY_MSB:0], 1'b0};
    assign slot_offset[5] = {s1_offset_5_upper, s1_odd_step[0]};
    assign slot_offset[6] = {s1_offset_6_upper, s1_pair_step[0]};
    assign slot_offset[7] = {s1_offset_7_upper, s1_offset_3[0]};

    // Stage 2: slot quads, rows and banks
    wire [8*ROW_BITS-1:0] slot_rows;
    wire [23:0]           slot_banks;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire [QUAD_BITS-1:0] quad;
            if (slot == 0) begin : g_first
                assign quad = q_sum + q_carry;
            end else begin : g_other
                wire [QUAD_BITS-1:0] offset = slot_offset[slot];
                wire [QUAD_BITS-1:0] slot_sum = q_sum ^ q_carry ^ offset;
                wire [CARRY_MSB:0]         slot_majority = (q_sum[CARRY_MSB:0] & q_carry[CARRY_MSB:0]) | (q_sum[CARRY_MSB:0] & offset[CARRY_MSB:0]) | (q_carry[CARRY_MSB:0] & offset[CARRY_MSB:0]);
                assign quad = slot_sum + {slot_majority, 1'b0};
            end
            wire [ROW_BITS-1:0] row = quad[QUAD_BITS-1:3];
            wire [2:0] parity;
            assign parity[0] = ^(s1_masks[0 +: ROW_BITS] & row);
            assign parity[1] = ^(s1_masks[ROW_BITS +: ROW_BITS] & row);
            assign parity[2] = ^(s1_masks[2 * ROW_BITS +: ROW_BITS] & row);
            assign slot_rows[ROW_BITS * slot +: ROW_BITS] = row;
            assign slot_banks[3 * slot +: 3] = quad[2:0] ^ parity;
        end
    endgenerate

    // Stage 2: table entry and pattern repeats
    wire [24:0] pattern_word = patterns[25 * s1_entry +: 25];
    wire [23:0] pattern = pattern_word[23:0];
    wire        entry_valid = pattern_word[24];

    wire [63:0] bank_decode;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_decode
            assign bank_decode[8 * slot +: 8] = 8'd1 << pattern[3 * slot +: 3];
        end
    endgenerate

    wire [7:0] banks_covered = bank_decode[7:0] | bank_decode[15:8] | bank_decode[23:16] | bank_decode[31:24] | bank_decode[39:32] | bank_decode[47:40] | bank_decode[55:48] | bank_decode[63:56];
    wire       pattern_repeats = banks_covered != 8'hff;

    // Stage 2: first of the early errors
    wire       unprogrammed = s1_descriptor_missing | (s1_entry_named & !entry_valid);
    wire [2:0] early_error;
    assign early_error[0] = unprogrammed;
    assign early_error[1] = !unprogrammed & s1_undefined;
    assign early_error[2] = !unprogrammed & !s1_undefined & s1_misaligned;

    // Stage 2 register
    reg [TAG_WIDTH-1:0] s2_tag;
    reg [2:0]           s2_tensor;
    reg [3:0]           s2_entry;
    reg [8*ROW_BITS-1:0] s2_rows;
    reg [23:0]          s2_banks;
    reg [23:0]          s2_pattern;
    reg                 s2_pattern_repeats;
    reg [2:0]           s2_early_error;

    always @(posedge s2_clock) begin
        if (s2_load) begin
            s2_tag <= s1_tag;
            s2_tensor <= s1_tensor;
            s2_entry <= s1_entry;
            s2_rows <= slot_rows;
            s2_banks <= slot_banks;
            s2_pattern <= pattern;
            s2_pattern_repeats <= pattern_repeats;
            s2_early_error <= early_error;
        end
    end

    assign entry_stage2 = s2_entry;

    // Stage 3: check every slot against its expected bank
    wire [2:0] b0 = s2_banks[2:0];
    wire [7:0] slot_displaced;
    wire [8*ROW_BITS-1:0] rows_by_bank;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_check
            assign slot_displaced[slot] = (s2_banks[3 * slot +: 3] ^ b0) != s2_pattern[3 * slot +: 3];
        end
    endgenerate

    wire bank_conflict = s2_pattern_repeats | (slot_displaced != 8'd0);

    // Stage 3: rows by bank
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [ROW_BITS-1:0] row_pick [0:7];
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_pick
                assign row_pick[slot] = s2_rows[ROW_BITS * slot +: ROW_BITS] & {ROW_BITS{s2_banks[3 * slot +: 3] == bank}};
            end
            assign rows_by_bank[ROW_BITS * bank +: ROW_BITS] = row_pick[0] | row_pick[1] | row_pick[2] | row_pick[3] | row_pick[4] | row_pick[5] | row_pick[6] | row_pick[7];
        end
    endgenerate

    // Stage 3 outputs
    assign out_valid = s2_valid;
    assign out_tag = s2_tag;
    assign out_tensor = s2_tensor;
    assign out_rows = rows_by_bank;
    assign out_b0 = b0;
    assign out_entry = s2_entry;
    assign out_error = {(s2_early_error == 3'd0) & bank_conflict, s2_early_error};

endmodule
