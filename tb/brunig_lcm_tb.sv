// Brunig-LCM testbench

`timescale 1ns/1ps

`include "lcm_reference_model.sv"

// Design under test: the 16 KB block, or the 8 KB derivative when BRUNIG_LCM_8K is defined
`ifdef BRUNIG_LCM_8K
`define LCM_DUT brunig_lcm_8k
`define LCM_BANK_ROWS 128
`else
`define LCM_DUT brunig_lcm
`define LCM_BANK_ROWS 256
`endif

interface lcm_bench_if;
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic         wr_valid;
  logic         wr_ready;
  logic [2:0]   wr_tensor;
  logic [1:0]   wr_view;
  logic [10:0]  wr_n;
  logic [10:0]  wr_c;
  logic [10:0]  wr_h;
  logic [10:0]  wr_w;
  logic [511:0] wr_data;

  logic         rq_valid;
  logic         rq_ready;
  logic [2:0]   rq_tensor;
  logic [1:0]   rq_view;
  logic [10:0]  rq_n;
  logic [10:0]  rq_c;
  logic [10:0]  rq_h;
  logic [10:0]  rq_w;

  logic         rd_valid;
  logic         rd_ready;
  logic         rd_error;
  logic [511:0] rd_data;

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
endinterface

package lcm_bench;
  import lcm_reference::*;

  class port_item;
    request_t   request;
    bit [511:0] data;
    longint     at;
    int         gap;
    longint     accepted;
    bit         legal;
    bit         golden;
    bit [511:0] expected;
    bit [511:0] expected_known;
    bit [511:0] result;
    bit         result_error;
    bit         delivered;
    longint     first_valid;

    function new();
      request = '0;
      data = '0;
      at = -1;
      gap = 0;
      accepted = -1;
      legal = 0;
      golden = 0;
      expected = '0;
      expected_known = '0;
      result = '0;
      result_error = 0;
      delivered = 0;
      first_valid = -1;
    endfunction
  endclass

  class ring_packet;
    bit [7:0] bytes [$];
    longint   start;

    function new();
      start = 0;
    endfunction
  endclass

  typedef request_t request_list_t [$];
  typedef bit [7:0] byte_list_t [$];

  class lcm_bench #(int BANK_ROWS = 256);
    virtual lcm_bench_if vif;

    localparam int QUADS = 8 * BANK_ROWS;
    localparam bit [10:0] QUAD_MASK = 11'(QUADS - 1);

    // The 8 KB memory holds tensor 2 at half the channel stride and four pixel rows high in rows 96 to 127,
    // and tensors 5 to 7 in rows 80 to 95, above tensor 4
    localparam bit SMALL = BANK_ROWS < 256;
    localparam int TENSOR2_ROWS = SMALL ? 4 : 7;

    // BIST ends within 880 cycles of its length (6,000 at 256 rows), and polls give up 1,000 cycles after that
    localparam int BIST_CYCLES = BIST_CYCLES_PER_ROW * BANK_ROWS;
    localparam int BIST_END_LIMIT = BIST_CYCLES + 880;
    localparam int BIST_POLL_LIMIT = BIST_END_LIMIT + 1000;

    localparam bit [14:0] CONTROL = 15'h0000;
    localparam bit [14:0] STATUS = 15'h0001;
    localparam bit [14:0] ERROR_KIND = 15'h0002;
    localparam bit [14:0] ERROR_TENSOR = 15'h0003;
    localparam bit [14:0] BIST_FAIL = 15'h0004;
    localparam bit [14:0] ERROR_COUNT = 15'h0005;
    localparam bit [14:0] ERROR_MASK = 15'h0006;

    localparam int RESPONSE_DONE = 0;
    localparam int RESPONSE_REFUSED = 1;
    localparam int RESPONSE_NONE = 2;

    string       test_name;
    int unsigned seed;
    real         period_ns;
    bit          verbose;

    // Model and bench state
    lcm_reference_model #(BANK_ROWS) model;
    bit          checking;
    int          mismatches;
    int          checks;
    string       phase;
    event        tick_done;
    logic        rst_at_edge;

    bit          seen_wr_ready;
    bit          seen_rq_ready;
    bit          seen_rd_valid;
    bit          seen_rd_error;
    bit [511:0]  seen_rd_data;

    port_item    write_queue [$];
    port_item    read_queue [$];
    port_item    current_write;
    port_item    current_read;
    port_item    in_flight [$];
    int          rd_ready_mode;
    int          rd_ready_permille;

    int          shape [8];
    bit          golden_enabled;
    bit [15:0]   golden [2048][4];
    bit          golden_known [2048][4];
    int          golden_checks;

    longint      write_accepts;
    longint      read_accepts;
    longint      data_transfers;
    longint      error_reads_seen;
    longint      first_ready_after_reset;
    bit          watch_first_ready;
    int          resets_handled;

    // Ring state
    longint      ring_cycle;
    bit          ring_on_clk;
    ring_packet  received [$];
    ring_packet  assembling;
    longint      ring_last_sent;
    longint      ring_worst_response;
    int          ring_requests;

    // Reporting
    function automatic void fail(string what);
      mismatches++;
      if (mismatches <= 40) begin
        $display("MISMATCH cycle %0d test %s phase %s: %s", (model != null) ? model.cycle : 0, test_name, phase, what);
      end
      if (mismatches == 40) begin
        $display("further mismatches are counted only");
      end
    endfunction

    function automatic void check_bit(string name, bit expected, logic seen);
      checks++;
      if ($isunknown(seen) || seen !== expected) begin
        fail($sformatf("%s expected %0b seen %b", name, expected, seen));
      end
    endfunction

    function automatic string request_text(request_t r);
      return $sformatf("T%0d view %0d (n %0d c %0d h %0d w %0d)", r.tensor, r.view, r.n, r.c, r.h, r.w);
    endfunction

    // Element location in quad address space, from the coordinates alone
    function automatic void element_location(descriptor_t d, request_t r, int e, output bit [10:0] quad,
                                             output int lane);
      bit [10:0] c;
      bit [10:0] w;
      bit [10:0] c_quad;
      bit [10:0] w_quad;
      c = r.c;
      w = r.w;
      case (r.view)
        2'd0: c = r.c + 11'(e);
        2'd1: w = r.w + 11'(e);
        default: begin
          c = r.c + 11'(e % 4);
          w = r.w + 11'(e / 4);
        end
      endcase
      if (d.layout == 2'd1) begin
        lane = int'(w[1:0]);
        c_quad = c;
        w_quad = w >> 2;
      end else begin
        lane = int'(c[1:0]);
        c_quad = c >> 2;
        w_quad = w;
      end
      quad = (11'({d.base_row, 3'b000}) + 11'(r.n * d.stride_n) + 11'(r.h * d.stride_h) + 11'(w_quad * d.stride_w) +
              11'(c_quad * d.stride_c)) & QUAD_MASK;
    endfunction

    function automatic bit [15:0] element_value(int generation, bit [10:0] quad, int lane);
      bit [31:0] x;
      x = (32'(generation) * 32'h9E3779B1) ^ (32'(quad) * 32'h85EBCA77) ^ (32'(lane + 1) * 32'hC2B2AE3D);
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      return x[15:0];
    endfunction

    // True when the request's table entry takes each element to its own lane, so element values can be followed
    function automatic bit routes_correctly(request_t r);
      descriptor_t d;
      table_entry_t entry;
      d = model.descriptors[r.tensor];
      entry = model.table_entries[(r.view == 2'd0) ? d.entry_c : (r.view == 2'd1) ? d.entry_w : d.entry_b];
      return routes_pattern(r.view == 2'd2 && d.layout == 2'd1, entry.switches, entry.pattern);
    endfunction

    function automatic bit [511:0] tensor_data(request_t r, int generation);
      bit [511:0] data;
      bit [10:0] quad;
      int lane;
      for (int e = 0; e < 32; e++) begin
        element_location(model.descriptors[r.tensor], r, e, quad, lane);
        data[16 * e +: 16] = element_value(generation, quad, lane);
      end
      return data;
    endfunction

    function automatic void forget_golden();
      for (int q = 0; q < 2048; q++) begin
        for (int j = 0; j < 4; j++) begin
          golden_known[q][j] = 0;
        end
      end
    endfunction

    // Per-cycle step: the model takes the rising edge just passed
    task automatic tick();
      bit write_handshake;
      bit read_handshake;
      bit data_handshake;
      bit [10:0] quad;
      int lane;
      port_item item;
      request_t write_request;
      request_t read_request;
      bit [511:0] known;

      write_handshake = (vif.wr_valid === 1'b1) && seen_wr_ready;
      read_handshake = (vif.rq_valid === 1'b1) && seen_rq_ready;
      data_handshake = seen_rd_valid && (vif.rd_ready === 1'b1);
      write_request = {vif.wr_tensor, vif.wr_view, vif.wr_n, vif.wr_c, vif.wr_h, vif.wr_w};
      read_request = {vif.rq_tensor, vif.rq_view, vif.rq_n, vif.rq_c, vif.rq_h, vif.rq_w};

      // Bench bookkeeping of the transfers at this edge, the read first
      if (read_handshake) begin
        read_accepts++;
        if (current_read != null) begin
          current_read.accepted = model.cycle;
          if (golden_enabled && model.address(read_request).error == 0 && routes_correctly(read_request)) begin
            current_read.golden = 1;
            for (int e = 0; e < 32; e++) begin
              element_location(model.descriptors[read_request.tensor], read_request, e, quad, lane);
              current_read.expected[16 * e +: 16] = golden[quad][lane];
              current_read.expected_known[16 * e +: 16] = golden_known[quad][lane] ? 16'hFFFF : 16'h0000;
            end
          end
          in_flight.push_back(current_read);
          current_read = null;
        end
      end
      if (write_handshake) begin
        write_accepts++;
        if (current_write != null) begin
          current_write.accepted = model.cycle;
          if (golden_enabled && model.address(write_request).error == 0) begin
            for (int e = 0; e < 32; e++) begin
              element_location(model.descriptors[write_request.tensor], write_request, e, quad, lane);
              golden[quad][lane] = vif.wr_data[16 * e +: 16];
              golden_known[quad][lane] = routes_correctly(write_request);
            end
          end
          current_write = null;
        end
      end
      if (data_handshake) begin
        data_transfers++;
        if (seen_rd_error) begin
          error_reads_seen++;
        end
        if (in_flight.size() == 0) begin
          fail("read data left the port with no read in flight");
        end else begin
          item = in_flight.pop_front();
          item.delivered = 1;
          item.result = seen_rd_data;
          item.result_error = seen_rd_error;
          if (item.golden) begin
            golden_checks++;
            known = item.expected_known;
            if (seen_rd_error) begin
              fail($sformatf("%s returned rd_error for a legal read", request_text(item.request)));
            end else if (((seen_rd_data ^ item.expected) & known) != 0) begin
              fail($sformatf("%s returned data other than the last older write", request_text(item.request)));
            end
          end
          if (item.legal && seen_rd_error) begin
            fail($sformatf("%s was meant to be legal and returned rd_error", request_text(item.request)));
          end
        end
      end

      model.clock_edge(rst_at_edge, write_handshake, write_request, vif.wr_data, read_handshake, read_request,
                       data_handshake);

      // Requests in flight are lost once per core reset
      if (model.resets != resets_handled) begin
        resets_handled = model.resets;
        in_flight.delete();
        if (golden_enabled) begin
          forget_golden();
        end
        watch_first_ready = 1;
        first_ready_after_reset = -1;
        foreach (write_queue[i]) begin
          write_queue[i].legal = 0;
        end
        foreach (read_queue[i]) begin
          read_queue[i].legal = 0;
        end
        if (current_write != null) begin
          current_write.legal = 0;
        end
        if (current_read != null) begin
          current_read.legal = 0;
        end
      end

      // Outputs of the cycle that has just begun
      seen_wr_ready = (vif.wr_ready === 1'b1);
      seen_rq_ready = (vif.rq_ready === 1'b1);
      seen_rd_valid = (vif.rd_valid === 1'b1);
      seen_rd_error = (vif.rd_error === 1'b1);
      seen_rd_data = vif.rd_data;

      if (watch_first_ready && !model.in_reset() && (seen_wr_ready || seen_rq_ready)) begin
        first_ready_after_reset = model.cycle;
        watch_first_ready = 0;
      end

      if (model.cycle == 8) begin
        checking = 1;
      end
      if (verbose) begin
        $display("cycle %0d: wr %b/%b rq %b/%b rd %b/%b err %b | model wr %b rq %b rd %b alloc %0d skid %0d",
                 model.cycle, vif.wr_valid, vif.wr_ready, vif.rq_valid, vif.rq_ready, vif.rd_valid, vif.rd_ready, vif.rd_error,
                 model.wr_ready(), model.rq_ready(), model.rd_valid(), model.reads.size(), model.skid.size());
        $display("    %s", model.pipeline_text());
      end

      if (checking) begin
        // Read entries are counted once, from the first fall of rq_ready
        if (model.calibrating && model.rq_ready() && !seen_rq_ready && !model.block_pending && !model.in_reset() &&
            model.allocated_before > 0) begin
          model.read_entries = model.allocated_before + 1;
          model.rq_ready_reg = 0;
          model.calibrating = 0;
          $display("[%0t] READ_ENTRIES seen as %0d", $time, model.read_entries);
          if (model.read_entries < MIN_READ_ENTRIES || model.read_entries > MAX_READ_ENTRIES) begin
            fail($sformatf("READ_ENTRIES %0d outside 12 to 32", model.read_entries));
          end
        end

        // Configuration state entered or left at a cycle seen at the ports
        if (model.block_pending && !seen_wr_ready && !seen_rq_ready && (model.wr_ready() || model.rq_ready())) begin
          if (verbose) begin
            $display("[%0t] readies fell for configuration at cycle %0d", $time, model.cycle);
          end
          model.enter_block();
        end
        if (model.release_pending && (seen_wr_ready || seen_rq_ready) && !model.wr_ready() && !model.rq_ready()) begin
          if (verbose) begin
            $display("[%0t] readies rose at cycle %0d", $time, model.cycle);
          end
          if (model.bist_busy) begin
            model.bist_finish();
          end
          model.leave_block();
        end

        check_bit("wr_ready", model.wr_ready(), vif.wr_ready);
        check_bit("rq_ready", model.rq_ready(), vif.rq_ready);
        check_bit("rd_valid", model.rd_valid(), vif.rd_valid);
        check_bit("rd_error", model.rd_error(), vif.rd_error);
        if (model.rd_valid() && vif.rd_valid === 1'b1) begin
          known = model.rd_known();
          if ((((vif.rd_data ^ model.rd_data()) & known) != 0) || $isunknown(vif.rd_data & known)) begin
            fail($sformatf("rd_data of %s differs from the model in elements %s", request_text(model.reads[0].request),
                           differing_elements(vif.rd_data, model.rd_data(), known)));
          end
        end
      end

      if (seen_rd_valid && in_flight.size() > 0) begin
        if (in_flight[0].first_valid < 0) begin
          in_flight[0].first_valid = model.cycle;
        end
      end

      drive_ports();
      -> tick_done;
    endtask

    function automatic string differing_elements(bit [511:0] seen, bit [511:0] expected, bit [511:0] known);
      string text;
      int count;
      text = "";
      count = 0;
      for (int e = 0; e < 32; e++) begin
        if (((seen[16 * e +: 16] ^ expected[16 * e +: 16]) & known[16 * e +: 16]) != 0) begin
          if (count < 4) begin
            text = {text, $sformatf(" %0d (%h, model %h)", e, seen[16 * e +: 16], expected[16 * e +: 16])};
          end
          count++;
        end
      end
      return $sformatf("%s, %0d in all", text, count);
    endfunction

    function automatic void set_write_request(request_t r);
      vif.wr_tensor = r.tensor;
      vif.wr_view = r.view;
      vif.wr_n = r.n;
      vif.wr_c = r.c;
      vif.wr_h = r.h;
      vif.wr_w = r.w;
    endfunction

    function automatic void set_read_request(request_t r);
      vif.rq_tensor = r.tensor;
      vif.rq_view = r.view;
      vif.rq_n = r.n;
      vif.rq_c = r.c;
      vif.rq_h = r.h;
      vif.rq_w = r.w;
    endfunction

    // Port drivers: a request is held until its transfer
    task automatic drive_ports();
      port_item item;
      if (current_write == null) begin
        vif.wr_valid = 0;
        if (write_queue.size() > 0 && write_queue[0].gap > 0) begin
          write_queue[0].gap--;
        end else if (write_queue.size() > 0 && (write_queue[0].at < 0 || write_queue[0].at <= model.cycle)) begin
          item = write_queue.pop_front();
          current_write = item;
          vif.wr_valid = 1;
          set_write_request(item.request);
          vif.wr_data = item.data;
        end else begin
          set_write_request(request_t'({$urandom, $urandom}));
          vif.wr_data = {16{$urandom}};
        end
      end
      if (current_read == null) begin
        vif.rq_valid = 0;
        if (read_queue.size() > 0 && read_queue[0].gap > 0) begin
          read_queue[0].gap--;
        end else if (read_queue.size() > 0 && (read_queue[0].at < 0 || read_queue[0].at <= model.cycle)) begin
          item = read_queue.pop_front();
          current_read = item;
          vif.rq_valid = 1;
          set_read_request(item.request);
        end else begin
          set_read_request(request_t'({$urandom, $urandom}));
        end
      end
      case (rd_ready_mode)
        0: vif.rd_ready = 1;
        1: vif.rd_ready = ($urandom_range(999) < rd_ready_permille);
        default: vif.rd_ready = 0;
      endcase
    endtask

    // Clocked processes of the bench
    task automatic sample_reset();
      forever begin
        @(posedge vif.clk);
        rst_at_edge = vif.rst_n;
      end
    endtask

    task automatic cycle_loop();
      forever begin
        @(negedge vif.clk);
        tick();
      end
    endtask

    // Edges of the ring domain's clock, which is clk in scan mode
    task automatic ring_rise();
      if (ring_on_clk) begin
        @(posedge vif.clk);
      end else begin
        @(posedge vif.ring_clk);
      end
    endtask

    task automatic ring_fall();
      if (ring_on_clk) begin
        @(negedge vif.clk);
      end else begin
        @(negedge vif.ring_clk);
      end
    endtask

    task automatic ring_count();
      forever begin
        ring_rise();
        ring_cycle++;
      end
    endtask

    // Collects the packets on ring_out
    task automatic ring_monitor();
      forever begin
        ring_fall();
      if (vif.ring_out_valid === 1'b1) begin
        if (assembling == null) begin
          assembling = new();
          assembling.start = ring_cycle;
        end
        assembling.bytes.push_back(vif.ring_out_data);
      end else begin
        if ($isunknown(vif.ring_out_valid) && vif.ring_rst_n === 1'b1 && ring_cycle > 20) begin
          fail("ring_out_valid is unknown");
        end
        if (assembling != null) begin
          received.push_back(assembling);
          assembling = null;
        end
      end
      end
    endtask

    // Request building
    function automatic request_t make_request(int tensor, int view, int n, int c, int h, int w);
      request_t r;
      r.tensor = 3'(tensor);
      r.view = 2'(view);
      r.n = 11'(n);
      r.c = 11'(c);
      r.h = 11'(h);
      r.w = 11'(w);
      return r;
    endfunction

    function automatic port_item push_write(request_t r, bit [511:0] data, bit legal = 1, longint at = -1);
      port_item item;
      item = new();
      item.request = r;
      item.data = data;
      item.legal = legal;
      item.at = at;
      if (legal && model.address(r).error != 0) begin
        fail($sformatf("bench setup: write %s meant to be legal has error %h", request_text(r), model.address(r).error));
      end
      write_queue.push_back(item);
      return item;
    endfunction

    function automatic port_item push_read(request_t r, bit legal = 1, longint at = -1);
      port_item item;
      item = new();
      item.request = r;
      item.legal = legal;
      item.at = at;
      if (legal && model.address(r).error != 0) begin
        fail($sformatf("bench setup: read %s meant to be legal has error %h", request_text(r), model.address(r).error));
      end
      read_queue.push_back(item);
      return item;
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(tick_done);
    endtask

    task automatic drain(int limit = 20000);
      int waited;
      waited = 0;
      while ((write_queue.size() > 0 || read_queue.size() > 0 || current_write != null || current_read != null ||
              !model.empty() || in_flight.size() > 0) && waited < limit) begin
        @(tick_done);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d writes and %0d reads queued, %0d reads in flight)",
                       limit, write_queue.size(), read_queue.size(), in_flight.size()));
        write_queue.delete();
        read_queue.delete();
      end
      wait_cycles(2);
    endtask

    // Standard tensors
    function automatic descriptor_t tensor_descriptor(int t);
      descriptor_t d;
      d = '0;
      d.valid = 1;
      case (t)
        0: begin
          d.base_row = 0;
          d.layout = LAYOUT_NHWC;
          d.stride_n = 128;
          d.stride_c = 1;
          d.stride_h = 32;
          d.stride_w = 4;
          d.mask0 = 8'h01;
          d.mask1 = 8'h02;
          d.entry_c = 0;
          d.entry_b = 6;
        end
        1: begin
          d.base_row = 16;
          d.layout = LAYOUT_NCHW;
          d.stride_n = 128;
          d.stride_c = 16;
          d.stride_h = 2;
          d.stride_w = 1;
          d.mask1 = 8'h02;
          d.mask2 = 8'h04;
          d.entry_w = 2;
          d.entry_b = 5;
        end
        2: begin
          d.base_row = SMALL ? 96 : 128;
          d.layout = LAYOUT_BLOCKED;
          d.stride_n = SMALL ? 256 : 512;
          d.stride_c = SMALL ? 32 : 64;
          d.stride_h = 7;
          d.stride_w = 1;
          d.mask0 = SMALL ? 8'h08 : 8'h10;
          d.mask1 = SMALL ? 8'h10 : 8'h20;
          d.mask2 = SMALL ? 8'h04 : 8'h08;
          d.entry_c = 6;
          d.entry_b = 4;
        end
        3: begin
          d.base_row = 32;
          d.layout = LAYOUT_NHWC;
          d.stride_n = 32;
          d.stride_c = 1;
          d.stride_h = 16;
          d.stride_w = 2;
          d.mask0 = 8'h01;
          d.entry_c = 0;
          d.entry_b = 7;
        end
        4: begin
          d.base_row = 48;
          d.layout = LAYOUT_NHWC;
          d.stride_n = 256;
          d.stride_c = 1;
          d.stride_h = 128;
          d.stride_w = 16;
          d.mask0 = 8'h06;
          d.mask1 = 8'h08;
          d.mask2 = 8'h02;
          d.entry_c = 0;
          d.entry_b = 8;
        end
        default: begin
          d.base_row = SMALL ? 80 : 192;
          d.layout = LAYOUT_NHWC;
          d.stride_n = 128;
          d.stride_c = 1;
          d.stride_h = 64;
          d.stride_w = 8;
          d.mask0 = 8'h01;
          d.mask1 = 8'h02;
          d.mask2 = 8'h04;
          d.entry_c = 9;
          d.entry_b = 3;
        end
      endcase
      return d;
    endfunction

    function automatic bit [23:0] bit_pattern(int which);
      int bank [8];
      for (int k = 0; k < 8; k++) begin
        case (which)
          16: bank[k] = (((k >> 0) & 1) << 2) | (((k >> 2) & 1) << 1) | ((k >> 1) & 1);
          8: bank[k] = (((k >> 1) & 1) << 2) | ((k & 1) << 1) | ((k >> 2) & 1);
          64: bank[k] = ((k & 1) << 2) | (((k >> 2) & 1) << 1) | ((k & 1) ^ ((k >> 1) & 1));
          2: bank[k] = (2 * k) % 8;
          default: bank[k] = k;
        endcase
      end
      return pattern_of(bank);
    endfunction

    function automatic table_entry_t standard_entry(int e);
      table_entry_t entry;
      entry = '0;
      entry.valid = 1;
      case (e)
        6: entry.pattern = bit_pattern(16);
        7: entry.pattern = bit_pattern(8);
        8: entry.pattern = bit_pattern(64);
        9: entry.pattern = IDENTITY_PATTERN;
        default: entry.pattern = bit_pattern(2);
      endcase
      if (e == 9) begin
        entry.switches = '1;
      end else if (e == 10) begin
        entry.switches = '0;
      end else begin
        entry.switches = route_pattern(0, entry.pattern);
        if (!routes_pattern(0, entry.switches, entry.pattern)) begin
          fail($sformatf("bench setup: the router missed the pattern of entry %0d", e));
        end
      end
      return entry;
    endfunction

    // Vectors that cover a tensor of a standard shape, given by the tensor's entry in shape
    function automatic request_list_t tensor_vectors(int t, int view);
      request_list_t list;
      case (shape[t])
        0: begin
          for (int h = 0; h < 4; h++) begin
            for (int i = 0; i < 4; i++) begin
              list.push_back(view == VIEW_B ? make_request(0, VIEW_B, 0, 4 * i, h, 0) :
                                              make_request(0, VIEW_C, 0, 0, h, 2 * i));
            end
          end
        end
        1: begin
          if (view == VIEW_B) begin
            for (int c = 0; c < 8; c += 4) begin
              for (int h = 0; h < 8; h++) begin
                list.push_back(make_request(1, VIEW_B, 0, c, h, 0));
              end
            end
          end else begin
            for (int c = 0; c < 8; c++) begin
              for (int h = 0; h < 8; h += 4) begin
                list.push_back(make_request(1, VIEW_W, 0, c, h, 0));
              end
            end
          end
        end
        2: begin
          if (view == VIEW_B) begin
            for (int c = 0; c < 32; c += 4) begin
              for (int p = 0; p < TENSOR2_ROWS; p++) begin
                list.push_back(make_request(2, VIEW_B, 0, c, p, p));
              end
            end
          end else begin
            for (int h = 0; h < TENSOR2_ROWS; h++) begin
              for (int w = 0; w < 7; w++) begin
                list.push_back(make_request(2, VIEW_C, 0, 0, h, w));
              end
            end
          end
        end
        3: begin
          for (int h = 0; h < 2; h++) begin
            for (int i = 0; i < 2; i++) begin
              list.push_back(view == VIEW_B ? make_request(3, VIEW_B, 0, 4 * i, h, 0) :
                                              make_request(3, VIEW_C, 0, 0, h, 4 * i));
            end
          end
        end
        4: begin
          for (int h = 0; h < 2; h++) begin
            if (view == VIEW_B) begin
              for (int c = 0; c < 64; c += 4) begin
                list.push_back(make_request(4, VIEW_B, 0, c, h, 0));
              end
            end else begin
              for (int w = 0; w < 8; w++) begin
                for (int c = 0; c < 64; c += 32) begin
                  list.push_back(make_request(4, VIEW_C, 0, c, h, w));
                end
              end
            end
          end
        end
        default: begin
          for (int h = 0; h < 2; h++) begin
            for (int i = 0; i < 8; i++) begin
              list.push_back(view == VIEW_B ? make_request(t, VIEW_B, 0, 4 * i, h, 0) :
                                              make_request(t, VIEW_C, 0, 0, h, i));
            end
          end
        end
      endcase
      foreach (list[i]) begin
        list[i].tensor = 3'(t);
      end
      return list;
    endfunction

    function automatic int own_view(int t);
      return (shape[t] == 1) ? VIEW_W : VIEW_C;
    endfunction

    // Ring master
    task automatic ring_send(byte_list_t packet);
      foreach (packet[i]) begin
        ring_fall();
        vif.ring_in_valid = 1;
        vif.ring_in_data = packet[i];
      end
      ring_fall();
      vif.ring_in_valid = 0;
      vif.ring_in_data = 8'($urandom);
      ring_last_sent = ring_cycle;
    endtask

    // Waits for the next packet on ring_out, null after the time-out
    task automatic ring_wait_packet(int timeout_cycles, output ring_packet packet);
      packet = null;
      repeat (timeout_cycles) begin
        ring_rise();
        if (received.size() > 0) begin
          packet = received.pop_front();
          return;
        end
      end
    endtask

    task automatic ring_transfer(byte_list_t packet, output int status, output bit [7:0] value,
                                 input int timeout_cycles = 300);
      ring_packet response;
      if (received.size() > 0) begin
        fail($sformatf("ring: %0d packets arrived with no request", received.size()));
        received.delete();
      end
      ring_send(packet);
      ring_requests++;
      ring_wait_packet(timeout_cycles, response);
      status = RESPONSE_NONE;
      value = 0;
      if (response != null) begin
        if (response.start - ring_last_sent > ring_worst_response) begin
          ring_worst_response = response.start - ring_last_sent;
        end
        if (response.bytes.size() != 2 || response.bytes[0][7] != 1'b1 || response.bytes[0][1]) begin
          fail($sformatf("ring: malformed response of %0d bytes, first %h", response.bytes.size(), response.bytes[0]));
        end else begin
          status = int'(response.bytes[0][0]);
          value = response.bytes[1];
          if (status == RESPONSE_REFUSED && value != 0) begin
            fail($sformatf("ring: refusal carries data %h", value));
          end
        end
      end
    endtask

    function automatic byte_list_t request_packet(bit write, bit [14:0] address, bit [7:0] data, int hops = 0);
      byte_list_t packet;
      packet.push_back({1'b0, 7'(hops)});
      packet.push_back({write, address[14:8]});
      packet.push_back(address[7:0]);
      if (write) begin
        packet.push_back(data);
      end
      return packet;
    endfunction

    function automatic string status_text(int status);
      return (status == RESPONSE_DONE) ? "done" : (status == RESPONSE_REFUSED) ? "refused" : "no response";
    endfunction

    // Register write with the model's expectation and effects
    task automatic reg_write(bit [14:0] address, bit [7:0] data, int expected = -1);
      int status;
      bit [7:0] value;
      bit table_write;
      bit descriptor_write;
      bit was_configure;
      table_write = address >= 15'h1000 && address <= 15'h11FF;
      descriptor_write = address >= 15'h0100 && address <= 15'h017F;
      if (expected < 0) begin
        if (!model.mapped(address) || model.in_reset()) begin
          expected = RESPONSE_REFUSED;
        end else if ((table_write || descriptor_write || (address == CONTROL && data[1])) && !model.idle()) begin
          expected = RESPONSE_REFUSED;
        end else begin
          expected = RESPONSE_DONE;
        end
      end
      was_configure = model.configure;
      if (expected == RESPONSE_DONE && address == CONTROL) begin
        if (data[0] && !model.configure) begin
          model.block_pending = 1;
        end
        if (!data[0] && model.configure) begin
          model.release_pending = 1;
        end
      end
      ring_transfer(request_packet(1, address, data), status, value);
      if (status != expected) begin
        fail($sformatf("ring write %h = %h: expected %s, seen %s", address, data, status_text(expected),
                       status_text(status)));
      end
      if (status == RESPONSE_DONE && value != 0) begin
        fail($sformatf("ring write %h: response data %h", address, value));
      end
      if (status != RESPONSE_DONE) begin
        model.block_pending = 0;
        model.release_pending = 0;
        return;
      end

      // Effects of a completed write
      if (descriptor_write) begin
        model.write_descriptor_byte((address - 15'h0100) / 16, (address - 15'h0100) % 16, data);
      end
      if (table_write) begin
        model.write_table_byte((address - 15'h1000) / 32, (address - 15'h1000) % 32, data);
      end
      if (address == ERROR_KIND || address == ERROR_TENSOR) begin
        model.clear_errors();
      end
      if (address == ERROR_MASK) begin
        model.write_error_mask(data);
      end
      if (address == CONTROL) begin
        if (model.block_pending) begin
          if (model.wr_ready() || model.rq_ready()) begin
            fail("readies still high when the write of configure = 1 was answered");
          end
          model.enter_block();
        end

        // A BIST start with configure cleared leaves the readies low until BIST ends
        if (data[1]) begin
          model.bist_start();
          forget_golden();
        end
        if (model.release_pending) begin
          if (model.bist_busy) begin
            model.configure = 0;
          end else begin
            if (model.wr_ready_condition && model.rq_ready_condition) begin
              fail("readies still low when the write of configure = 0 was answered");
            end
            model.leave_block();
          end
        end
      end
    endtask

    task automatic reg_read(bit [14:0] address, output bit [7:0] value, input int expected = -1);
      int status;
      if (expected < 0) begin
        expected = (!model.mapped(address) || model.in_reset()) ? RESPONSE_REFUSED : RESPONSE_DONE;
      end
      ring_transfer(request_packet(0, address, 8'h00), status, value);
      if (status != expected) begin
        fail($sformatf("ring read %h: expected %s, seen %s", address, status_text(expected), status_text(status)));
      end
    endtask

    // Register read checked against the model
    task automatic reg_check(bit [14:0] address, string what = "");
      bit [7:0] value;
      bit [7:0] expected;
      bit [7:0] settled;
      settled = model.error_count_settled();
      reg_read(address, value);
      expected = model.register_value(address);
      if (address == ERROR_TENSOR) begin
        if (model.first_error_tensors() == 0) begin
          if (value != 0) begin
            fail($sformatf("ERROR_TENSOR %h with no error since the clear", value));
          end
        end else if (!value[7] || value[6:3] != 0 || !model.first_error_tensors()[value[2:0]]) begin
          fail($sformatf("ERROR_TENSOR %h, expected valid with a tensor of %b", value, model.first_error_tensors()));
        end
      end else if (address == ERROR_COUNT) begin
        // Errors still in the pipeline may be recorded before or after the read
        if (value < settled || value > expected) begin
          fail($sformatf("ERROR_COUNT %s read %0d, expected %0d to %0d", what, value, settled, expected));
        end
      end else if (value != expected) begin
        fail($sformatf("register %h %s read %h, expected %h", address, what, value, expected));
      end
    endtask

    task automatic enter_config();
      bit [7:0] value;
      int polls;
      reg_write(CONTROL, 8'h01);
      polls = 0;
      do begin
        reg_read(STATUS, value);
        polls++;
      end while (!value[0] && polls < 200);
      if (!value[0]) begin
        fail("idle did not rise in the configuration state");
      end else if (!model.idle()) begin
        fail($sformatf("idle rose with %0d reads and %0d writes still in flight", model.reads.size(),
                       model.writes_in_flight()));
      end
    endtask

    task automatic leave_config();
      reg_write(CONTROL, 8'h00);
    endtask

    // Writes the bytes that differ from what the model holds
    task automatic program_descriptor(int t, descriptor_t d);
      bit [7:0] wanted [16];
      descriptor_t held;
      held = model.descriptors[t];
      model.descriptors[t] = d;
      for (int i = 0; i < 15; i++) begin
        wanted[i] = model.descriptor_byte(t, i);
      end
      model.descriptors[t] = held;
      for (int i = 0; i < 15; i++) begin
        if (i != 1 && wanted[i] != model.descriptor_byte(t, i)) begin
          reg_write(15'h0100 + 15'(16 * t + i), wanted[i]);
        end
      end
      if (wanted[1] != model.descriptor_byte(t, 1)) begin
        reg_write(15'h0100 + 15'(16 * t + 1), wanted[1]);
      end
    endtask

    task automatic program_entry(int e, table_entry_t entry);
      bit [7:0] wanted [22];
      table_entry_t held;
      held = model.table_entries[e];
      model.table_entries[e] = entry;
      for (int i = 0; i < 22; i++) begin
        wanted[i] = model.table_byte(e, i);
      end
      model.table_entries[e] = held;
      for (int i = 0; i < 22; i++) begin
        if (wanted[i] != model.table_byte(e, i)) begin
          reg_write(15'h1000 + 15'(32 * e + i), wanted[i]);
        end
      end
    endtask

    // Programs the standard tensors of a mask, with the entries that they name
    task automatic setup_tensors(bit [7:0] tensors);
      bit [15:0] entries;
      descriptor_t d;
      phase = "setup";
      entries = 0;
      for (int t = 0; t < 8; t++) begin
        if (tensors[t]) begin
          d = tensor_descriptor(t);
          entries[d.entry_c] = 1;
          entries[d.entry_b] = 1;
        end
      end
      enter_config();
      for (int e = 6; e < 11; e++) begin
        if (entries[e]) begin
          program_entry(e, standard_entry(e));
        end
      end
      for (int t = 0; t < 8; t++) begin
        if (tensors[t]) begin
          program_descriptor(t, tensor_descriptor(t));
        end
      end
      leave_config();
      check_rows_apart(tensors);
    endtask

    // Fails when two of the tensors in a mask use one row of a bank, since their matrices differ
    function automatic void check_rows_apart(bit [7:0] tensors);
      int owner [8][256];
      request_list_t list;
      access_t a;
      int row;
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < 256; r++) begin
          owner[b][r] = -1;
        end
      end
      for (int t = 0; t < 8; t++) begin
        if (tensors[t]) begin
          list = tensor_vectors(t, own_view(t));
          list = {list, tensor_vectors(t, VIEW_B)};
          foreach (list[i]) begin
            a = model.address(list[i]);
            for (int b = 0; b < 8; b++) begin
              row = int'(a.rows[8 * b +: 8]);
              if (a.error == 0 && owner[b][row] >= 0 && owner[b][row] != t) begin
                fail($sformatf("bench setup: tensors %0d and %0d share row %0d of bank %0d", owner[b][row], t, row, b));
              end else if (a.error == 0) begin
                owner[b][row] = t;
              end
            end
          end
        end
      end
    endfunction

    task automatic prefill(bit [7:0] tensors, int generation);
      request_list_t list;
      port_item item;
      phase = "prefill";
      for (int t = 0; t < 8; t++) begin
        if (tensors[t]) begin
          list = tensor_vectors(t, own_view(t));
          foreach (list[i]) begin
            item = push_write(list[i], tensor_data(list[i], generation));
          end
        end
      end
      drain();
    endtask

    // Reads every vector of a tensor in a view and checks it against the written values
    task automatic read_tensor(int t, int view);
      request_list_t list;
      port_item item;
      list = tensor_vectors(t, view);
      foreach (list[i]) begin
        item = push_read(list[i]);
      end
    endtask

    task automatic write_tensor(int t, int view, int generation);
      request_list_t list;
      port_item item;
      list = tensor_vectors(t, view);
      foreach (list[i]) begin
        item = push_write(list[i], tensor_data(list[i], generation));
      end
    endtask

    function automatic void check_vector(port_item item, bit [511:0] expected, string what);
      checks++;
      if (!item.delivered) begin
        fail($sformatf("%s: %s was not delivered", what, request_text(item.request)));
      end else if (item.result !== expected) begin
        fail($sformatf("%s: %s returned other data than expected", what, request_text(item.request)));
      end
    endfunction

    function automatic void check_accepted(port_item item, longint cycle, string what);
      checks++;
      if (item.accepted != cycle) begin
        fail($sformatf("%s: %s accepted in cycle %0d, planned %0d", what, request_text(item.request), item.accepted,
                       cycle));
      end
    endfunction

    // Start of every run: both resets, read entries counted, error registers read and cleared
    task automatic start_up();
      port_item item;
      phase = "start";
      vif.rst_n = 0;
      vif.ring_rst_n = 0;
      vif.wr_valid = 0;
      vif.rq_valid = 0;
      vif.rd_ready = 0;
      vif.ring_in_valid = 0;
      vif.ring_in_data = 0;
      vif.scan_mode = 0;
      vif.scan_en = 0;
      vif.scan_in = 0;
      set_write_request('0);
      set_read_request('0);
      vif.wr_data = '0;
      rd_ready_mode = 2;
      wait_cycles(20);

      // Drop what ring_out showed before the ring reset had acted, since the logic starts from
      // any state and is judged only once its reset has taken effect
      received.delete();
      assembling = null;
      #(0.29 * period_ns);
      vif.ring_rst_n = 1;
      #(3.1);
      vif.rst_n = 1;
      @(tick_done);
      while (!model.rq_ready()) begin
        @(tick_done);
      end
      wait_cycles(1);

      // Fill the entries with unprogrammed reads while rd_ready is low
      phase = "read entries";
      for (int i = 0; i < MAX_READ_ENTRIES + 4; i++) begin
        item = push_read(make_request(0, VIEW_C, 0, 0, 0, 0), 0);
      end
      wait_cycles(MAX_READ_ENTRIES + 12);
      if (model.calibrating) begin
        model.calibrating = 0;
        $display("[%0t] READ_ENTRIES seen as %0d", $time, model.read_entries);
      end
      read_queue.delete();
      if (read_accepts != model.read_entries) begin
        fail($sformatf("%0d reads accepted with rd_ready low, READ_ENTRIES %0d", read_accepts, model.read_entries));
      end
      rd_ready_mode = 0;
      drain();
      if (error_reads_seen != read_accepts) begin
        fail($sformatf("%0d reads with rd_error returned, %0d accepted", error_reads_seen, read_accepts));
      end
      reg_check(ERROR_KIND, "after unprogrammed reads");
      reg_check(ERROR_TENSOR);
      reg_write(ERROR_KIND, 8'h00);
      reg_check(ERROR_KIND, "after the clear");
    endtask

    task automatic finish_run();
      drain();
      if (received.size() > 0) begin
        fail($sformatf("ring: %0d packets arrived with no request", received.size()));
      end
      $display("[%0t] %0d cycles, %0d writes, %0d reads, %0d data transfers, %0d golden checks, %0d holds, %0d give-ways",
               $time, model.cycle, write_accepts, read_accepts, data_transfers, golden_checks, model.holds,
               model.give_ways);
      $display("[%0t] %0d ring requests, slowest answer %0d ring cycles after the last byte", $time, ring_requests,
               ring_worst_response);
      if (mismatches == 0 && checking) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d mismatches", mismatches);
        $display("BENCH FAIL");
      end
      $finish;
    endtask



    function new(virtual lcm_bench_if bench_if, real period);
      vif = bench_if;
      period_ns = period;
    endfunction

    task automatic run();
      model = new();
      checking = 0;
      mismatches = 0;
      checks = 0;
      golden_enabled = 1;
      golden_checks = 0;
      for (int t = 0; t < 8; t++) begin
        shape[t] = t;
      end
      current_write = null;
      current_read = null;
      assembling = null;
      ring_cycle = 0;
      ring_on_clk = 0;
      ring_worst_response = 0;
      ring_requests = 0;
      write_accepts = 0;
      read_accepts = 0;
      data_transfers = 0;
      error_reads_seen = 0;
      watch_first_ready = 0;
      first_ready_after_reset = -1;
      resets_handled = 0;
      rd_ready_permille = 1000;
      seen_wr_ready = 0;
      seen_rq_ready = 0;
      seen_rd_valid = 0;
      seen_rd_error = 0;
      seen_rd_data = '0;
      forget_golden();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));
      $display("[%0t] test %s, seed %0d", $time, test_name, seed);
      fork
        sample_reset();
        cycle_loop();
        ring_count();
        ring_monitor();
      join_none
      start_up();
      run_test();
      finish_run();
    endtask
    `include "lcm_tests.svh"
  endclass
