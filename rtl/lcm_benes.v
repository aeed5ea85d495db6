// Brunig-LCM Benes network
module lcm_benes #(
    parameter GATHER = 0
) (
    input          clk,
    input          test_enable,
    input  [511:0] data_in,
    input  [2:0]   offer,
    input  [2:0]   load,
    input  [143:0] settings,
    input  [2:0]   b0,
    output [511:0] data_out
);

    // Fold the bank offset into stages 6 to 8
    wire [15:0] stage6_settings = settings[111:96];
    wire [15:0] stage7_settings = settings[127:112];
    wire [15:0] stage8_settings = settings[143:128];

    // Inverting stage 6 moves the pairs of stages 7 and 8 to switch i ^ 4, and inverting stage 7 moves those of stage 8 to i ^ 8
    wire [15:0] stage7_aligned = b0[0] ? {stage7_settings[11:8], stage7_settings[15:12], stage7_settings[3:0], stage7_settings[7:4]} : stage7_settings;
    wire [15:0] stage8_nibbles = b0[0] ? {stage8_settings[11:8], stage8_settings[15:12], stage8_settings[3:0], stage8_settings[7:4]} : stage8_settings;
    wire [15:0] stage8_aligned = b0[1] ? {stage8_nibbles[7:0], stage8_nibbles[15:8]} : stage8_nibbles;

    wire [143:0] control;
    assign control[95:0] = settings[95:0];
    assign control[111:96] = stage6_settings ^ {16{b0[0]}};
    assign control[127:112] = stage7_aligned ^ {16{b0[1]}};
    assign control[143:128] = stage8_aligned ^ {16{b0[2]}};

    // Nine exchange steps
    wire [511:0] step_in [0:8];
    wire [511:0] step_out [0:8];

    genvar step;
    genvar switch_index;
    generate
        for (step = 0; step < 9; step = step + 1) begin : g_step
            localparam STAGE = GATHER ? 8 - step : step;
            localparam DISTANCE = (STAGE < 4) ? 4 - STAGE : STAGE - 4;
            for (switch_index = 0; switch_index < 16; switch_index = switch_index + 1) begin : g_switch
                localparam LOW = ((switch_index >> DISTANCE) << (DISTANCE + 1)) | (switch_index & ((1 << DISTANCE) - 1));
                localparam HIGH = LOW + (1 << DISTANCE);
                wire exchange = control[16 * STAGE + switch_index];
                assign step_out[step][16 * LOW +: 16] = exchange ? step_in[step][16 * HIGH +: 16] : step_in[step][16 * LOW +: 16];
                assign step_out[step][16 * HIGH +: 16] = exchange ? step_in[step][16 * LOW +: 16] : step_in[step][16 * HIGH +: 16];
            end
        end
    endgenerate

    // Pipeline registers
    wire clock_r1;
    wire clock_r2;
    wire clock_r3;

    // Open each gate on the data on offer, and load at the D pins
    // The scatter network's loads wait for the bank arbiter's write issue, which settles too late
    // for a gate's enable, so its gates open whenever the stage before holds data, and a register
    // keeps its word at D when the stage does not advance. The gather network is offered exactly
    // what it loads.
    lcm_clock_gate u_gate_r1 (
        .clk(clk),
        .enable(offer[0]),
        .test_enable(test_enable),
        .gated_clk(clock_r1)
    );

    lcm_clock_gate u_gate_r2 (
        .clk(clk),
        .enable(offer[1]),
        .test_enable(test_enable),
        .gated_clk(clock_r2)
    );

    lcm_clock_gate u_gate_r3 (
        .clk(clk),
        .enable(offer[2]),
        .test_enable(test_enable),
        .gated_clk(clock_r3)
    );

    reg [511:0] r1;
    reg [511:0] r2;
    reg [511:0] r3;

    // Register after steps 1, 3 and 5 to scatter, after steps 2, 5 and 8 to gather
    generate
        if (GATHER) begin : g_gather
            assign step_in[0] = data_in;
            assign step_in[1] = step_out[0];
            assign step_in[2] = step_out[1];
            assign step_in[3] = r1;
            assign step_in[4] = step_out[3];
            assign step_in[5] = step_out[4];
            assign step_in[6] = r2;
            assign step_in[7] = step_out[6];
            assign step_in[8] = step_out[7];
            assign data_out = r3;

            always @(posedge clock_r1) begin
                r1 <= step_out[2];
            end

            always @(posedge clock_r2) begin
                r2 <= step_out[5];
            end

            always @(posedge clock_r3) begin
                r3 <= step_out[8];
            end
        end else begin : g_scatter
            assign step_in[0] = data_in;
            assign step_in[1] = step_out[0];
            assign step_in[2] = r1;
            assign step_in[3] = step_out[2];
            assign step_in[4] = r2;
            assign step_in[5] = step_out[4];
            assign step_in[6] = r3;
            assign step_in[7] = step_out[6];
            assign step_in[8] = step_out[7];
            assign data_out = step_out[8];

            always @(posedge clock_r1) begin
                r1 <= load[0] ? step_out[1] : r1;
            end

            always @(posedge clock_r2) begin
                r2 <= load[1] ? step_out[3] : r2;
            end

            always @(posedge clock_r3) begin
                r3 <= load[2] ? step_out[5] : r3;
            end
        end
    endgenerate

endmodule
