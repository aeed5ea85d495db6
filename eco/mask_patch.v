// Brunig-LCM release 1.4 patch: error mask at the release's register boundary

module mask_patch (
    input        clk,
    input        reset,
    input        valid_n,
    input        access_n,
    input        block_n,
    input [2:0]  address_n,
    input [3:0]  wdata_n,
    input [3:0]  read_kind_n,
    input [3:0]  write_kind_n,
    input        request_n,
    input        acknowledge_seen_n,
    input [3:0]  ring_rdata_d_old,
    input        refused_d_old,
    output [3:0] read_kind_kept_n,
    output [3:0] write_kind_kept_n,
    output [3:0] ring_rdata_d,
    output       refused_d
);

    wire [3:0] read_kind_kept;
    wire [3:0] write_kind_kept;
    wire       mask_hit;
    wire [3:0] mask_rdata;
    wire       finish;

    // New unit of the patched RTL, on the release's nets
    // The release's registers drive QN only, so their outputs come inverted. The release decodes
    // the register block (address bits 14:3 all zero) and a valid write already, and the unit
    // takes those nets: address bits 14:3 all equal block_n, which is zero exactly when they are,
    // and the unit uses reg_valid and reg_write only together.
    lcm_error_mask u_error_mask (
        .clk              (clk),
        .reset            (reset),
        .reg_valid        (~access_n),
        .reg_write        (1'b1),
        .reg_address      ({{12{block_n}}, ~address_n}),
        .reg_wdata        (~wdata_n),
        .read_error_kind  (~read_kind_n),
        .write_error_kind (~write_kind_n),
        .read_kind_kept   (read_kind_kept),
        .write_kind_kept  (write_kind_kept),
        .mask_hit         (mask_hit),
        .mask_rdata       (mask_rdata)
    );

    assign read_kind_kept_n = ~read_kind_kept;
    assign write_kind_kept_n = ~write_kind_kept;

    // Join the read-back where the bridge's ring side takes the answer
    // The ring side loads ring_rdata from core_rdata when the request is up and its acknowledge
    // seen, so ORing the mask's read-back in under that condition gives the patched bridge.
    assign finish = ~request_n & ~acknowledge_seen_n;
    assign ring_rdata_d = ring_rdata_d_old | ({4{finish}} & mask_rdata);

    // Map 0x0006 at the bridge's capture register
    // The bridge takes reg_refused while valid is high, and the old decode refuses 0x0006.
    assign refused_d = refused_d_old & ~(~valid_n & mask_hit);

endmodule
