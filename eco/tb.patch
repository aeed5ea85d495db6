--- a/tb/brunig_lcm_tb.sv
+++ b/tb/brunig_lcm_tb.sv
@@ -100,6 +100,7 @@
     localparam bit [14:0] ERROR_KIND = 15'h0002;
     localparam bit [14:0] ERROR_TENSOR = 15'h0003;
     localparam bit [14:0] BIST_FAIL = 15'h0004;
+    localparam bit [14:0] ERROR_COUNT = 15'h0005;
 
     localparam int RESPONSE_DONE = 0;
     localparam int RESPONSE_REFUSED = 1;
@@ -937,7 +938,7 @@
       if (table_write) begin
         model.write_table_byte((address - 15'h1000) / 32, (address - 15'h1000) % 32, data);
       end
-      if (address == ERROR_KIND) begin
+      if (address == ERROR_KIND || address == ERROR_TENSOR) begin
         model.clear_errors();
       end
       if (address == CONTROL) begin
@@ -979,6 +980,8 @@
     task automatic reg_check(bit [14:0] address, string what = "");
       bit [7:0] value;
       bit [7:0] expected;
+      bit [7:0] settled;
+      settled = model.error_count_settled();
       reg_read(address, value);
       expected = model.register_value(address);
       if (address == ERROR_TENSOR) begin
@@ -989,6 +992,11 @@
         end else if (!value[7] || value[6:3] != 0 || !model.first_error_tensors()[value[2:0]]) begin
           fail($sformatf("ERROR_TENSOR %h, expected valid with a tensor of %b", value, model.first_error_tensors()));
         end
+      end else if (address == ERROR_COUNT) begin
+        // Errors still in the pipeline may be recorded before or after the read
+        if (value < settled || value > expected) begin
+          fail($sformatf("ERROR_COUNT %s read %0d, expected %0d to %0d", what, value, settled, expected));
+        end
       end else if (value != expected) begin
         fail($sformatf("register %h %s read %h, expected %h", address, what, value, expected));
       end
--- a/tb/lcm_reference_model.sv
+++ b/tb/lcm_reference_model.sv
@@ -872,7 +872,7 @@
 
     // Register map
     function bit mapped(bit [14:0] address);
-      return address <= 15'h0004 || (address >= 15'h0100 && address <= 15'h017F) ||
+      return address <= 15'h0005 || (address >= 15'h0100 && address <= 15'h017F) ||
              (address >= 15'h1000 && address <= 15'h11FF);
     endfunction
 
@@ -916,6 +916,23 @@
       errors.delete();
     endfunction
 
+    // Errors since the clear as ERROR_COUNT holds them, saturating at 255
+    function bit [7:0] error_count();
+      return (errors.size() > 255) ? 8'hFF : 8'(errors.size());
+    endfunction
+
+    // Errors that must have been recorded by now, the least that ERROR_COUNT may show
+    function bit [7:0] error_count_settled();
+      int count;
+      count = 0;
+      foreach (errors[i]) begin
+        if (errors[i].latest < cycle) begin
+          count++;
+        end
+      end
+      return (count > 255) ? 8'hFF : 8'(count);
+    endfunction
+
     function bit [7:0] descriptor_byte(int t, int i);
       descriptor_t d;
       d = descriptors[t];
