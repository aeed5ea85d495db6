// Brunig-LCM layout-conversion memory

module brunig_lcm #(
    parameter READ_ENTRIES = 12,
    parameter BANK_ROWS = 256
) (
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

    // Row and descriptor widths of the bank depth
    localparam ROW_BITS = $clog2(BANK_ROWS);
    localparam DESCRIPTOR_BITS = 8 * ROW_BITS + 28;

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Core reset and port enable
    wire reset;
    wire core_reset_n_synced;
    wire core_ready_allow;
    wire ports_enable;
    wire ready_allow = core_ready_allow & ports_enable;

    lcm_reset_sync u_core_reset (
        .clk            (clk),
        .reset_n_async  (rst_n),
        .reset          (reset),
        .reset_n_synced (core_reset_n_synced),
        .ready_allow    (core_ready_allow)
    );

    // Ring clock and reset
    wire ring_clock;
    wire ring_reset;

    lcm_clock_mux u_ring_clock_mux (
        .clk_functional (ring_clk),
        .clk_test       (clk),
        .select_test    (scan_mode),
        .clk_out        (ring_clock)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    lcm_reset_sync u_ring_reset (
        .clk            (ring_clock),
        .reset_n_async  (ring_rst_n),
        .reset          (ring_reset),
        .reset_n_synced (),
        .ready_allow    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Ring node
    wire access_start;
    wire access_write;
    wire [14:0] access_address;
    wire [7:0] access_wdata;
    wire access_done;
    wire access_refused;
    wire [7:0] access_rdata;

    lcm_ring_node u_ring_node (
        .ring_clock     (ring_clock),
        .ring_reset     (ring_reset),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (ring_out_valid),
        .out_data       (ring_out_data),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_refused (access_refused),
        .access_rdata   (access_rdata)
    );

    // Register bridge into the core clock
    wire reg_valid;
    wire reg_write;
    wire [14:0] reg_address;
    wire [7:0] reg_wdata;
    wire [7:0] reg_rdata;
    wire [3:0] reg_rdata_mask;
    wire reg_refused;

    lcm_register_bridge u_register_bridge (
        .ring_clock          (ring_clock),
        .ring_reset          (ring_reset),
        .access_start        (access_start),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_done         (access_done),
        .access_refused      (access_refused),
        .access_rdata        (access_rdata),
        .clk                 (clk),
        .reset               (reset),
        .core_reset_n_synced (core_reset_n_synced),
        .reg_valid           (reg_valid),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .reg_rdata_mask      (reg_rdata_mask),
        .reg_refused         (reg_refused)
    );

    // Control registers
    wire desc_write;
    wire [2:0] desc_tensor;
    wire [3:0] desc_byte;
    wire [7:0] desc_wdata;
    wire [7:0] desc_rdata;
    wire table_write;
    wire [3:0] table_entry;
    wire [4:0] table_byte;
    wire [7:0] table_wdata;
    wire [7:0] table_rdata;
    wire pipeline_empty;
    wire bist_start;
    wire bist_active;
    wire bist_busy;
    wire bist_done;
    wire bist_fail;
    wire [7:0] bist_fail_mask;
    wire read_error_valid;
    wire [3:0] read_error_kind;
    wire [2:0] read_error_tensor;
    wire write_error_valid;
    wire [3:0] write_error_kind;
    wire [2:0] write_error_tensor;

    lcm_control u_control (
        .clk                (clk),
        .reset              (reset),
        .reg_valid          (reg_valid),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_rdata_mask     (reg_rdata_mask),
        .reg_refused        (reg_refused),
        .desc_write         (desc_write),
        .desc_tensor        (desc_tensor),
        .desc_byte          (desc_byte),
        .desc_wdata         (desc_wdata),
        .desc_rdata         (desc_rdata),
        .table_write        (table_write),
        .table_entry        (table_entry),
        .table_byte         (table_byte),
        .table_wdata        (table_wdata),
        .table_rdata        (table_rdata),
        .pipeline_empty     (pipeline_empty),
        .ports_enable       (ports_enable),
        .bist_start         (bist_start),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_fail_mask     (bist_fail_mask),
        .read_error_valid   (read_error_valid),
        .read_error_kind    (read_error_kind),
        .read_error_tensor  (read_error_tensor),
        .write_error_valid  (write_error_valid),
        .write_error_kind   (write_error_kind),
        .write_error_tensor (write_error_tensor)
    );

    // Descriptor and switch tables
    wire [8*DESCRIPTOR_BITS-1:0] descriptors;
    wire [16*25-1:0] patterns;
    wire [3:0] write_entry_stage0;
    wire [3:0] write_entry_stage1;
    wire [3:0] write_entry_stage2;
    wire [3:0] hold_entry;
    wire [3:0] gather_entry_0;
    wire [3:0] gather_entry_1;
    wire [3:0] gather_entry_2;
    wire [143:0] scatter_settings;
    wire [143:0] gather_settings;

    lcm_descriptor_table #(
        .BANK_ROWS (BANK_ROWS)
    ) u_descriptor_table (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .write        (desc_write),
        .write_tensor (desc_tensor),
        .write_byte   (desc_byte),
        .write_data   (desc_wdata),
        .read_tensor  (desc_tensor),
        .read_byte    (desc_byte),
        .read_data    (desc_rdata),
        .descriptors  (descriptors)
    );

    lcm_switch_table u_switch_table (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (scan_en),
        .write            (table_write),
        .write_entry      (table_entry),
        .write_byte       (table_byte),
        .write_data       (table_wdata),
        .read_entry       (table_entry),
        .read_byte        (table_byte),
        .read_data        (table_rdata),
        .patterns         (patterns),
        .scatter_entry_0  (write_entry_stage0),
        .scatter_entry_1  (write_entry_stage1),
        .scatter_entry_2  (write_entry_stage2),
        .scatter_entry_3  (hold_entry),
        .scatter_settings (scatter_settings),
        .gather_entry_0   (gather_entry_0),
        .gather_entry_1   (gather_entry_1),
        .gather_entry_2   (gather_entry_2),
        .gather_settings  (gather_settings)
    );

    // Write port with its skid and bank stage
    wire write_accept;
    wire write_head_valid;
    wire write_head_take;
    wire [2:0] write_head_tensor;
    wire [1:0] write_head_view;
    wire [10:0] write_head_n;
    wire [10:0] write_head_c;
    wire [10:0] write_head_h;
    wire [10:0] write_head_w;
    wire [511:0] write_head_data;
    wire write_stage_valid;
    wire write_stage_ready;
    wire [2:0] write_stage_tensor;
    wire [8*ROW_BITS-1:0] write_stage_rows;
    wire [2:0] write_stage_b0;
    wire [3:0] write_stage_entry;
    wire [3:0] write_stage_error;
    wire hold_valid;
    wire [8*ROW_BITS-1:0] hold_rows;
    wire [2:0] hold_b0;
    wire [3:0] hold_error;
    wire issue_write;
    wire write_port_empty;

    lcm_write_port #(
        .BANK_ROWS (BANK_ROWS)
    ) u_write_port (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .ready_allow  (ready_allow),
        .wr_valid     (wr_valid),
        .wr_ready     (wr_ready),
        .wr_tensor    (wr_tensor),
        .wr_view      (wr_view),
        .wr_n         (wr_n),
        .wr_c         (wr_c),
        .wr_h         (wr_h),
        .wr_w         (wr_w),
        .wr_data      (wr_data),
        .accept       (write_accept),
        .head_valid   (write_head_valid),
        .head_take    (write_head_take),
        .head_tensor  (write_head_tensor),
        .head_view    (write_head_view),
        .head_n       (write_head_n),
        .head_c       (write_head_c),
        .head_h       (write_head_h),
        .head_w       (write_head_w),
        .head_data    (write_head_data),
        .stage_valid  (write_stage_valid),
        .stage_ready  (write_stage_ready),
        .stage_rows   (write_stage_rows),
        .stage_b0     (write_stage_b0),
        .stage_entry  (write_stage_entry),
        .stage_error  (write_stage_error),
        .stage_tensor (write_stage_tensor),
        .hold_valid   (hold_valid),
        .hold_rows    (hold_rows),
        .hold_b0      (hold_b0),
        .hold_entry   (hold_entry),
        .hold_error   (hold_error),
        .issue_write  (issue_write),
        .empty        (write_port_empty)
    );

    // Write address unit
    // Its stage loads wait for the bank arbiter's issue, which is too late for a clock gate's
    // enable, so its registers keep their load enables and stay ungated.
    wire [1:0] write_stage_load;
    wire write_address_busy;
    wire [1:0] write_address_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    lcm_address_unit #(
        .TAG_WIDTH (1),
        .BANK_ROWS (BANK_ROWS)
    ) u_write_address (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .in_valid     (write_head_valid),
        .in_ready     (write_head_take),
        .in_tag       (1'b0),
        .in_tensor    (write_head_tensor),
        .in_view      (write_head_view),
        .in_n         (write_head_n),
        .in_c         (write_head_c),
        .in_h         (write_head_h),
        .in_w         (write_head_w),
        .descriptors  (descriptors),
        .patterns     (patterns),
        .out_valid    (write_stage_valid),
        .out_ready    (write_stage_ready),
        .out_tag      (),
        .out_tensor   (write_stage_tensor),
        .out_rows     (write_stage_rows),
        .out_b0       (write_stage_b0),
        .out_entry    (write_stage_entry),
        .out_error    (write_stage_error),
        .stage_load   (write_stage_load),
        .entry_stage0 (write_entry_stage0),
        .entry_stage1 (write_entry_stage1),
        .entry_stage2 (write_entry_stage2),
        .stage_valid  (write_address_valid),
        .busy         (write_address_busy)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Scatter network, its last register loading with the bank stage
    wire hold_load = write_stage_valid & write_stage_ready;
    wire [511:0] scatter_data;

    lcm_benes #(
        .GATHER (0)
    ) u_scatter (
        .clk         (clk),
        .test_enable (scan_en),
        .data_in     (write_head_data),
        .offer       ({write_address_valid, write_head_valid}),
        .load        ({hold_load, write_stage_load}),
        .settings    (scatter_settings),
        .b0          (hold_b0),
        .data_out    (scatter_data)
    );

    // Read port
    wire entries_free_ge2;
    wire [4:0] alloc_index;
    wire read_accept;
    wire read_in_valid;
    wire [4:0] read_in_tag;
    wire [2:0] read_in_tensor;
    wire [1:0] read_in_view;
    wire [10:0] read_in_n;
    wire [10:0] read_in_c;
    wire [10:0] read_in_h;
    wire [10:0] read_in_w;

    lcm_read_port u_read_port (
        .clk              (clk),
        .reset            (reset),
        .ready_allow      (ready_allow),
        .entries_free_ge2 (entries_free_ge2),
        .rq_valid         (rq_valid),
        .rq_ready         (rq_ready),
        .rq_tensor        (rq_tensor),
        .rq_view          (rq_view),
        .rq_n             (rq_n),
        .rq_c             (rq_c),
        .rq_h             (rq_h),
        .rq_w             (rq_w),
        .alloc_index      (alloc_index),
        .accept           (read_accept),
        .out_valid        (read_in_valid),
        .out_tag          (read_in_tag),
        .out_tensor       (read_in_tensor),
        .out_view         (read_in_view),
        .out_n            (read_in_n),
        .out_c            (read_in_c),
        .out_h            (read_in_h),
        .out_w            (read_in_w)
    );

    // Read address unit, never stalled because every read owns an entry
    wire read_stage_valid;
    wire [4:0] read_stage_tag;
    wire [2:0] read_stage_tensor;
    wire [8*ROW_BITS-1:0] read_stage_rows;
    wire [2:0] read_stage_b0;
    wire [3:0] read_stage_entry;
    wire [3:0] read_stage_error;

    /* verilator lint_off PINCONNECTEMPTY */
    lcm_address_unit #(
        .TAG_WIDTH (5),
        .GATED     (1),
        .BANK_ROWS (BANK_ROWS)
    ) u_read_address (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .in_valid     (read_in_valid),
        .in_ready     (),
        .in_tag       (read_in_tag),
        .in_tensor    (read_in_tensor),
        .in_view      (read_in_view),
        .in_n         (read_in_n),
        .in_c         (read_in_c),
        .in_h         (read_in_h),
        .in_w         (read_in_w),
        .descriptors  (descriptors),
        .patterns     (patterns),
        .out_valid    (read_stage_valid),
        .out_ready    (1'b1),
        .out_tag      (read_stage_tag),
        .out_tensor   (read_stage_tensor),
        .out_rows     (read_stage_rows),
        .out_b0       (read_stage_b0),
        .out_entry    (read_stage_entry),
        .out_error    (read_stage_error),
        .stage_load   (),
        .entry_stage0 (),
        .entry_stage1 (),
        .entry_stage2 (),
        .stage_valid  (),
        .busy         ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Scoreboard
    wire scoreboard_empty;
    wire write_blocked;
    wire head_ok;
    wire [4:0] head_index;
    wire [8*ROW_BITS-1:0] head_rows;
    wire [2:0] head_b0;
    wire [3:0] head_table;
    wire head_error;
    wire issue_read;
    wire return_valid;
    wire [4:0] return_index;
    wire return_error;
    wire [511:0] gather_data;
    wire bypass;
    wire bypass_sure;
    wire [4:0] load_index;
    wire load_valid;
    wire load_error;
    wire [511:0] load_data;
    wire load;
    wire release_entry;

    lcm_scoreboard #(
        .READ_ENTRIES (READ_ENTRIES),
        .BANK_ROWS    (BANK_ROWS)
    ) u_scoreboard (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (scan_en),
        .allocate         (read_accept),
        .alloc_index      (alloc_index),
        .entries_free_ge2 (entries_free_ge2),
        .empty            (scoreboard_empty),
        .write_accept     (write_accept),
        .entry_valid      (read_stage_valid),
        .entry_index      (read_stage_tag),
        .entry_rows       (read_stage_rows),
        .entry_b0         (read_stage_b0),
        .entry_table      (read_stage_entry),
        .entry_error      (read_stage_error),
        .hold_rows        (hold_rows),
        .hold_error       (hold_error),
        .write_blocked    (write_blocked),
        .head_ok          (head_ok),
        .head_index       (head_index),
        .head_rows        (head_rows),
        .head_b0          (head_b0),
        .head_table       (head_table),
        .head_error       (head_error),
        .issue_read       (issue_read),
        .issue_write      (issue_write),
        .return_valid     (return_valid),
        .return_index     (return_index),
        .return_error     (return_error),
        .return_data      (gather_data),
        .bypass           (bypass),
        .bypass_sure      (bypass_sure),
        .load_index       (load_index),
        .load_valid       (load_valid),
        .load_error       (load_error),
        .load_data        (load_data),
        .load             (load),
        .release_entry    (release_entry)
    );

    // Bank arbiter, issue registers and read tracking
    wire [7:0] bank_ce;
    wire bank_we;
    wire [8*ROW_BITS-1:0] bank_address;
    wire [511:0] bank_wdata;
    wire [2:0] gather_load;
    wire [2:0] gather_b0;

    lcm_bank_control #(
        .BANK_ROWS (BANK_ROWS)
    ) u_bank_control (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (scan_en),
        .hold_valid         (hold_valid),
        .hold_rows          (hold_rows),
        .hold_error         (hold_error),
        .write_data         (scatter_data),
        .write_blocked      (write_blocked),
        .head_ok            (head_ok),
        .head_index         (head_index),
        .head_rows          (head_rows),
        .head_b0            (head_b0),
        .head_table         (head_table),
        .head_error         (head_error),
        .issue_write        (issue_write),
        .issue_read         (issue_read),
        .bank_ce            (bank_ce),
        .bank_we            (bank_we),
        .bank_address       (bank_address),
        .bank_wdata         (bank_wdata),
        .gather_load        (gather_load),
        .gather_b0          (gather_b0),
        .gather_entry_0     (gather_entry_0),
        .gather_entry_1     (gather_entry_1),
        .gather_entry_2     (gather_entry_2),
        .return_valid       (return_valid),
        .return_index       (return_index),
        .return_error       (return_error),
        .read_stage_valid   (read_stage_valid),
        .read_stage_error   (read_stage_error),
        .read_stage_tensor  (read_stage_tensor),
        .write_stage_valid  (write_stage_valid),
        .write_stage_error  (write_stage_error),
        .write_stage_tensor (write_stage_tensor),
        .read_error_valid   (read_error_valid),
        .read_error_kind    (read_error_kind),
        .read_error_tensor  (read_error_tensor),
        .write_error_valid  (write_error_valid),
        .write_error_kind   (write_error_kind),
        .write_error_tensor (write_error_tensor)
    );

    // Memory BIST
    wire bist_ce;
    wire bist_we;
    wire [ROW_BITS-1:0] bist_addr;
    wire [63:0] bist_wdata;
    wire [511:0] bank_rdata;

    lcm_mbist #(
        .BANK_ROWS (BANK_ROWS)
    ) u_mbist (
        .clk        (clk),
        .reset      (reset),
        .start      (bist_start),
        .active     (bist_active),
        .busy       (bist_busy),
        .done       (bist_done),
        .fail       (bist_fail),
        .fail_mask  (bist_fail_mask),
        .bank_ce    (bist_ce),
        .bank_we    (bist_we),
        .bank_addr  (bist_addr),
        .bank_wdata (bist_wdata),
        .bank_rdata (bank_rdata)
    );

    // SRAM banks
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            lcm_sram_bank #(
                .BANK_ROWS (BANK_ROWS)
            ) u_bank (
                .clk         (clk),
                .ce          (bank_ce[bank]),
                .we          (bank_we),
                .addr        (bank_address[ROW_BITS*bank +: ROW_BITS]),
                .wdata       (bank_wdata[64*bank+63:64*bank]),
                .rdata       (bank_rdata[64*bank+63:64*bank]),
                .bist_active (bist_active),
                .bist_ce     (bist_ce),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_wdata  (bist_wdata)
            );
        end
    endgenerate

    // Gather network
    lcm_benes #(
        .GATHER (1)
    ) u_gather (
        .clk         (clk),
        .test_enable (scan_en),
        .data_in     (bank_rdata),
        .offer       (gather_load),
        .load        (gather_load),
        .settings    (gather_settings),
        .b0          (gather_b0),
        .data_out    (gather_data)
    );

    // Read data port
    lcm_read_data u_read_data (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (scan_en),
        .rd_valid      (rd_valid),
        .rd_ready      (rd_ready),
        .rd_error      (rd_error),
        .rd_data       (rd_data),
        .load_index    (load_index),
        .load_valid    (load_valid),
        .load_error    (load_error),
        .load_data     (load_data),
        .return_valid  (return_valid),
        .return_index  (return_index),
        .return_error  (return_error),
        .return_data   (gather_data),
        .load          (load),
        .bypass        (bypass),
        .bypass_sure   (bypass_sure),
        .release_entry (release_entry)
    );

    // Report an empty pipeline for the idle status
    assign pipeline_empty = write_port_empty & ~write_address_busy & ~bank_we & scoreboard_empty & ~read_in_valid;

endmodule
