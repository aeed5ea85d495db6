// Brunig-LCM register bridge

module lcm_register_bridge (
    input         ring_clock,
    input         ring_reset,
    input         access_start,
    input         access_write,
    input  [14:0] access_address,
    input  [7:0]  access_wdata,
    output        access_done,
    output        access_refused,
    output [7:0]  access_rdata,
    input         clk,
    input         reset,
    input         core_reset_n_synced,
    output        reg_valid,
    output        reg_write,
    output [14:0] reg_address,
    output [7:0]  reg_wdata,
    input  [7:0]  reg_rdata,
    input  [3:0]  reg_rdata_mask,
    input         reg_refused
);

    reg         request;
    reg         pending;
    reg         done;
    reg         ring_refused;
    reg  [7:0]  ring_rdata;

    reg         armed;
    reg         valid;
    reg         acknowledge;
    reg         core_write;
    reg  [14:0] core_address;
    reg  [7:0]  core_wdata;
    reg  [7:0]  core_rdata;
    reg  [3:0]  core_rdata_mask;
    reg         core_refused;

    wire        core_running;
    wire        acknowledge_seen;
    wire        request_seen;
    reg  [1:0]  request_delay;
    wire        request_late;
    wire        drop;
    wire        finish;
    wire        raise;
    wire        take;

    // Synchronize into the ring domain
    lcm_sync u_core_running_sync (
        .clk      (ring_clock),
        .data_in  (core_reset_n_synced),
        .data_out (core_running)
    );

    lcm_sync u_acknowledge_sync (
        .clk      (ring_clock),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // Synchronize into the core domain
    lcm_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Delay the synchronized request by two core cycles
    always @(posedge clk) begin
        request_delay <= {request_delay[0], request_seen};
    end

    assign request_late = request_delay[1];

    // Answer an acknowledged access as done even when the core reset is seen with it
    assign finish = request & acknowledge_seen;
    assign drop = ~core_running & ~finish & (access_start | pending | request);
    assign raise = (access_start | pending) & ~acknowledge_seen;

    // Run the ring side of the handshake
    always @(posedge ring_clock) begin
        if (ring_reset) begin
            request <= 1'b0;
            pending <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= drop | finish;

            if (drop | finish) begin
                request <= 1'b0;
                pending <= 1'b0;
            end else if (raise) begin
                request <= 1'b1;
                pending <= 1'b0;
            end else if (access_start) begin
                pending <= 1'b1;
            end
        end
    end

    // Capture the answer while the acknowledge holds it
    always @(posedge ring_clock) begin
        if (drop) begin
            ring_refused <= 1'b1;
        end else if (finish) begin
            ring_refused <= core_refused;
            ring_rdata <= core_rdata | {4'd0, core_rdata_mask};
        end
    end

    assign access_done = done;
    assign access_refused = ring_refused;
    assign access_rdata = ring_rdata;

    // Take a request only after seeing it low since reset
    assign take = request_late & armed & ~acknowledge & ~valid;

    // Run the core side of the handshake
    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (~request_late) begin
                armed <= 1'b1;
            end

            valid <= take;

            if (valid) begin
                acknowledge <= 1'b1;
            end else if (~request_late) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Sample the held request and hold the answer
    always @(posedge clk) begin
        if (take) begin
            core_write <= access_write;
            core_address <= access_address;
            core_wdata <= access_wdata;
        end

        // Hold ERROR_MASK's read-back apart, so that it joins the answer on the ring side
        // and adds no gate to the core's register read path.
        if (valid) begin
            core_rdata <= reg_rdata;
            core_rdata_mask <= reg_rdata_mask;
            core_refused <= reg_refused;
        end
    end

    assign reg_valid = valid;
    assign reg_write = core_write;
    assign reg_address = core_address;
    assign reg_wdata = core_wdata;

endmodule
