// Brunig-LCM SRAM bank

module lcm_sram_bank #(
    parameter BANK_ROWS = 256
) (
    input         clk,
    input         ce,
    input         we,
    input  [$clog2(BANK_ROWS)-1:0] addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    input         bist_active,
    input         bist_ce,
    input         bist_we,
    input  [$clog2(BANK_ROWS)-1:0] bist_addr,
    input  [63:0] bist_wdata
);

    localparam ROW_BITS = $clog2(BANK_ROWS);

    wire        sram_ce;
    wire        sram_we;
    wire [ROW_BITS-1:0] sram_addr;
    wire [63:0] sram_wdata;

    // Hand the macro to BIST while it runs
    assign sram_ce = bist_active ? bist_ce : ce;
    assign sram_we = bist_active ? bist_we : we;
    assign sram_addr = bist_active ? bist_addr : addr;
    assign sram_wdata = bist_active ? bist_wdata : wdata;

    // Pick the macro of the bank's depth
    generate
        if (BANK_ROWS == 128) begin : g_128
            fakeram7_128x64 u_sram (
                .clk     (clk),
                .ce_in   (sram_ce),
                .we_in   (sram_we),
                .addr_in (sram_addr),
                .wd_in   (sram_wdata),
                .rd_out  (rdata)
            );
        end else begin : g_256
            fakeram_256x64 u_sram (
                .clk     (clk),
                .ce_in   (sram_ce),
                .we_in   (sram_we),
                .addr_in (sram_addr),
                .wd_in   (sram_wdata),
                .rd_out  (rdata)
            );
        end
    endgenerate

endmodule
