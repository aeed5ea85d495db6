--- a/tb/brunig_lcm_tb.sv
+++ b/tb/brunig_lcm_tb.sv
@@ -101,6 +101,7 @@
     localparam bit [14:0] ERROR_TENSOR = 15'h0003;
     localparam bit [14:0] BIST_FAIL = 15'h0004;
     localparam bit [14:0] ERROR_COUNT = 15'h0005;
+    localparam bit [14:0] ERROR_MASK = 15'h0006;
 
     localparam int RESPONSE_DONE = 0;
     localparam int RESPONSE_REFUSED = 1;
@@ -941,6 +942,9 @@
       if (address == ERROR_KIND || address == ERROR_TENSOR) begin
         model.clear_errors();
       end
+      if (address == ERROR_MASK) begin
+        model.write_error_mask(data);
+      end
       if (address == CONTROL) begin
         if (model.block_pending) begin
           if (model.wr_ready() || model.rq_ready()) begin
--- a/tb/lcm_reference_model.sv
+++ b/tb/lcm_reference_model.sv
@@ -450,6 +450,8 @@
 
     // Error registers
     error_event    errors [$];
+    bit [3:0]      error_mask;
+    int            masked_errors;
 
     // Statistics
     int            writes_issued;
@@ -488,6 +490,7 @@
       reads_issued = 0;
       holds = 0;
       give_ways = 0;
+      masked_errors = 0;
       last_event = "";
       reset_logic();
     endfunction
@@ -527,6 +530,7 @@
       block_pending = 0;
       release_pending = 0;
       errors.delete();
+      error_mask = 0;
     endfunction
 
     function void forget_memory();
@@ -684,8 +688,15 @@
       bank_stage = null;
     endfunction
 
+    // The mask is applied as the error is noted at acceptance, so the bench changes the mask only while no request
+    // with an error is in flight, except where a test judges the outcome itself.
     function void note_error(request_t r, bit [3:0] kind, bit on_read, longint latest, output int index);
       error_event e;
+      index = -1;
+      if ((kind & error_mask) != 0) begin
+        masked_errors++;
+        return;
+      end
       e = new();
       e.tensor = r.tensor;
       e.kind = kind;
@@ -872,7 +883,7 @@
 
     // Register map
     function bit mapped(bit [14:0] address);
-      return address <= 15'h0005 || (address >= 15'h0100 && address <= 15'h017F) ||
+      return address <= 15'h0006 || (address >= 15'h0100 && address <= 15'h017F) ||
              (address >= 15'h1000 && address <= 15'h11FF);
     endfunction
 
@@ -916,6 +927,10 @@
       errors.delete();
     endfunction
 
+    function void write_error_mask(bit [7:0] value);
+      error_mask = value[3:0];
+    endfunction
+
     // Errors since the clear as ERROR_COUNT holds them, saturating at 255
     function bit [7:0] error_count();
       return (errors.size() > 255) ? 8'hFF : 8'(errors.size());
