// Brunig-LCM SRAM bank

module lcm_sram_bank (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    input         bist_active,
    input         bist_ce,
    input         bist_we,
    input  [7:0]  bist_addr,
    input  [63:0] bist_wdata
);

    wire        sram_ce;
    wire        sram_we;
    wire [7:0]  sram_addr;
    wire [63:0] sram_wdata;

    // Hand the macro to BIST while it runs
    assign sram_ce = bist_active ? bist_ce : ce;
    assign sram_we = bist_active ? bist_we : we;
    assign sram_addr = bist_active ? bist_addr : addr;
    assign sram_wdata = bist_active ? bist_wdata : wdata;

    fakeram_256x64 u_sram (
        .clk     (clk),
        .ce_in   (sram_ce),
        .we_in   (sram_we),
        .addr_in (sram_addr),
        .wd_in   (sram_wdata),
        .rd_out  (rdata)
    );

endmodule
