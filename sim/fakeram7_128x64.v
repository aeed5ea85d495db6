// Brunig-LCM 128-word SRAM macro simulation model

module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [6:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:127];

    // Optional coupling fault, off unless +sram_coupling_fault=AAVV names an aggressor row AA and a victim row VV.
    // A write that raises bit 1 of the aggressor sets bit 1 of the victim in every bank. Both rows must be below 0x80.
    integer    coupling;
    reg [15:0] coupling_rows;

    initial begin
        coupling_rows = 16'd0;
        coupling = $value$plusargs("sram_coupling_fault=%h", coupling_rows);
    end

    wire coupled = (coupling != 0) & ({1'b0, addr_in} == coupling_rows[15:8]) & ~mem[addr_in][1] & wd_in[1];

    // Write the word and read the old contents
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (coupled) begin
                    mem[coupling_rows[6:0]] <= mem[coupling_rows[6:0]] | 64'd2;
                end
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