@@ -1031,6 +1046,9 @@
       if (address == 15'h0005) begin
         return error_count();
       end
+      if (address == 15'h0006) begin
+        return {4'b0000, error_mask};
+      end
       if (address >= 15'h0100 && address <= 15'h017F) begin
         return descriptor_byte((address - 15'h0100) / 16, (address - 15'h0100) % 16);
       end
--- a/tb/lcm_tests.svh
+++ b/tb/lcm_tests.svh
@@ -723,6 +723,7 @@
       for (int a = 0; a < 5; a++) begin
         reg_check(15'(a));
       end
+      reg_check(ERROR_MASK);
       for (int t = 0; t < 8; t += 7) begin
         for (int i = 0; i < 16; i++) begin
           reg_check(15'h0100 + 15'(16 * t + i), "descriptor");
@@ -844,14 +845,19 @@
       reg_check(CONTROL);
 
       phase = "unmapped addresses";
-      unmapped = '{15'h0007, 15'h0006, 15'h00FF, 15'h0180, 15'h0200, 15'h0FFF, 15'h1200, 15'h2000, 15'h4100,
-                   15'h7FFF};
+      unmapped = '{15'h0007, 15'h00FF, 15'h0180, 15'h0200, 15'h0FFF, 15'h1200, 15'h2000, 15'h4100, 15'h7FFF};
       foreach (unmapped[i]) begin
         ring_expect(request_packet(0, 15'(unmapped[i]), 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
         ring_expect(request_packet(1, 15'(unmapped[i]), 8'h01), RESPONSE_REFUSED, 8'h00, "unmapped write");
       end
       reg_check(CONTROL, "after unmapped writes");
 
+      // Check 0x0006 as ERROR_MASK, mapped from release 1.4
+      ring_expect(request_packet(0, ERROR_MASK, 8'h00), RESPONSE_DONE, 8'h00, "read of ERROR_MASK");
+      reg_write(ERROR_MASK, 8'h01);
+      reg_check(ERROR_MASK, "after writing 01");
+      reg_write(ERROR_MASK, 8'h00);
+
       phase = "malformed packets";
       packet = request_packet(0, STATUS, 8'h00);
       packet.push_back(8'h00);
@@ -1767,14 +1773,20 @@
       reg_check(STATUS);
 
       phase = "unmapped neighbours";
-      unmapped = '{15'h0006, 15'h0007, 15'h000A, 15'h000B, 15'h000D, 15'h0085, 15'h4005};
+      unmapped = '{15'h0007, 15'h000A, 15'h000B, 15'h000D, 15'h0085, 15'h4005};
       foreach (unmapped[i]) begin
         ring_expect(request_packet(0, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
         ring_expect(request_packet(1, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped write");
         reg_write(unmapped[i], 8'hFF);
       end
+
+      // Write 0x0006, ERROR_MASK from release 1.4, and set it back to 0 for the sweeps below
+      ring_expect(request_packet(0, ERROR_MASK, 8'h00), RESPONSE_DONE, 8'h00, "read of ERROR_MASK");
+      ring_expect(request_packet(1, ERROR_MASK, 8'h00), RESPONSE_DONE, 8'h00, "write of ERROR_MASK");
+      reg_write(ERROR_MASK, 8'hFF);
       check_count(3, "after unmapped writes");
       reg_check(ERROR_KIND, "after unmapped writes");
+      reg_write(ERROR_MASK, 8'h00);
 
       phase = "clear in the cycle of an error";
       clear_sweep(ERROR_KIND, 1, 0, 15, 31);
@@ -1832,6 +1844,378 @@
       check_count(0, "at the end");
     endtask
 
+    // Error mask
+    function automatic request_t kind_case(int k);
+      case (k)
+        0: return make_request(4, VIEW_C, 0, 0, 0, 0);
+        1: return make_request(7, VIEW_C, 0, 0, 0, 0);
+        2: return make_request(1, VIEW_W, 0, 0, 0, 2);
+        default: return make_request(2, VIEW_B, 0, 0, 0, 1);
+      endcase
+    endfunction
+
+    task automatic check_recorded(bit [7:0] kind, int tensor, int count, string what);
+      bit [7:0] value;
+      check_errors(kind, tensor, what);
+      check_count(count, what);
+      reg_read(STATUS, value);
+      checks++;
+      if (value[4] != (kind != 0) || value != model.status()) begin
+        fail($sformatf("%s: STATUS %h, expected error %0b (model %h)", what, value, kind != 0, model.status()));
+      end
+    endtask
+
+    // Sends the four kinds on one port, back to back from kind first, and adds those that the mask lets through to
+    // the expected registers
+    task automatic masked_kinds(bit on_read, int first, bit [3:0] mask, inout bit [7:0] kind, inout int tensor,
+                                inout int count);
+      port_item items [4];
+      request_t r;
+      int k;
+      for (int i = 0; i < 4; i++) begin
+        k = (first + i) % 4;
+        r = kind_case(k);
+        if (on_read) begin
+          items[i] = push_read(r, 0);
+        end else begin
+          items[i] = push_write(r, {16{32'hC3C3C3C3}}, 0);
+        end
+        if (!mask[k]) begin
+          kind |= {on_read, !on_read, 6'(1 << k)};
+          count++;
+          if (tensor < 0) begin
+            tensor = r.tensor;
+          end
+        end
+      end
+      drain();
+      if (on_read) begin
+        foreach (items[i]) begin
+          checks++;
+          if (!items[i].result_error || items[i].result != 0) begin
+            fail($sformatf("mask %h: %s did not return zeros with rd_error", mask, request_text(items[i].request)));
+          end
+        end
+      end
+    endtask
+
+    // ERROR_KIND, ERROR_TENSOR, ERROR_COUNT and STATUS error after a clear and a read and a write with errors taken
+    // in one cycle, judged by a mask
+    function automatic bit [31:0] pair_outcome(bit [3:0] mask, bit on_read, request_t read_request, bit on_write,
+                                               request_t write_request);
+      bit [3:0] read_kind;
+      bit [3:0] write_kind;
+      bit read_kept;
+      bit write_kept;
+      bit [7:0] kind;
+      bit [7:0] tensor;
+      read_kind = model.address(read_request).error;
+      write_kind = model.address(write_request).error;
+      read_kept = on_read && (read_kind & mask) == 0;
+      write_kept = on_write && (write_kind & mask) == 0;
+      kind = {read_kept, write_kept, 2'b00, (read_kept ? read_kind : 4'h0) | (write_kept ? write_kind : 4'h0)};
+      tensor = read_kept ? {5'b10000, read_request.tensor} : write_kept ? {5'b10000, write_request.tensor} : 8'h00;
+      return {kind, tensor, 8'(int'(read_kept) + int'(write_kept)), 7'b0000000, read_kept || write_kept};
+    endfunction
+
+    function automatic string outcome_text(bit [31:0] outcome);
+      return $sformatf("ERROR_KIND %h ERROR_TENSOR %h ERROR_COUNT %0d STATUS error %0b", outcome[31:24],
+                       outcome[23:16], outcome[15:8], outcome[0]);
+    endfunction
+
+    // Takes errors a number of cycles after a falling edge of ring_clk under a mask, around a register write
+    task automatic errors_around(bit [14:0] address, bit [7:0] data, bit [3:0] mask, int offset, bit on_read,
+                                 request_t read_request, bit on_write, request_t write_request, output bit [31:0] seen);
+      port_item read_item;
+      port_item write_item;
+      longint x;
+      bit [7:0] kind;
+      bit [7:0] tensor;
+      bit [7:0] count;
+      bit [7:0] status;
+      reg_write(ERROR_MASK, {4'h0, mask});
+      reg_write(ERROR_KIND, 8'h00);
+      ring_fall();
+      x = model.cycle + 2 + offset;
+      if (on_read) begin
+        read_item = push_read(read_request, 0, x);
+      end
+      if (on_write) begin
+        write_item = push_write(write_request, '0, 0, x);
+      end
+      reg_write(address, data);
+      drain();
+      if (on_read) begin
+        check_accepted(read_item, x, "errors around a register write");
+      end
+      if (on_write) begin
+        check_accepted(write_item, x, "errors around a register write");
+      end
+      reg_read(ERROR_KIND, kind);
+      reg_read(ERROR_TENSOR, tensor);
+      reg_read(ERROR_COUNT, count);
+      reg_read(STATUS, status);
+      seen = {kind, tensor, count, 7'b0000000, status[4]};
+    endtask
+
+    // Writes ERROR_MASK while errors are taken a number of cycles after a falling edge of ring_clk, one number a
+    // trial, as clear_sweep does for the clear, and repeats each trial with a clear in place of the mask write. The
+    // two writes take the same path through the ring node and the same core cycles, so the clear keeps the errors
+    // taken in its own cycle, and the first trial judged by the new mask is the one after it.
+    task automatic mask_sweep(bit [3:0] old_mask, bit [3:0] new_mask, bit on_read, bit on_write, int first, int last);
+      request_t read_request;
+      request_t write_request;
+      bit [31:0] seen;
+      bit [31:0] kept_outcome;
+      bit [31:0] old_outcome;
+      bit [31:0] new_outcome;
+      int first_kept;
+      int first_new;
+      string what;
+      first_kept = -1;
+      first_new = -1;
+      for (int offset = first; offset <= last; offset++) begin
+        read_request = make_request((offset % 2 == 0) ? 3 : 5, 3, 0, 0, 0, 0);
+        write_request = (offset % 2 == 0) ? make_request(1, VIEW_W, 0, 0, 0, 2) : make_request(0, VIEW_C, 0, 2, 0, 0);
+        kept_outcome = pair_outcome(4'h0, on_read, read_request, on_write, write_request);
+        old_outcome = pair_outcome(old_mask, on_read, read_request, on_write, write_request);
+        new_outcome = pair_outcome(new_mask, on_read, read_request, on_write, write_request);
+        if (old_outcome == new_outcome || kept_outcome == 0) begin
+          fail($sformatf("bench setup: masks %h and %h give the same outcome", old_mask, new_mask));
+        end
+
+        // Clear in place of the mask write
+        what = $sformatf("clear, errors taken %0d cycles after the ring edge", offset);
+        errors_around(ERROR_KIND, 8'(8'h3C + offset), 4'h0, offset, on_read, read_request, on_write, write_request,
+                      seen);
+        checks++;
+        if (seen == kept_outcome) begin
+          if (first_kept < 0) begin
+            first_kept = offset;
+          end
+        end else if (seen == 0) begin
+          if (first_kept >= 0) begin
+            fail($sformatf("%s: cleared, while those taken %0d cycles after the edge were kept", what, first_kept));
+          end
+        end else begin
+          fail($sformatf("%s: %s, expected %s or all clear", what, outcome_text(seen), outcome_text(kept_outcome)));
+        end
+
+        // Write the mask from old_mask to new_mask, with ones in bits 7:4
+        what = $sformatf("mask %h to %h, errors taken %0d cycles after the ring edge", old_mask, new_mask, offset);
+        errors_around(ERROR_MASK, {4'hF, new_mask}, old_mask, offset, on_read, read_request, on_write, write_request,
+                      seen);
+        checks++;
+        if (seen == new_outcome) begin
+          if (first_new < 0) begin
+            first_new = offset;
+          end
+        end else if (seen == old_outcome) begin
+          if (first_new >= 0) begin
+            fail($sformatf("%s: judged by the old mask, while those taken %0d cycles after the edge were not", what,
+                           first_new));
+          end
+        end else begin
+          fail($sformatf("%s: %s, expected %s by the old mask or %s by the new", what, outcome_text(seen),
+                         outcome_text(old_outcome), outcome_text(new_outcome)));
+        end
+      end
+      reg_write(ERROR_MASK, 8'h00);
+      reg_write(ERROR_KIND, 8'h00);
+      checks++;
+      if (first_kept <= first || first_new <= first) begin
+        fail($sformatf("mask %h to %h: the trials from %0d to %0d did not reach both sides of the writes", old_mask,
+                       new_mask, first, last));
+      end else if (first_new != first_kept + 1) begin
+        fail($sformatf("mask %h to %h: new mask from %0d cycles after the edge on, errors kept by a clear from %0d",
+                       old_mask, new_mask, first_new, first_kept));
+      end
+      $display("[%0t] mask %h to %h: errors taken from %0d cycles after the ring edge on were judged by the new mask",
+               $time, old_mask, new_mask, first_new);
+      $display("[%0t] mask %h to %h: a clear kept errors taken from %0d cycles after the ring edge on", $time, old_mask,
+               new_mask, first_kept);
+    endtask
+
+    task automatic test_error_mask();
+      bit [7:0] kind;
+      bit [7:0] value;
+      bit [3:0] masks [6];
+      bit [14:0] unmapped [$];
+      bit [7:0] written [$];
+      int tensor;
+      int count;
+      int masked;
+      int recorded;
+      longint started;
+      longint answered;
+      port_item item;
+      setup_error_tensors();
+      prefill(8'h07, 1);
+      for (int k = 0; k < 4; k++) begin
+        if (model.address(kind_case(k)).error != 4'(1 << k)) begin
+          fail($sformatf("bench setup: the case of kind %0d has error %h", k, model.address(kind_case(k)).error));
+        end
+      end
+
+      phase = "ERROR_MASK read back";
+      reg_check(ERROR_MASK, "at the start");
+      written = '{8'hFF, 8'hA5, 8'h5A, 8'hF0, 8'h00};
+      foreach (written[i]) begin
+        reg_write(ERROR_MASK, written[i]);
+        reg_check(ERROR_MASK, $sformatf("after writing %h", written[i]));
+      end
+
+      phase = "addresses next to ERROR_MASK";
+      reg_write(ERROR_MASK, 8'h09);
+      unmapped = '{15'h0007, 15'h000E, 15'h0086, 15'h4006};
+      foreach (unmapped[i]) begin
+        ring_expect(request_packet(0, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
+        reg_write(unmapped[i], 8'h06);
+      end
+      reg_check(ERROR_MASK, "after writes to unmapped neighbours");
+
+      // Mask each kind alone, all four and none, on both ports. The masked kind goes first, so that it would take
+      // ERROR_TENSOR if it were recorded.
+      phase = "each kind masked";
+      masks = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hF, 4'h0};
+      foreach (masks[m]) begin
+        clear_errors();
+        reg_write(ERROR_MASK, {~4'(m), masks[m]});
+        reg_check(ERROR_MASK, "before the errors");
+        kind = 0;
+        tensor = -1;
+        count = 0;
+        masked_kinds(m % 2 == 0, m % 4, masks[m], kind, tensor, count);
+        check_recorded(kind, tensor, count, $sformatf("mask %h, first port", masks[m]));
+        masked_kinds(m % 2 != 0, m % 4, masks[m], kind, tensor, count);
+        check_recorded(kind, tensor, count, $sformatf("mask %h, both ports", masks[m]));
+      end
+
+      // Read back the vectors under the masked writes, which are dropped like any write with an error
+      phase = "masked writes dropped";
+      read_tensor(1, VIEW_W);
+      read_tensor(2, VIEW_C);
+      drain();
+
+      phase = "writes that clear nothing";
+      clear_errors();
+      item = push_read(kind_case(0), 0);
+      drain();
+      check_recorded(8'h81, 4, 1, "an unprogrammed read");
+      reg_write(ERROR_MASK, 8'h0F);
+      check_recorded(8'h81, 4, 1, "after a mask write of 0F");
+      reg_write(ERROR_MASK, 8'h00);
+      check_recorded(8'h81, 4, 1, "after a mask write of 00");
+      reg_write(ERROR_MASK, 8'h05);
+      reg_write(ERROR_KIND, 8'h00);
+      reg_check(ERROR_MASK, "after a write to ERROR_KIND");
+      check_recorded(8'h00, -1, 0, "after a write to ERROR_KIND");
+      reg_write(ERROR_TENSOR, 8'hFF);
+      reg_check(ERROR_MASK, "after a write to ERROR_TENSOR");
+
+      // Mask one of a read and a write with errors accepted in one cycle
+      phase = "one of two errors in one cycle masked";
+      reg_write(ERROR_MASK, 8'h01);
+      error_pair(4, 0, "masked read beside a write");
+      check_recorded(8'h42, 0, 1, "masked read beside a write");
+      clear_errors();
+      reg_write(ERROR_MASK, 8'h02);
+      error_pair(4, 0, "read beside a masked write");
+      check_recorded(8'h81, 4, 1, "read beside a masked write");
+      clear_errors();
+      reg_write(ERROR_MASK, 8'h01);
+      item = push_read(make_request(3, 3, 0, 0, 0, 0), 0);
+      drain();
+      error_pair(4, 6, "masked read beside a write, ERROR_TENSOR valid");
+      check_recorded(8'hC2, 3, 2, "masked read beside a write, ERROR_TENSOR valid");
+      clear_errors();
+      reg_write(ERROR_MASK, 8'h00);
+
+      phase = "mask write in the cycle of an error";
+      mask_sweep(4'h0, 4'h2, 1, 0, 20, 27);
+      mask_sweep(4'h6, 4'h0, 1, 1, 20, 27);
+      mask_sweep(4'h0, 4'h2, 1, 1, 20, 27);
+
+      // Write the mask with good traffic in flight, then send errors under it
+      phase = "masked errors among good traffic";
+      rd_ready_mode = 1;
+      rd_ready_permille = 850;
+      random_traffic(8'h07, 60, 0, 700);
+      wait_cycles(30);
+      if (model.empty()) begin
+        fail("bench setup: no request in flight at the mask write");
+      end
+      reg_write(ERROR_MASK, 8'h0A);
+      reg_check(ERROR_MASK, "with traffic in flight");
+      masked = model.masked_errors;
+      random_traffic(8'h07, 150, 150, 800);
+      wait_cycles(100);
+      reg_check(ERROR_COUNT, "during traffic");
+      drain();
+      reg_check(ERROR_KIND, "after traffic");
+      reg_check(ERROR_TENSOR);
+      reg_check(ERROR_COUNT, "after traffic");
+      reg_check(STATUS);
+      masked = model.masked_errors - masked;
+      recorded = model.errors.size();
+      $display("[%0t] among good traffic under mask 0A: %0d errors recorded, %0d masked", $time, recorded, masked);
+      if (masked == 0 || recorded == 0) begin
+        fail("bench setup: the traffic did not bring both masked and recorded errors");
+      end
+      rd_ready_mode = 0;
+      clear_errors();
+
+      // Hold read data at the port so that the configuration state is entered with reads in flight
+      phase = "ERROR_MASK in the configuration state before idle";
+      rd_ready_mode = 2;
+      for (int i = 0; i < 6; i++) begin
+        item = push_read(random_vector(8'h07));
+      end
+      wait_cycles(20);
+      reg_write(CONTROL, 8'h01);
+      if (model.idle() || model.reads.size() == 0) begin
+        fail("bench setup: no read in flight in the configuration state");
+      end
+      reg_write(ERROR_MASK, 8'h03);
+      reg_check(ERROR_MASK, "in the configuration state before idle");
+      reg_write(15'h0100, model.descriptor_byte(0, 0));
+      reg_check(STATUS, "in the configuration state before idle");
+      rd_ready_mode = 0;
+      wait_in_flight();
+
+      phase = "ERROR_MASK in the idle configuration state";
+      enter_config();
+      reg_write(ERROR_MASK, 8'h0E);
+      reg_check(ERROR_MASK, "in the idle configuration state");
+
+      phase = "ERROR_MASK during BIST";
+      started = model.cycle;
+      reg_write(CONTROL, 8'h03);
+      answered = model.cycle;
+      reg_write(ERROR_MASK, 8'h05);
+      checks++;
+      if (!model.bist_busy) begin
+        fail("bench setup: BIST is not running at the mask write");
+      end
+      reg_check(ERROR_MASK, "during BIST");
+      reg_check(STATUS, "during BIST");
+      poll_bist(started, answered, "BIST with a mask write");
+      reg_check(ERROR_MASK, "after BIST");
+      leave_config();
+
+      phase = "core reset clears ERROR_MASK";
+      reg_write(ERROR_MASK, 8'h0F);
+      core_reset(20.0, 0.29);
+      wait_ready();
+      wait_ring(3);
+      reg_check(ERROR_MASK, "after a core reset");
+      item = push_read(make_request(4, 3, 0, 0, 0, 0), 0);
+      drain();
+      check_recorded(8'h81, 4, 1, "an unprogrammed read after a core reset");
+      clear_errors();
+      $display("[%0t] error mask: %0d errors masked in all", $time, model.masked_errors);
+    endtask
+
     // Runs the tests that +test names, one after the other when they are separated by commas
     task automatic run_test();
       string name;
@@ -1855,6 +2239,7 @@
             "virus": test_virus();
             "random": test_random();
             "error_count": test_error_count();
+            "error_mask": test_error_mask();
             default: fail($sformatf("unknown test %s", name));
           endcase
         end
