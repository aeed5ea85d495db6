// Brunig-LCM read port

module lcm_read_port (
    input         clk,
    input         reset,
    input         ready_allow,
    input         entries_free_ge2,

    input         rq_valid,
    output        rq_ready,
    input  [2:0]  rq_tensor,
    input  [1:0]  rq_view,
    input  [10:0] rq_n,
    input  [10:0] rq_c,
    input  [10:0] rq_h,
    input  [10:0] rq_w,
    input  [4:0]  alloc_index,
    output        accept,

    output        out_valid,
    output [4:0]  out_tag,
    output [2:0]  out_tensor,
    output [1:0]  out_view,
    output [10:0] out_n,
    output [10:0] out_c,
    output [10:0] out_h,
    output [10:0] out_w
);

    reg ready;
    reg valid;
    reg [4:0] tag;
    reg [2:0] tensor;
    reg [1:0] view;
    reg [10:0] n;
    reg [10:0] c;
    reg [10:0] h;
    reg [10:0] w;

    assign accept = rq_valid & ready;
    assign rq_ready = ready;

    // Take a read while two entries are free
    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
            valid <= 1'b0;
        end else begin
            ready <= ready_allow & entries_free_ge2;
            valid <= accept;
        end
    end

    // Register the request with its entry
    always @(posedge clk) begin
        if (accept) begin
            tag <= alloc_index;
            tensor <= rq_tensor;
            view <= rq_view;
            n <= rq_n;
            c <= rq_c;
            h <= rq_h;
            w <= rq_w;
        end
    end

    assign out_valid = valid;
    assign out_tag = tag;
    assign out_tensor = tensor;
    assign out_view = view;
    assign out_n = n;
    assign out_c = c;
    assign out_h = h;
    assign out_w = w;

endmodule
