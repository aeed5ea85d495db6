// Brunig-LCM error mask

module lcm_error_mask (
    input        clk,
    input        reset,
    input        reg_valid,
    input        reg_write,
    input [14:0] reg_address,
    input [3:0]  reg_wdata,
    input [3:0]  read_error_kind,
    input [3:0]  write_error_kind,
    output [3:0] read_kind_kept,
    output [3:0] write_kind_kept,
    output       mask_hit,
    output [3:0] mask_rdata
);

    localparam REGISTER_ERROR_MASK = 15'h0006;

    reg  [3:0] error_mask;
    wire       mask_write;

    // Decode the address
    // The register is never refused, so a write to it needs no state check.
    assign mask_hit = reg_address == REGISTER_ERROR_MASK;
    assign mask_write = reg_valid & reg_write & mask_hit;

    always @(posedge clk) begin
        if (reset) begin
            error_mask <= 4'd0;
        end else if (mask_write) begin
            error_mask <= reg_wdata;
        end
    end

    // Return the read-back to the bridge's ring side
    // The bridge's read data path has no slack for another term, so the bridge ORs the mask's
    // read-back into the answer where its ring side takes it. The address and the mask hold still
    // while an access is answered.
    assign mask_rdata = {4{mask_hit}} & error_mask;

    // Drop the masked kinds
    assign read_kind_kept = read_error_kind & ~error_mask;
    assign write_kind_kept = write_error_kind & ~error_mask;

endmodule
