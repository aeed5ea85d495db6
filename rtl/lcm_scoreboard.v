// Brunig-LCM scoreboard

module lcm_scoreboard #(
    parameter READ_ENTRIES = 16,
    parameter BANK_ROWS = 256
) (
    input          clk,
    input          reset,
    input          test_enable,

    input          allocate,
    output [4:0]   alloc_index,
    output         entries_free_ge2,
    output         empty,
    input          write_accept,

    input          entry_valid,
    input  [4:0]   entry_index,
    input  [8*$clog2(BANK_ROWS)-1:0] entry_rows,
    input  [2:0]   entry_b0,
    input  [3:0]   entry_table,
    input  [3:0]   entry_error,

    input  [8*$clog2(BANK_ROWS)-1:0] hold_rows,
    input  [3:0]   hold_error,
    output         write_blocked,

    output         head_ok,
    output [4:0]   head_index,
    output [8*$clog2(BANK_ROWS)-1:0] head_rows,
    output [2:0]   head_b0,
    output [3:0]   head_table,
    output         head_error,
    input          issue_read,
    input          issue_write,

    input          return_valid,
    input  [4:0]   return_index,
    input          return_error,
    input  [511:0] return_data,
    input          bypass,
    input          bypass_sure,

    output [4:0]   load_index,
    output         load_valid,
    output         load_error,
    output [511:0] load_data,
    input          load,
    input          release_entry
);

    localparam [31:0] ENTRY_COUNT = READ_ENTRIES;
    localparam [31:0] LAST_ENTRY = READ_ENTRIES - 1;
    localparam [4:0] LAST = LAST_ENTRY[4:0];
    localparam [5:0] ALL_FREE = ENTRY_COUNT[5:0];
    localparam TREE = (READ_ENTRIES > 16) ? 32 : 16;
    localparam ROW_BITS = $clog2(BANK_ROWS);
    localparam ROWS_WIDTH = 8 * ROW_BITS;
    localparam HEAD_WIDTH = ROWS_WIDTH + 8;
    localparam LOAD_WIDTH = 514;

    // Pointers and counts
    reg [4:0] alloc_pointer;
    reg [4:0] issue_pointer;
    reg [READ_ENTRIES-1:0] issue_select;
    reg [4:0] load_pointer;
    reg [READ_ENTRIES-1:0] load_select;
    reg [5:0] free_count;
    reg [7:0] writes_accepted;
    reg write_accepted_last;
    reg [7:0] writes_issued;
    reg head_ready;
    wire alloc_free = free_count != 6'd0;

    // Entry state
    reg [READ_ENTRIES-1:0] waiting;
    reg [READ_ENTRIES-1:0] qualified;
    reg [READ_ENTRIES-1:0] error_flag;
    reg [READ_ENTRIES-1:0] slot_valid;
    reg [8*READ_ENTRIES-1:0] write_lead;
    reg [ROWS_WIDTH*READ_ENTRIES-1:0] rows;
    reg [3*READ_ENTRIES-1:0] b0;
    reg [4*READ_ENTRIES-1:0] table_entry;

    // Per-entry terms
    wire [READ_ENTRIES-1:0] lead_start;
    wire [READ_ENTRIES-1:0] entry_write;
    wire [READ_ENTRIES-1:0] waiting_hold;
    wire [READ_ENTRIES-1:0] waiting_next;
    wire [READ_ENTRIES-1:0] older_now;
    wire [READ_ENTRIES-1:0] older_after_write;
    wire [READ_ENTRIES-1:0] qualified_next;
    wire [READ_ENTRIES-1:0] slot_fill;
    wire [READ_ENTRIES-1:0] entry_hit;
    wire [READ_ENTRIES-1:0] issue_select_after;

    // Balanced OR trees, node n at slice n - 1 and leaves from node TREE
    wire [2*TREE-2:0] hit_tree;
    wire [HEAD_WIDTH*(2*TREE-1)-1:0] head_tree;
    wire [LOAD_WIDTH*(2*TREE-1)-1:0] load_tree;

    // Rotate the issue select to the entry after the head
    assign issue_select_after = {issue_select[READ_ENTRIES-2:0], issue_select[READ_ENTRIES-1]};

    genvar entry;
    genvar bank;
    genvar node;
    generate
        for (entry = 0; entry < READ_ENTRIES; entry = entry + 1) begin : g_entry
            localparam [4:0] INDEX = entry;

            wire [7:0] lead;
            wire [7:0] row_equal;
            wire entry_clock;
            wire slot_enable;
            wire slot_clock;
            reg [511:0] slot;

            // Decode the next free entry and the address unit's write
            assign lead_start[entry] = alloc_free & (alloc_pointer == INDEX);
            assign entry_write[entry] = entry_valid & (entry_index == INDEX);

            // Store the address unit's result, clocked only when it arrives
            lcm_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_write[entry]),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                rows[ROWS_WIDTH*entry +: ROWS_WIDTH] <= entry_rows;
                b0[3*entry +: 3] <= entry_b0;
                table_entry[4*entry +: 4] <= entry_table;
                error_flag[entry] <= |entry_error;
            end

            // Read the order against the head write from the lead's sign
            assign lead = write_lead[8*entry+7:8*entry];
            assign older_now[entry] = ~lead[7];
            assign older_after_write[entry] = ~lead[7] | (&lead);

            // Track unissued entries whose address is done
            assign waiting_hold[entry] = waiting[entry] | entry_write[entry];
            assign waiting_next[entry] = waiting_hold[entry] & ~(issue_read & issue_select[entry]);

            // Precompute the hazard qualifier for the next cycle
            assign qualified_next[entry] = waiting_next[entry] & (issue_write ? older_after_write[entry] : older_now[entry]);

            // Compare rows bank by bank with the head write
            for (bank = 0; bank < 8; bank = bank + 1) begin : g_row
                assign row_equal[bank] = rows[ROWS_WIDTH*entry + ROW_BITS*bank +: ROW_BITS] == hold_rows[ROW_BITS*bank +: ROW_BITS];
            end
            assign entry_hit[entry] = qualified[entry] & ~error_flag[entry] & (|row_equal);

            // Capture returned data unless it goes straight out
            assign slot_fill[entry] = return_valid & ~bypass & (return_index == INDEX);

            // Enable the slot's gate without rd_ready, which comes too late for it
            // The slot also takes data that bypasses it while the output register is full, and that
            // copy is never loaded, since slot_valid follows the exact fill.
            assign slot_enable = return_valid & ~bypass_sure & (return_index == INDEX) & ~return_error;

            lcm_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (slot_enable),
                .test_enable (test_enable),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot <= return_data;
            end

            // Offer the entry to the head and load selections
            assign hit_tree[TREE-1+entry] = entry_hit[entry];
            assign head_tree[HEAD_WIDTH*(TREE-1+entry) +: HEAD_WIDTH] = {HEAD_WIDTH{issue_select[entry]}} & {rows[ROWS_WIDTH*entry +: ROWS_WIDTH], b0[3*entry+2:3*entry], table_entry[4*entry+3:4*entry], error_flag[entry]};
            assign load_tree[LOAD_WIDTH*(TREE-1+entry) +: LOAD_WIDTH] = {LOAD_WIDTH{load_select[entry]}} & {slot_valid[entry], error_flag[entry], slot};
        end

        // Pad the unused leaves
        for (entry = READ_ENTRIES; entry < TREE; entry = entry + 1) begin : g_pad
            assign hit_tree[TREE-1+entry] = 1'b0;
            assign head_tree[HEAD_WIDTH*(TREE-1+entry) +: HEAD_WIDTH] = {HEAD_WIDTH{1'b0}};
            assign load_tree[LOAD_WIDTH*(TREE-1+entry) +: LOAD_WIDTH] = {LOAD_WIDTH{1'b0}};
        end

        // Join pairs of nodes up to the root
        for (node = 1; node < TREE; node = node + 1) begin : g_node
            assign hit_tree[node-1] = hit_tree[2*node-1] | hit_tree[2*node];
            assign head_tree[HEAD_WIDTH*(node-1) +: HEAD_WIDTH] = head_tree[HEAD_WIDTH*(2*node-1) +: HEAD_WIDTH] | head_tree[HEAD_WIDTH*(2*node) +: HEAD_WIDTH];
            assign load_tree[LOAD_WIDTH*(node-1) +: LOAD_WIDTH] = load_tree[LOAD_WIDTH*(2*node-1) +: LOAD_WIDTH] | load_tree[LOAD_WIDTH*(2*node) +: LOAD_WIDTH];
        end
    endgenerate

    // Hold the head write on any overlap, unless it has an error
    assign write_blocked = hit_tree[0] & ~(|hold_error);

    // Present the head read
    assign head_ok = head_ready;
    assign head_index = issue_pointer;
    assign head_rows = head_tree[HEAD_WIDTH-1:8];
    assign head_b0 = head_tree[7:5];
    assign head_table = head_tree[4:1];
    assign head_error = head_tree[0];

    // Present the next entry to load
    assign load_index = load_pointer;
    assign load_valid = load_tree[513];
    assign load_error = load_tree[512];
    assign load_data = load_tree[511:0];

    // Present allocation and fill level
    assign alloc_index = alloc_pointer;
    assign entries_free_ge2 = free_count >= 6'd2;
    assign empty = free_count == ALL_FREE;

    // Precompute whether the next head read may issue
    wire head_stays_ok = |(issue_select & waiting_hold & older_now);
    wire head_stays_ok_after_write = |(issue_select & waiting_hold & older_after_write);
    wire next_head_ok = |(issue_select_after & waiting_hold & older_now);
    wire head_ready_next = issue_read ? next_head_ok : (issue_write ? head_stays_ok_after_write : head_stays_ok);

    // Update the control state
    always @(posedge clk) begin
        if (reset) begin
            alloc_pointer <= 5'd0;
            issue_pointer <= 5'd0;
            issue_select <= {{(READ_ENTRIES-1){1'b0}}, 1'b1};
            load_pointer <= 5'd0;
            load_select <= {{(READ_ENTRIES-1){1'b0}}, 1'b1};
            free_count <= ALL_FREE;
            writes_accepted <= 8'd0;
            write_accepted_last <= 1'b0;
            writes_issued <= 8'd0;
            head_ready <= 1'b0;
            waiting <= {READ_ENTRIES{1'b0}};
            qualified <= {READ_ENTRIES{1'b0}};
            slot_valid <= {READ_ENTRIES{1'b0}};
        end else begin
            if (allocate) begin
                alloc_pointer <= (alloc_pointer == LAST) ? 5'd0 : alloc_pointer + 5'd1;
            end

            if (issue_read) begin
                issue_pointer <= (issue_pointer == LAST) ? 5'd0 : issue_pointer + 5'd1;
                issue_select <= issue_select_after;
            end

            if (load) begin
                load_pointer <= (load_pointer == LAST) ? 5'd0 : load_pointer + 5'd1;
                load_select <= {load_select[READ_ENTRIES-2:0], load_select[READ_ENTRIES-1]};
            end

            // Select a precomputed count, since both handshakes arrive late
            if (allocate & ~release_entry) begin
                free_count <= free_count - 6'd1;
            end else if (release_entry & ~allocate) begin
                free_count <= free_count + 6'd1;
            end

            write_accepted_last <= write_accept;
            writes_accepted <= writes_accepted + {7'd0, write_accepted_last};

            if (issue_write) begin
                writes_issued <= writes_issued + 8'd1;
            end

            head_ready <= head_ready_next;
            waiting <= waiting_next;
            qualified <= qualified_next;
            slot_valid <= (slot_valid & ~({READ_ENTRIES{load}} & load_select)) | slot_fill;
        end
    end

    // Start each read's lead at the writes issued less those accepted before it
    // The count of accepted writes lags the handshake by a cycle, which keeps the late wr_valid to
    // one flop, so the last cycle's write is taken off here
    wire [7:0] start_lead = writes_issued - writes_accepted - {7'd0, write_accepted_last};
    wire [7:0] start_lead_after_write = start_lead + 8'd1;

    // Preset the next free entry's lead every cycle, which keeps the read handshake off this
    // path, and count the lead up as writes issue, so that its sign is a register
    integer index;
    always @(posedge clk) begin
        for (index = 0; index < READ_ENTRIES; index = index + 1) begin
            if (lead_start[index]) begin
                write_lead[8*index +: 8] <= issue_write ? start_lead_after_write : start_lead;
            end else if (issue_write) begin
                write_lead[8*index +: 8] <= write_lead[8*index +: 8] + 8'd1;
            end
        end
    end

endmodule
