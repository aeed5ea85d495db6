// Brunig-LCM ring node

module lcm_ring_node (
    input         ring_clock,
    input         ring_reset,
    input         in_valid,
    input  [7:0]  in_data,
    output        out_valid,
    output [7:0]  out_data,
    output        access_start,
    output        access_write,
    output [14:0] access_address,
    output [7:0]  access_wdata,
    input         access_done,
    input         access_refused,
    input  [7:0]  access_rdata
);

    localparam MODE_IGNORE = 2'd0;
    localparam MODE_FORWARD = 2'd1;
    localparam MODE_CONSUME = 2'd2;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_ACCESS = 2'd1;
    localparam STATE_RESPOND = 2'd2;

    localparam PHASE_NONE = 2'd0;
    localparam PHASE_HEADER = 2'd1;
    localparam PHASE_DATA = 2'd2;

    reg  [1:0]  mode;
    reg         last_valid;
    reg  [2:0]  length;
    reg         request_write;
    reg  [14:0] request_address;
    reg  [7:0]  request_wdata;
    reg  [1:0]  state;
    reg         response_refused;
    reg  [7:0]  response_data;
    reg  [1:0]  phase;
    reg         out_valid_reg;
    reg  [7:0]  out_data_reg;
    reg  [1:0]  new_mode;

    wire        first_byte;
    wire        is_request;
    wire        hop_zero;
    wire        sending;
    wire [1:0]  packet_mode;
    wire        forward;
    wire        consume;
    wire [7:0]  forward_data;
    wire [2:0]  byte_index;
    wire        packet_end;
    wire        length_ok;
    wire        response_go;

    // Classify the incoming byte
    assign first_byte = in_valid & ~last_valid;
    assign is_request = ~in_data[7];
    assign hop_zero = in_data[6:0] == 7'd0;

    // The line is taken from the response header until the gap after it
    assign sending = phase != PHASE_NONE;

    // Choose the mode of a new packet
    always @(*) begin
        if (sending) begin
            new_mode = MODE_IGNORE;
        end else if (is_request & hop_zero) begin
            new_mode = (state == STATE_IDLE) ? MODE_CONSUME : MODE_IGNORE;
        end else begin
            new_mode = MODE_FORWARD;
        end
    end

    assign packet_mode = first_byte ? new_mode : mode;
    assign forward = in_valid & (packet_mode == MODE_FORWARD);
    assign consume = in_valid & (packet_mode == MODE_CONSUME);

    // Decrement the hop count of a passing request
    assign forward_data = (first_byte & is_request) ? {1'b0, in_data[6:0] - 7'd1} : in_data;

    // Track packet framing
    always @(posedge ring_clock) begin
        if (ring_reset) begin
            mode <= MODE_IGNORE;
            last_valid <= 1'b1;
        end else begin
            last_valid <= in_valid;
            if (first_byte) begin
                mode <= new_mode;
            end
        end
    end

    // Count and decode the bytes of a consumed request
    assign byte_index = first_byte ? 3'd0 : length;

    always @(posedge ring_clock) begin
        if (consume) begin
            length <= (byte_index == 3'd5) ? 3'd5 : byte_index + 3'd1;
        end

        if (consume & (byte_index == 3'd1)) begin
            request_write <= in_data[7];
            request_address[14:8] <= in_data[6:0];
        end

        if (consume & (byte_index == 3'd2)) begin
            request_address[7:0] <= in_data;
        end

        if (consume & (byte_index == 3'd3)) begin
            request_wdata <= in_data;
        end
    end

    // Check the length when the request ends
    assign packet_end = ~in_valid & last_valid & (mode == MODE_CONSUME);
    assign length_ok = request_write ? (length == 3'd4) : (length == 3'd3);

    // Start a response once the line has a gap
    assign response_go = (state == STATE_RESPOND) & ~sending & ~in_valid & ~out_valid_reg;

    // Sequence access and response
    always @(posedge ring_clock) begin
        if (ring_reset) begin
            state <= STATE_IDLE;
            phase <= PHASE_NONE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (packet_end) begin
                        state <= length_ok ? STATE_ACCESS : STATE_RESPOND;
                    end
                end

                STATE_ACCESS: begin
                    if (access_done) begin
                        state <= STATE_RESPOND;
                    end
                end

                default: begin
                    if (phase == PHASE_DATA) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase

            if (response_go) begin
                phase <= PHASE_HEADER;
            end else if (phase == PHASE_HEADER) begin
                phase <= PHASE_DATA;
            end else begin
                phase <= PHASE_NONE;
            end
        end
    end

    // Hold the response
    always @(posedge ring_clock) begin
        if ((state == STATE_IDLE) & packet_end & ~length_ok) begin
            response_refused <= 1'b1;
            response_data <= 8'd0;
        end

        if ((state == STATE_ACCESS) & access_done) begin
            response_refused <= access_refused;
            response_data <= (access_refused | request_write) ? 8'd0 : access_rdata;
        end
    end

    // Drive the output stage
    always @(posedge ring_clock) begin
        if (ring_reset) begin
            out_valid_reg <= 1'b0;
        end else begin
            out_valid_reg <= forward | response_go | (phase == PHASE_HEADER);
        end
    end

    always @(posedge ring_clock) begin
        if (forward) begin
            out_data_reg <= forward_data;
        end else if (response_go) begin
            out_data_reg <= {7'b1000000, response_refused};
        end else if (phase == PHASE_HEADER) begin
            out_data_reg <= response_data;
        end
    end

    assign out_valid = out_valid_reg;
    assign out_data = out_data_reg;

    // Start the access at the edge that sees the gap after a good request
    assign access_start = (state == STATE_IDLE) & packet_end & length_ok;
    assign access_write = request_write;
    assign access_address = request_address;
    assign access_wdata = request_wdata;

endmodule