@@ -994,7 +1011,7 @@
       return {3'b000, error_kind() != 0, bist_fail, bist_done, bist_busy, idle()};
     endfunction
 
-    // Expected value of a register read; STATUS and ERROR_TENSOR need the caller's care
+    // Expected value of a register read; STATUS, ERROR_TENSOR and ERROR_COUNT need the caller's care
     function bit [7:0] register_value(bit [14:0] address);
       if (address == 15'h0000) begin
         return {7'b0000000, configure};
@@ -1011,6 +1028,9 @@
       if (address == 15'h0004) begin
         return bist_banks;
       end
+      if (address == 15'h0005) begin
+        return error_count();
+      end
       if (address >= 15'h0100 && address <= 15'h017F) begin
         return descriptor_byte((address - 15'h0100) / 16, (address - 15'h0100) % 16);
       end
--- a/tb/lcm_tests.svh
+++ b/tb/lcm_tests.svh
@@ -844,7 +844,7 @@
       reg_check(CONTROL);
 
       phase = "unmapped addresses";
-      unmapped = '{15'h0005, 15'h0006, 15'h00FF, 15'h0180, 15'h0200, 15'h0FFF, 15'h1200, 15'h2000, 15'h4100,
+      unmapped = '{15'h0007, 15'h0006, 15'h00FF, 15'h0180, 15'h0200, 15'h0FFF, 15'h1200, 15'h2000, 15'h4100,
                    15'h7FFF};
       foreach (unmapped[i]) begin
         ring_expect(request_packet(0, 15'(unmapped[i]), 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
@@ -1561,20 +1561,302 @@
       rd_ready_mode = 0;
     endtask
 
+    // Error counter
+    task automatic check_count(int expected, string what);
+      bit [7:0] value;
+      reg_read(ERROR_COUNT, value);
+      checks++;
+      if (value != 8'(expected) || value != model.error_count()) begin
+        fail($sformatf("%s: ERROR_COUNT %0d, expected %0d (model %0d)", what, value, expected, model.error_count()));
+      end
+    endtask
+
+    function automatic request_t error_vector();
+      request_t r;
+      do begin
+        r = random_error(8'h07);
+      end while (model.address(r).error == 0);
+      return r;
+    endfunction
+
+    // Queues requests with errors back to back, on one port or on both
+    task automatic push_errors(int count, bit on_read, bit on_write);
+      port_item item;
+      for (int i = 0; i < count; i++) begin
+        if (on_read) begin
+          item = push_read(error_vector(), 0);
+        end
+        if (on_write) begin
+          item = push_write(error_vector(), {16{$urandom}}, 0);
+        end
+      end
+      drain();
+    endtask
+
+    // A read and a write with errors accepted in one cycle of a quiet pipeline record them in one cycle
+    task automatic error_pair(int read_tensor, int write_tensor, string what);
+      port_item read_item;
+      port_item write_item;
+      longint x;
+      x = model.cycle + 2;
+      read_item = push_read(make_request(read_tensor, 3, 0, 0, 0, 0), 0, x);
+      write_item = push_write(make_request(write_tensor, 3, 0, 0, 0, 0), '0, 0, x);
+      drain();
+      check_accepted(read_item, x, what);
+      check_accepted(write_item, x, what);
+    endtask
+
+    // Clears the error registers by a write to an address while errors are accepted a number of cycles after a
+    // falling edge of ring_clk, one number a trial. The ring transfer takes the same clk cycles in every trial, so
+    // one trial records its errors in the cycle of the clear, and the trials before it record theirs earlier.
+    task automatic clear_sweep(bit [14:0] address, bit on_read, bit on_write, int first, int last);
+      port_item item;
+      longint x;
+      bit [7:0] kind;
+      bit [7:0] tensor;
+      bit [7:0] count;
+      int read_tensor;
+      int write_tensor;
+      int first_kept;
+      bit kept;
+      string what;
+      first_kept = -1;
+      for (int offset = first; offset <= last; offset++) begin
+        what = $sformatf("clear by %h, errors accepted %0d cycles after the ring edge", address, offset);
+        read_tensor = offset % 8;
+        write_tensor = (offset + 3) % 8;
+        reg_write(ERROR_KIND, 8'h00);
+        ring_fall();
+        x = model.cycle + 2 + offset;
+        if (on_read) begin
+          item = push_read(make_request(read_tensor, 3, 0, 0, 0, 0), 0, x);
+        end
+        if (on_write) begin
+          item = push_write(make_request(write_tensor, 3, 0, 0, 0, 0), '0, 0, x);
+        end
+        reg_write(address, 8'(8'h3C + offset));
+        drain();
+        reg_read(ERROR_KIND, kind);
+        reg_read(ERROR_TENSOR, tensor);
+        reg_read(ERROR_COUNT, count);
+        kept = kind != 0;
+        checks++;
+        if (!kept && (count != 0 || tensor != 0)) begin
+          fail($sformatf("%s: ERROR_COUNT %0d and ERROR_TENSOR %h with ERROR_KIND clear", what, count, tensor));
+        end
+        if (kept && (kind[7] != on_read || kind[6] != on_write || kind[3:0] == 0)) begin
+          fail($sformatf("%s: ERROR_KIND %h", what, kind));
+        end
+        if (kept && count != 8'(int'(on_read) + int'(on_write))) begin
+          fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", what, count, int'(on_read) + int'(on_write)));
+        end
+        if (kept && tensor != 8'(8'h80 | (on_read ? read_tensor : write_tensor))) begin
+          fail($sformatf("%s: ERROR_TENSOR %h", what, tensor));
+        end
+        if (kept && first_kept < 0) begin
+          first_kept = offset;
+        end
+        if (!kept && first_kept >= 0) begin
+          fail($sformatf("%s: cleared, while those accepted %0d cycles after the edge were kept", what, first_kept));
+        end
+      end
+      reg_write(ERROR_KIND, 8'h00);
+      checks++;
+      if (first_kept <= first) begin
+        fail($sformatf("clear by %h: the trials from %0d to %0d did not reach errors on both sides of the clear",
+                       address, first, last));
+      end
+      $display("[%0t] clear by %h: errors accepted from %0d cycles after the ring edge on were kept and counted", $time,
+               address, first_kept);
+    endtask
+
+    task automatic test_error_count();
+      port_item item;
+      bit [7:0] value;
+      bit [14:0] unmapped [$];
+      setup_error_tensors();
+      prefill(8'h07, 1);
+
+      phase = "count after the clear";
+      check_count(0, "after the clear of the start");
+      ring_expect(request_packet(0, ERROR_COUNT, 8'h00), RESPONSE_DONE, 8'h00, "read of ERROR_COUNT");
+
+      phase = "read errors";
+      push_errors(5, 1, 0);
+      check_count(5, "five read errors");
+      reg_check(ERROR_KIND, "after read errors");
+      reg_check(STATUS);
+
+      phase = "write errors";
+      push_errors(6, 0, 1);
+      check_count(11, "five read and six write errors");
+      reg_check(ERROR_KIND, "after write errors");
+
+      phase = "errors among good traffic";
+      rd_ready_mode = 1;
+      rd_ready_permille = 850;
+      random_traffic(8'h07, 200, 150, 300);
+      wait_cycles(100);
+      reg_check(ERROR_COUNT, "during traffic");
+      drain();
+      reg_check(ERROR_COUNT, "after traffic");
+      reg_check(ERROR_KIND, "after traffic");
+      reg_check(ERROR_TENSOR);
+      $display("[%0t] %0d errors counted among good traffic", $time, model.error_count());
+      rd_ready_mode = 0;
+      clear_errors();
+      check_count(0, "after a clear");
+
+      phase = "read and write errors in one cycle";
+      error_pair(4, 5, "read and write errors in one cycle");
+      check_count(2, "a read and a write error in one cycle");
+      check_errors(8'hC0 | 8'(model.address(make_request(4, 3, 0, 0, 0, 0)).error) |
+                   8'(model.address(make_request(5, 3, 0, 0, 0, 0)).error), 4, "a read and a write error in one cycle");
+      clear_errors();
+
+      phase = "saturation";
+      push_errors(126, 1, 1);
+      check_count(252, "126 reads and writes with errors");
+      push_errors(1, 1, 0);
+      check_count(253, "one more read error");
+      error_pair(2, 6, "two errors at 253");
+      check_count(255, "two errors at 253");
+      push_errors(1, 0, 1);
+      check_count(255, "a write error at 255");
+      push_errors(1, 1, 0);
+      check_count(255, "a read error at 255");
+      error_pair(6, 1, "two errors at 255");
+      check_count(255, "two errors at 255");
+      push_errors(40, 1, 1);
+      check_count(255, "80 more errors");
+      reg_check(ERROR_COUNT, "saturated");
+      reg_check(STATUS);
+
+      phase = "clear by ERROR_TENSOR";
+      reg_write(ERROR_TENSOR, 8'hFF);
+      check_count(0, "after a write to ERROR_TENSOR at 255");
+      check_errors(8'h00, -1, "after a write to ERROR_TENSOR");
+      push_errors(127, 1, 1);
+      check_count(254, "127 reads and writes with errors");
+      error_pair(7, 3, "two errors at 254");
+      check_count(255, "two errors at 254");
+      clear_errors();
+      check_count(0, "after a clear at 255");
+
+      // Writes elsewhere leave the count, among them writes to addresses whose low bits are those of the error
+      // registers
+      phase = "writes that do not clear";
+      push_errors(3, 1, 0);
+      reg_write(ERROR_COUNT, 8'h00);
+      check_count(3, "after a write of 00 to ERROR_COUNT");
+      reg_write(ERROR_COUNT, 8'hFF);
+      check_count(3, "after a write of FF to ERROR_COUNT");
+      ring_expect(request_packet(1, ERROR_COUNT, 8'h01), RESPONSE_DONE, 8'h00, "write of ERROR_COUNT");
+      reg_write(STATUS, 8'hFF);
+      reg_write(BIST_FAIL, 8'hFF);
+      enter_config();
+      reg_write(ERROR_COUNT, 8'h5A);
+      reg_write(15'h0102, model.descriptor_byte(0, 2));
+      reg_write(15'h0103, model.descriptor_byte(0, 3));
+      reg_write(15'h1002, model.table_byte(0, 2));
+      reg_write(15'h1003, model.table_byte(0, 3));
+      leave_config();
+      check_count(3, "after writes to other registers");
+      reg_check(ERROR_KIND, "after writes to other registers");
+      reg_check(ERROR_TENSOR);
+      reg_check(STATUS);
+
+      phase = "unmapped neighbours";
+      unmapped = '{15'h0006, 15'h0007, 15'h000A, 15'h000B, 15'h000D, 15'h0085, 15'h4005};
+      foreach (unmapped[i]) begin
+        ring_expect(request_packet(0, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
+        ring_expect(request_packet(1, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped write");
+        reg_write(unmapped[i], 8'hFF);
+      end
+      check_count(3, "after unmapped writes");
+      reg_check(ERROR_KIND, "after unmapped writes");
+
+      phase = "clear in the cycle of an error";
+      clear_sweep(ERROR_KIND, 1, 0, 15, 31);
+      clear_sweep(ERROR_TENSOR, 1, 1, 15, 31);
+      clear_sweep(ERROR_KIND, 0, 1, 15, 31);
+
+      phase = "core reset in mid-count";
+      push_errors(40, 1, 0);
+      check_count(40, "before a core reset");
+      core_reset(20.0, 0.23);
+      wait_ready();
+      wait_ring(3);
+      check_count(0, "after a core reset");
+      check_errors(8'h00, -1, "after a core reset");
+      setup_error_tensors();
+      phase = "errors after a core reset";
+      push_errors(9, 0, 1);
+      check_count(9, "after a core reset and nine write errors");
+
+      phase = "core reset among errors";
+      for (int i = 0; i < 60; i++) begin
+        item = push_read(error_vector(), 0);
+        item = push_write(error_vector(), {16{$urandom}}, 0);
+      end
+      wait_cycles(30);
+      core_reset(20.0, 0.71);
+      wait_ready();
+      wait_ring(3);
+      write_queue.delete();
+      read_queue.delete();
+      drain();
+      reg_check(ERROR_COUNT, "after a core reset among errors");
+      reg_check(ERROR_KIND, "after a core reset among errors");
+      clear_errors();
+
+      phase = "read during a core reset";
+      fork
+        core_reset(300.0, 0.37);
+        begin
+          wait_ring(8);
+          ring_expect(request_packet(0, ERROR_COUNT, 8'h00), RESPONSE_REFUSED, 8'h00, "read of ERROR_COUNT in reset");
+        end
+      join
+      wait_ready();
+      wait_ring(3);
+
+      phase = "first errors after a core reset";
+      fork
+        core_reset(16.0, 0.61);
+        first_access_after_core_reset("error count");
+      join
+      check_count(2, "first accesses after a core reset");
+      check_errors(8'hC1, 2, "first accesses after a core reset");
+      clear_errors();
+      check_count(0, "at the end");
+    endtask
+
+    // Runs the tests that +test names, one after the other when they are separated by commas
     task automatic run_test();
-      case (test_name)
-        "latency": test_latency();
-        "ordering": test_ordering();
-        "views": test_views();
-        "errors": test_errors();
-        "aliasing": test_aliasing();
-        "ring": test_ring();
-        "config": test_config();
-        "resets": test_resets();
-        "mbist": test_mbist();
-        "workload": test_workload();
-        "virus": test_virus();
-        "random": test_random();
-        default: fail($sformatf("unknown test %s", test_name));
-      endcase
+      string name;
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          name = test_name.substr(start, i - 1);
+          start = i + 1;
+          case (name)
+            "latency": test_latency();
+            "ordering": test_ordering();
+            "views": test_views();
+            "errors": test_errors();
+            "aliasing": test_aliasing();
+            "ring": test_ring();
+            "config": test_config();
+            "resets": test_resets();
+            "mbist": test_mbist();
+            "workload": test_workload();
+            "virus": test_virus();
+            "random": test_random();
+            "error_count": test_error_count();
+            default: fail($sformatf("unknown test %s", name));
+          endcase
+        end
+      end
     endtask