endpackage

module brunig_lcm_tb;
  import lcm_reference::*;
  import lcm_bench::*;

  lcm_bench_if ports ();
  localparam int BANK_ROWS = `LCM_BANK_ROWS;

  lcm_bench #(BANK_ROWS) bench;
  real period_ns;
  longint watchdog_ns;

  `LCM_DUT dut (
    .clk            (ports.clk),
    .rst_n          (ports.rst_n),
    .wr_valid       (ports.wr_valid),
    .wr_ready       (ports.wr_ready),
    .wr_tensor      (ports.wr_tensor),
    .wr_view        (ports.wr_view),
    .wr_n           (ports.wr_n),
    .wr_c           (ports.wr_c),
    .wr_h           (ports.wr_h),
    .wr_w           (ports.wr_w),
    .wr_data        (ports.wr_data),
    .rq_valid       (ports.rq_valid),
    .rq_ready       (ports.rq_ready),
    .rq_tensor      (ports.rq_tensor),
    .rq_view        (ports.rq_view),
    .rq_n           (ports.rq_n),
    .rq_c           (ports.rq_c),
    .rq_h           (ports.rq_h),
    .rq_w           (ports.rq_w),
    .rd_valid       (ports.rd_valid),
    .rd_ready       (ports.rd_ready),
    .rd_error       (ports.rd_error),
    .rd_data        (ports.rd_data),
    .ring_clk       (ports.ring_clk),
    .ring_rst_n     (ports.ring_rst_n),
    .ring_in_valid  (ports.ring_in_valid),
    .ring_in_data   (ports.ring_in_data),
    .ring_out_valid (ports.ring_out_valid),
    .ring_out_data  (ports.ring_out_data),
    .scan_mode      (ports.scan_mode),
    .scan_en        (ports.scan_en),
    .scan_in        (ports.scan_in),
    .scan_out       (ports.scan_out)
  );

  // Start values of the inputs, set just after time 0. Each input must also be written here, after time 0,
  // because otherwise the design's logic is not re-evaluated in Verilator when only the bench class writes it.
  initial begin
    #0.001;
    ports.rst_n = 0;
    ports.ring_rst_n = 0;
    ports.wr_valid = 0;
    ports.wr_tensor = 0;
    ports.wr_view = 0;
    ports.wr_n = 0;
    ports.wr_c = 0;
    ports.wr_h = 0;
    ports.wr_w = 0;
    ports.wr_data = 0;
    ports.rq_valid = 0;
    ports.rq_tensor = 0;
    ports.rq_view = 0;
    ports.rq_n = 0;
    ports.rq_c = 0;
    ports.rq_h = 0;
    ports.rq_w = 0;
    ports.rd_ready = 0;
    ports.ring_in_valid = 0;
    ports.ring_in_data = 0;
    ports.scan_mode = 0;
    ports.scan_en = 0;
    ports.scan_in = 0;
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    ports.clk = 0;
    forever #(period_ns / 2.0) ports.clk = ~ports.clk;
  end

  initial begin
    ports.ring_clk = 0;
    #1.37;
    forever #2.0 ports.ring_clk = ~ports.ring_clk;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      watchdog_ns = 200000;
    end
    #(watchdog_ns * 1.0);
    $display("MISMATCH watchdog expired at %0t in phase %s", $time, (bench != null) ? bench.phase : "start");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0.01;
    bench = new(ports, period_ns);
    bench.run();
  end
endmodule
