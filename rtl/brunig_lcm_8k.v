// Brunig-LCM 8 KB derivative

module brunig_lcm_8k (
    input          clk,
    input          rst_n,

    input          wr_valid,
    output         wr_ready,
    input  [2:0]   wr_tensor,
    input  [1:0]   wr_view,
    input  [10:0]  wr_n,
    input  [10:0]  wr_c,
    input  [10:0]  wr_h,
    input  [10:0]  wr_w,
    input  [511:0] wr_data,

    input          rq_valid,
    output         rq_ready,
    input  [2:0]   rq_tensor,
    input  [1:0]   rq_view,
    input  [10:0]  rq_n,
    input  [10:0]  rq_c,
    input  [10:0]  rq_h,
    input  [10:0]  rq_w,

    output         rd_valid,
    input          rd_ready,
    output         rd_error,
    output [511:0] rd_data,

    input          ring_clk,
    input          ring_rst_n,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    input          scan_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // Core on 128-row banks
    brunig_lcm #(
        .BANK_ROWS (128)
    ) u_lcm (
        .clk            (clk),
        .rst_n          (rst_n),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_tensor      (wr_tensor),
        .wr_view        (wr_view),
        .wr_n           (wr_n),
        .wr_c           (wr_c),
        .wr_h           (wr_h),
        .wr_w           (wr_w),
        .wr_data        (wr_data),
        .rq_valid       (rq_valid),
        .rq_ready       (rq_ready),
        .rq_tensor      (rq_tensor),
        .rq_view        (rq_view),
        .rq_n           (rq_n),
        .rq_c           (rq_c),
        .rq_h           (rq_h),
        .rq_w           (rq_w),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_error       (rd_error),
        .rd_data        (rd_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
