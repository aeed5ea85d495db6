// Brunig-LCM testbench runs

    // Random legal vector of one of the tensors in a mask, in its own view or view B
    function automatic request_t random_vector(bit [7:0] tensors);
      request_list_t list;
      int t;
      do begin
        t = $urandom_range(7);
      end while (!tensors[t]);
      list = tensor_vectors(t, ($urandom_range(1) == 1) ? VIEW_B : own_view(t));
      return list[$urandom_range(list.size() - 1)];
    endfunction

    // Request that breaks one rule, for the standard tensors
    function automatic request_t random_error(bit [7:0] tensors);
      request_t r;
      r = random_vector(tensors);
      case ($urandom_range(4))
        0: r.view = 2'd3;
        1: r.view = (r.tensor == 1) ? VIEW_C : VIEW_W;
        2: begin
          if (r.tensor == 1) begin
            r.w = r.w + 11'($urandom_range(1, 3));
          end else begin
            r.c = r.c + 11'($urandom_range(1, 3));
          end
        end
        3: r.tensor = 3'd7;
        default: begin
          if (r.tensor == 1) begin
            r.h = r.h + 11'($urandom_range(1, 3));
          end else begin
            r.w = r.w + 11'(1);
          end
        end
      endcase
      return r;
    endfunction

    // Queues traffic on both ports; errors are drawn at the rate given in per mille
    task automatic random_traffic(bit [7:0] tensors, int count, int error_permille, int generation,
                                  int gap_permille = 0);
      port_item item;
      request_t r;
      bit legal;
      for (int i = 0; i < count; i++) begin
        legal = $urandom_range(999) >= error_permille;
        r = legal ? random_vector(tensors) : random_error(tensors);
        if (!legal && model.address(r).error == 0) begin
          legal = 1;
        end
        item = push_write(r, tensor_data(r, generation + i), legal);
        if ($urandom_range(999) < gap_permille) begin
          item.gap = $urandom_range(1, 5);
        end
        legal = $urandom_range(999) >= error_permille;
        r = legal ? random_vector(tensors) : random_error(tensors);
        if (!legal && model.address(r).error == 0) begin
          legal = 1;
        end
        item = push_read(r, legal);
        if ($urandom_range(999) < gap_permille) begin
          item.gap = $urandom_range(1, 5);
        end
      end
    endtask

    // Waits until every accepted request has finished, whatever is still queued
    task automatic wait_in_flight(int limit = 20000);
      int waited;
      waited = 0;
      while ((!model.empty() || in_flight.size() > 0) && waited < limit) begin
        @(tick_done);
        waited++;
      end
      if (waited >= limit) begin
        fail("accepted requests did not finish");
      end
    endtask

    task automatic wait_ready(int limit = 200);
      int waited;
      waited = 0;
      while (!(model.wr_ready() && model.rq_ready()) && waited < limit) begin
        @(tick_done);
        waited++;
      end
      if (waited >= limit) begin
        fail("readies did not rise");
      end
    endtask

    task automatic check_errors(bit [7:0] kind, int tensor, string what);
      bit [7:0] value;
      reg_read(ERROR_KIND, value);
      checks++;
      if (value != kind || value != model.error_kind()) begin
        fail($sformatf("%s: ERROR_KIND %h, expected %h (model %h)", what, value, kind, model.error_kind()));
      end
      reg_read(ERROR_TENSOR, value);
      if (value != ((tensor < 0) ? 8'h00 : 8'(8'h80 | tensor))) begin
        fail($sformatf("%s: ERROR_TENSOR %h, expected tensor %0d", what, value, tensor));
      end
    endtask

    task automatic clear_errors();
      bit [7:0] value;
      reg_write(ERROR_KIND, 8'h5A);
      reg_read(STATUS, value);
      if (value[4]) begin
        fail("STATUS error still set after the clear");
      end
      check_errors(8'h00, -1, "after the clear");
    endtask

    // Read latency with nothing in the way
    task automatic test_latency();
      port_item item;
      port_item write_item;
      int latency;
      int worst;
      int best;
      setup_tensors(8'h03);
      prefill(8'h03, 1);

      phase = "isolated reads";
      worst = 0;
      best = 1000;
      for (int i = 0; i < 12; i++) begin
        item = push_read((i == 11) ? make_request(0, VIEW_C, 0, 2, 0, 0) : random_vector(8'h03), i != 11);
        drain();
        latency = int'(item.first_valid - item.accepted);
        if (latency > worst) begin
          worst = latency;
        end
        if (latency < best) begin
          best = latency;
        end
      end
      if (best != worst) begin
        fail($sformatf("isolated reads took %0d to %0d cycles", best, worst));
      end

      phase = "back-to-back reads";
      for (int i = 0; i < 64; i++) begin
        item = push_read(random_vector(8'h03));
      end
      drain();
      if (item.first_valid - item.accepted != worst) begin
        fail($sformatf("the last of 64 back-to-back reads took %0d cycles", item.first_valid - item.accepted));
      end

      phase = "read after write";
      write_item = push_write(make_request(1, VIEW_W, 0, 3, 4, 0), tensor_data(make_request(1, VIEW_W, 0, 3, 4, 0), 7));
      item = push_read(make_request(1, VIEW_B, 0, 0, 5, 0));
      drain();
      $display("[%0t] read behind a write took %0d cycles", $time, item.first_valid - item.accepted);
      $display("FIGURE read_latency_cycles %0d", worst);
    endtask

    // Acceptance order at the bank stage
    task automatic test_ordering();
      port_item writes [4];
      port_item first_read;
      port_item second_read;
      port_item late_read;
      port_item item;
      port_item other;
      port_item third;
      request_t r;
      request_t v;
      longint x;
      port_item previous;
      port_item contents [3];
      port_item flood [$];
      request_t vectors [3];
      request_list_t list;
      int start_give_ways;
      int start_holds;
      setup_tensors(8'h03);
      prefill(8'h03, 1);

      // Writes in cycles 0 to 3, reads in 0, 1 and 4, the last to the quad of the fourth write
      phase = "writes in cycles 0 to 3, reads in 0, 1 and 4";
      wait_cycles(3);
      x = model.cycle + 2;
      first_read = push_read(make_request(0, VIEW_C, 0, 0, 1, 0), 1, x);
      second_read = push_read(make_request(0, VIEW_C, 0, 0, 1, 2), 1, x + 1);
      late_read = push_read(make_request(0, VIEW_C, 0, 0, 0, 6), 1, x + 4);
      for (int i = 0; i < 4; i++) begin
        r = make_request(0, VIEW_C, 0, 0, 0, 2 * i);
        writes[i] = push_write(r, tensor_data(r, 2), 1, x + i);
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        check_accepted(writes[i], x + i, "writes in cycles 0 to 3, reads in 0, 1 and 4");
      end
      check_accepted(first_read, x, "writes in cycles 0 to 3, reads in 0, 1 and 4");
      check_accepted(second_read, x + 1, "writes in cycles 0 to 3, reads in 0, 1 and 4");
      check_accepted(late_read, x + 4, "writes in cycles 0 to 3, reads in 0, 1 and 4");
      check_vector(late_read, writes[3].data, "the read in cycle 4 returns the write of cycle 3");
      check_vector(first_read, tensor_data(first_read.request, 1), "the read in cycle 0 returns the old data");
      $display("[%0t] reads of cycles 0, 1 and 4 returned in cycles %0d, %0d and %0d", $time,
               first_read.first_valid - x, second_read.first_valid - x, late_read.first_valid - x);

      // Read and write of one vector in the same cycle
      phase = "same cycle, overlapping";
      wait_cycles(3);
      x = model.cycle + 2;
      v = make_request(0, VIEW_C, 0, 0, 2, 0);
      item = push_read(v, 1, x);
      other = push_write(v, tensor_data(v, 3), 1, x);
      drain();
      check_vector(item, tensor_data(v, 1), "a read in the cycle of an overlapping write returns the old data");
      if (item.first_valid - item.accepted != 10) begin
        fail($sformatf("the older overlapping read took %0d cycles", item.first_valid - item.accepted));
      end

      phase = "same cycle, apart";
      wait_cycles(3);
      x = model.cycle + 2;
      item = push_read(make_request(0, VIEW_C, 0, 0, 2, 2), 1, x);
      other = push_write(make_request(0, VIEW_C, 0, 0, 3, 0), tensor_data(make_request(0, VIEW_C, 0, 0, 3, 0), 3), 1, x);
      drain();
      if (item.first_valid - item.accepted != 11) begin
        fail($sformatf("a read that gave way once took %0d cycles", item.first_valid - item.accepted));
      end

      // The write reaches its bank stage in cycle 5 of its own, after the read has issued
      phase = "read one cycle ahead of a write";
      wait_cycles(3);
      x = model.cycle + 2;
      item = push_read(make_request(0, VIEW_C, 0, 0, 3, 2), 1, x);
      other = push_write(make_request(1, VIEW_W, 0, 2, 0, 0), tensor_data(make_request(1, VIEW_W, 0, 2, 0, 0), 3), 1,
                         x + 1);
      drain();
      if (item.first_valid - item.accepted != 10) begin
        fail($sformatf("a read one cycle ahead of a write took %0d cycles", item.first_valid - item.accepted));
      end

      phase = "write after read";
      wait_cycles(3);
      x = model.cycle + 2;
      v = make_request(1, VIEW_B, 0, 4, 3, 0);
      item = push_read(v, 1, x);
      other = push_write(make_request(1, VIEW_W, 0, 5, 0, 0), tensor_data(make_request(1, VIEW_W, 0, 5, 0, 0), 4), 1,
                         x + 2);
      drain();
      check_vector(item, tensor_data(v, 1), "a read before an overlapping write returns the old data");

      phase = "read after write";
      wait_cycles(3);
      x = model.cycle + 2;
      v = make_request(1, VIEW_W, 0, 6, 4, 0);
      other = push_write(v, tensor_data(v, 5), 1, x);
      item = push_read(make_request(1, VIEW_B, 0, 4, 5, 0), 1, x + 1);
      third = push_read(v, 1, x + 2);
      drain();
      check_vector(third, other.data, "a read after a write returns the written data");

      phase = "two writes around a read";
      wait_cycles(3);
      x = model.cycle + 2;
      v = make_request(0, VIEW_B, 0, 8, 1, 0);
      other = push_write(v, tensor_data(v, 6), 1, x);
      item = push_read(v, 1, x + 1);
      third = push_write(v, tensor_data(v, 7), 1, x + 2);
      drain();
      check_vector(item, other.data, "a read between two writes returns the first");
      item = push_read(v);
      drain();
      check_vector(item, third.data, "the later of two writes stays");

      // Counterexample of the rule without acceptance order
      phase = "read behind the third of three writes";
      v = make_request(0, VIEW_C, 0, 0, 1, 4);
      previous = push_write(v, tensor_data(v, 500));
      drain();
      x = model.cycle + 2;
      for (int i = 0; i < 3; i++) begin
        writes[i] = push_write(v, tensor_data(v, 501 + i), 1, x + i);
      end
      item = push_read(v, 1, x);
      other = push_read(v, 1, x + 1);
      third = push_read(v, 1, x + 3);
      drain();
      for (int i = 0; i < 3; i++) begin
        check_accepted(writes[i], x + i, "read behind the third of three writes");
      end
      check_accepted(item, x, "read behind the third of three writes");
      check_accepted(other, x + 1, "read behind the third of three writes");
      check_accepted(third, x + 3, "read behind the third of three writes");
      check_vector(item, previous.data, "R0 returns the data before W0");
      check_vector(other, writes[0].data, "R1 returns W0");
      check_vector(third, writes[2].data, "R3 returns W2");

      // R3 may issue only after W2, in cycle 10, so its data comes in cycle 15
      checks++;
      if (third.first_valid - x != 15) begin
        fail($sformatf("R3 offered its data in cycle %0d, expected 15", third.first_valid - x));
      end
      $display("[%0t] R0, R1 and R3 offered their data in cycles %0d, %0d and %0d", $time, item.first_valid - x,
               other.first_valid - x, third.first_valid - x);

      // Counterexample of read data chosen by order number
      phase = "read data order across 127 writes";
      vectors[0] = make_request(0, VIEW_C, 0, 0, 2, 4);
      vectors[1] = make_request(0, VIEW_C, 0, 0, 3, 4);
      vectors[2] = make_request(0, VIEW_C, 0, 0, 3, 6);
      for (int i = 0; i < 3; i++) begin
        contents[i] = push_write(vectors[i], tensor_data(vectors[i], 510 + i));
      end
      drain();
      x = model.cycle + 2;
      first_read = push_read(vectors[0], 1, x);
      second_read = push_read(vectors[1], 1, x + 1);
      list = tensor_vectors(1, VIEW_W);
      for (int i = 0; i < 127; i++) begin
        flood.push_back(push_write(list[i % list.size()], tensor_data(list[i % list.size()], 520 + i), 1, x + 2 + i));
      end
      late_read = push_read(vectors[2], 1, x + 129);

      // Hold rd_ready low from cycle 0 and raise it in cycle 140
      while (model.cycle < x - 1) begin
        @(tick_done);
      end
      rd_ready_mode = 2;
      while (model.cycle < x + 139) begin
        @(tick_done);
      end
      rd_ready_mode = 0;
      drain();
      check_accepted(first_read, x, "read data order across 127 writes");
      check_accepted(second_read, x + 1, "read data order across 127 writes");
      foreach (flood[i]) begin
        check_accepted(flood[i], x + 2 + i, "read data order across 127 writes");
      end
      check_accepted(late_read, x + 129, "read data order across 127 writes");
      check_vector(first_read, contents[0].data, "A leaves first with its own data");
      check_vector(second_read, contents[1].data, "B leaves second with its own data");
      check_vector(late_read, contents[2].data, "C leaves third with its own data");
      $display("[%0t] A, B and C offered their data in cycles %0d, %0d and %0d", $time, first_read.first_valid - x,
               second_read.first_valid - x, late_read.first_valid - x);

      // Writes against older reads that they overlap
      phase = "held writes";
      start_holds = model.holds;
      for (int i = 0; i < 48; i++) begin
        v = make_request(1, VIEW_B, 0, 4 * (i % 2), (i / 2) % 8, 0);
        item = push_read(v);
        r = make_request(1, VIEW_W, 0, (i * 3) % 8, 4 * ((i / 4) % 2), 0);
        other = push_write(r, tensor_data(r, 8 + i));
      end
      drain();
      if (model.holds == start_holds) begin
        fail("no write was held");
      end

      phase = "give-way";
      start_give_ways = model.give_ways;
      for (int i = 0; i < 40; i++) begin
        item = push_read(make_request(0, VIEW_C, 0, 0, i % 2, 2 * (i % 4)));
        r = make_request(1, VIEW_W, 0, i % 8, 4 * ((i / 8) % 2), 0);
        other = push_write(r, tensor_data(r, 60 + i));
      end
      drain();
      if (model.give_ways == start_give_ways) begin
        fail("no read gave way");
      end

      phase = "both ports back to back";
      random_traffic(8'h03, 300, 0, 100);
      drain();

      phase = "rd_ready low";
      rd_ready_mode = 2;
      random_traffic(8'h03, 60, 0, 400);
      wait_cycles(80);
      rd_ready_mode = 1;
      rd_ready_permille = 500;
      wait_cycles(60);
      rd_ready_mode = 2;
      wait_cycles(30);
      rd_ready_mode = 1;
      rd_ready_permille = 800;
      drain();
      rd_ready_mode = 0;
      $display("[%0t] ordering: %0d holds and %0d give-ways in all", $time, model.holds, model.give_ways);
    endtask

    // Views of every layout and conversions between them
    task automatic test_views();
      int generation;
      int list [5];
      request_list_t requests;
      port_item item;
      setup_tensors(8'h1F);
      generation = 10;
      list = '{0, 3, 4, 1, 2};
      rd_ready_mode = 1;
      rd_ready_permille = 900;
      foreach (list[i]) begin
        phase = $sformatf("tensor %0d in its own view, read in view B", list[i]);
        write_tensor(list[i], own_view(list[i]), generation);
        drain();
        read_tensor(list[i], VIEW_B);
        generation++;
        phase = $sformatf("tensor %0d in view B, read in its own view", list[i]);
        drain();
        write_tensor(list[i], VIEW_B, generation);
        drain();
        read_tensor(list[i], own_view(list[i]));
        generation++;
        drain();
      end

      // B vectors that start off the eight-pixel grid; the model decides which are legal
      phase = "view B off the grid";
      for (int w = 0; w < 8; w++) begin
        item = push_read(make_request(2, VIEW_B, 0, 4, 1, w), 0);
        item = push_read(make_request(3, VIEW_B, 0, 0, 1, w), 0);
        item = push_read(make_request(4, VIEW_B, 0, 8, 0, w), 0);
      end
      drain();

      phase = "views mixed";
      random_traffic(8'h1F, 300, 0, 200);
      drain();
      rd_ready_mode = 0;
    endtask

    // Every kind of error, singly and among good traffic
    task automatic setup_error_tensors();
      descriptor_t d;
      phase = "setup";
      enter_config();
      program_entry(6, standard_entry(6));
      program_entry(10, standard_entry(10));
      program_descriptor(0, tensor_descriptor(0));
      program_descriptor(1, tensor_descriptor(1));
      program_descriptor(2, tensor_descriptor(2));
      d = tensor_descriptor(3);
      d.entry_b = 11;
      program_descriptor(3, d);
      d = tensor_descriptor(0);
      d.base_row = 192;
      d.entry_b = 3;
      d.entry_c = 12;
      program_descriptor(5, d);
      d = tensor_descriptor(3);
      d.base_row = 36;
      d.mask0 = 0;
      d.entry_b = 10;
      program_descriptor(6, d);
      d = tensor_descriptor(0);
      d.base_row = 208;
      d.layout = 2'd3;
      d.entry_w = 2;
      program_descriptor(7, d);
      leave_config();
    endtask

    task automatic test_errors();
      request_t cases [$];
      bit [3:0] kinds [$];
      request_t r;
      access_t a;
      port_item item;
      bit [23:0] pattern;
      descriptor_t d;
      setup_error_tensors();
      prefill(8'h07, 1);

      cases.push_back(make_request(4, VIEW_C, 0, 0, 0, 0));   kinds.push_back(ERROR_UNPROGRAMMED);
      cases.push_back(make_request(4, 3, 0, 0, 0, 0));        kinds.push_back(ERROR_UNPROGRAMMED);
      cases.push_back(make_request(3, VIEW_B, 0, 0, 0, 0));   kinds.push_back(ERROR_UNPROGRAMMED);
      cases.push_back(make_request(5, VIEW_C, 0, 2, 0, 0));   kinds.push_back(ERROR_UNPROGRAMMED);
      cases.push_back(make_request(0, 3, 0, 0, 0, 0));        kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(7, VIEW_C, 0, 0, 0, 0));   kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(7, VIEW_W, 0, 0, 0, 0));   kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(7, VIEW_B, 0, 1, 0, 0));   kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(1, VIEW_C, 0, 0, 0, 0));   kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(0, VIEW_W, 0, 1, 0, 0));   kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(2, VIEW_W, 0, 0, 0, 0));   kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(3, 3, 0, 0, 0, 0));        kinds.push_back(ERROR_PAIR);
      cases.push_back(make_request(0, VIEW_C, 0, 2, 0, 0));   kinds.push_back(ERROR_MISALIGNED);
      cases.push_back(make_request(1, VIEW_W, 0, 0, 0, 2));   kinds.push_back(ERROR_MISALIGNED);
      cases.push_back(make_request(1, VIEW_B, 0, 0, 0, 1));   kinds.push_back(ERROR_MISALIGNED);
      cases.push_back(make_request(0, VIEW_B, 0, 1, 0, 0));   kinds.push_back(ERROR_MISALIGNED);
      cases.push_back(make_request(5, VIEW_B, 0, 0, 0, 0));   kinds.push_back(ERROR_CONFLICT);
      cases.push_back(make_request(6, VIEW_B, 0, 0, 0, 0));   kinds.push_back(ERROR_CONFLICT);
      cases.push_back(make_request(2, VIEW_B, 0, 0, 0, 1));   kinds.push_back(ERROR_CONFLICT);
      cases.push_back(make_request(0, VIEW_C, 0, 0, 0, 1));   kinds.push_back(ERROR_CONFLICT);

      // The repeating pattern must be the only fault of its case
      a = model.address(make_request(6, VIEW_B, 0, 0, 0, 0));
      pattern = model.table_entries[10].pattern;
      for (int k = 0; k < 8; k++) begin
        if (a.banks[3 * k +: 3] != (a.b0 ^ pattern[3 * k +: 3])) begin
          fail("bench setup: the repeating pattern case has a slot outside its expected bank");
        end
      end

      foreach (cases[i]) begin
        error_case(cases[i], kinds[i]);
      end

      // Dropped writes leave the old data
      phase = "dropped writes";
      for (int i = 0; i < 4; i++) begin
        item = push_write(make_request(0, VIEW_C, 0, 2, i, 0), {16{32'h0F0F0F0F}}, 0);
        item = push_write(make_request(1, VIEW_W, 0, i, 0, 1), {16{32'h0F0F0F0F}}, 0);
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        item = push_read(make_request(0, VIEW_C, 0, 0, i, 0));
        item = push_read(make_request(1, VIEW_W, 0, i, 0, 0));
      end
      drain();
      check_errors(8'h44, 0, "misaligned writes");
      clear_errors();

      // Errors in the middle of good traffic
      phase = "errors among good traffic";
      rd_ready_mode = 1;
      rd_ready_permille = 850;
      random_traffic(8'h07, 400, 120, 300);
      drain();
      reg_check(ERROR_KIND, "after mixed traffic");
      reg_check(ERROR_TENSOR);
      reg_check(STATUS);
      clear_errors();
      rd_ready_mode = 0;

      // W on NCHW whose entry_w names an entry that is not valid, while entry_b is valid
      phase = "view W naming an invalid entry";
      enter_config();
      d = tensor_descriptor(1);
      d.base_row = 96;
      d.entry_w = 13;
      program_descriptor(4, d);
      leave_config();
      error_case(make_request(4, VIEW_W, 0, 0, 0, 0), ERROR_UNPROGRAMMED);
      error_case(make_request(4, VIEW_W, 0, 3, 2, 4), ERROR_UNPROGRAMMED);
      error_case(make_request(4, 3, 0, 0, 0, 0), ERROR_PAIR);
      item = push_read(make_request(4, VIEW_B, 0, 0, 0, 0));
      drain();
    endtask

    // Sends a request with an error on each port and checks the error registers after each
    task automatic error_case(request_t r, bit [3:0] kind);
      port_item item;
      phase = $sformatf("error %s", request_text(r));
      if (model.address(r).error != kind) begin
        fail($sformatf("bench setup: the model gives kind %h, the case %h", model.address(r).error, kind));
      end
      item = push_read(r, 0);
      drain();
      if (!item.result_error || item.result != 0) begin
        fail("a read with an error did not return zeros with rd_error");
      end
      check_errors({4'b1000, kind}, r.tensor, "read");
      clear_errors();
      item = push_write(r, {16{32'hFFFFFFFF}}, 0);
      drain();
      check_errors({4'b0100, kind}, r.tensor, "write");
      clear_errors();
    endtask

    // Tensors in neighbouring rows, rows shared by mistake, and rewrites that clear bits
    task automatic test_aliasing();
      descriptor_t d;
      port_item item;
      port_item written;
      request_t v;
      bit [511:0] values [6];
      phase = "setup";
      shape[4] = 3;
      shape[5] = 3;
      enter_config();
      program_entry(7, standard_entry(7));
      program_descriptor(3, tensor_descriptor(3));
      d = tensor_descriptor(3);
      d.base_row = 36;
      d.mask1 = 8'h04;
      program_descriptor(4, d);
      leave_config();

      phase = "neighbouring rows";
      write_tensor(3, VIEW_C, 1);
      drain();
      write_tensor(4, VIEW_B, 2);
      drain();
      read_tensor(3, VIEW_B);
      read_tensor(4, VIEW_C);
      drain();
      write_tensor(3, VIEW_B, 3);
      drain();
      read_tensor(4, VIEW_B);
      read_tensor(3, VIEW_C);
      drain();
      write_tensor(4, VIEW_C, 4);
      read_tensor(3, VIEW_B);
      drain();
      read_tensor(4, VIEW_B);
      drain();

      // A tensor given the rows of another with a different matrix; the model says where each quad lands
      phase = "shared rows";
      golden_enabled = 0;
      forget_golden();
      enter_config();
      d = tensor_descriptor(3);
      d.mask0 = 8'h20;
      program_descriptor(5, d);
      leave_config();
      v = make_request(5, VIEW_C, 0, 0, 0, 0);
      written = push_write(v, tensor_data(v, 5));
      item = push_read(make_request(3, VIEW_C, 0, 0, 0, 0));
      drain();
      if (item.result == written.data) begin
        fail("a tensor read through another matrix returned the data in its own order");
      end
      read_tensor(3, VIEW_B);
      read_tensor(5, VIEW_C);
      drain();

      phase = "rewrites that clear bits";
      golden_enabled = 1;
      values[0] = '1;
      values[1] = '0;
      values[2] = {32{16'hA5A5}};
      values[3] = {32{16'h5A5A}};
      values[4] = '1;
      values[5] = {16{32'h0000FFFF}};
      v = make_request(3, VIEW_C, 0, 0, 1, 4);
      foreach (values[i]) begin
        written = push_write(v, values[i]);
        item = push_read(v);
        item.gap = 1;
        drain();
        check_vector(item, values[i], "a rewritten vector reads back as written");
        item = push_read(make_request(3, VIEW_B, 0, 4, 1, 0));
        drain();
      end
      written = push_write(make_request(3, VIEW_B, 0, 0, 1, 0), '0);
      item = push_read(v);
      drain();
    endtask

    // Ring protocol and register map
    task automatic ring_expect_forward(byte_list_t packet, byte_list_t expected, string what);
      ring_packet seen;
      longint first;
      if (received.size() > 0) begin
        received.delete();
      end
      fork
        ring_send(packet);
        begin
          ring_fall();
          first = ring_cycle;
        end
      join
      ring_wait_packet(20, seen);
      wait_ring(8);
      checks++;
      if (seen == null) begin
        fail($sformatf("%s: nothing forwarded", what));
      end else begin
        if (seen.start != first + 1) begin
          fail($sformatf("%s: forwarded %0d ring cycles after the input, expected 1", what, seen.start - first));
        end
        if (seen.bytes != expected) begin
          fail($sformatf("%s: forwarded %0d bytes, first %h, expected %0d bytes, first %h", what, seen.bytes.size(),
                         seen.bytes[0], expected.size(), expected[0]));
        end
      end
      if (received.size() > 0) begin
        fail($sformatf("%s: %0d more packets", what, received.size()));
        received.delete();
      end
    endtask

    task automatic wait_ring(int count);
      repeat (count) ring_rise();
    endtask

    task automatic ring_expect(byte_list_t packet, int expected, bit [7:0] expected_value, string what);
      int status;
      bit [7:0] value;
      ring_transfer(packet, status, value);
      checks++;
      if (status != expected || value != expected_value) begin
        fail($sformatf("%s: %s with %h, expected %s with %h", what, status_text(status), value, status_text(expected),
                       expected_value));
      end
    endtask

    // Byte i of table entry e gets a value that differs from the one held before, from the other bytes of the entry
    // and from byte i of every other entry
    function automatic bit [7:0] table_fill(int e, int i);
      bit [7:0] value;
      value = 8'((22 * e + i) * 7 + 8'h35);
      if (i == 21) begin
        value[0] = !model.table_entries[e].valid;
      end else if (value == model.table_byte(e, i)) begin
        value = ~value;
      end
      return value;
    endfunction

    task automatic test_ring();
      bit [7:0] value;
      byte_list_t packet;
      byte_list_t expected;
      ring_packet seen;
      int unmapped [$];
      table_entry_t entry;
      route_t destination;

      phase = "reset values";
      for (int a = 0; a < 5; a++) begin
        reg_check(15'(a));
      end
      for (int t = 0; t < 8; t += 7) begin
        for (int i = 0; i < 16; i++) begin
          reg_check(15'h0100 + 15'(16 * t + i), "descriptor");
        end
      end
      for (int t = 1; t < 7; t++) begin
        reg_check(15'h0101 + 15'(16 * t), "descriptor");
      end
      for (int e = 0; e < 16; e++) begin
        for (int i = 18; i < 22; i++) begin
          reg_check(15'h1000 + 15'(32 * e + i), "table");
        end
      end
      for (int e = 0; e < 5; e++) begin
        reg_check(15'h1000 + 15'(32 * e + 4 * e), "table");
      end
      for (int i = 22; i < 32; i += 3) begin
        reg_check(15'h1000 + 15'(32 * 5 + i), "table");
      end

      // Entry 5 may hold any settings that route its pair
      entry = '0;
      for (int i = 0; i < 18; i++) begin
        reg_read(15'h1000 + 15'(32 * 5 + i), value);
        entry.switches[8 * i +: 8] = value;
      end
      checks++;
      if (!routes_pattern(1, entry.switches, IDENTITY_PATTERN)) begin
        fail("the reset settings of table entry 5 do not route view B on NCHW");
      end

      phase = "writes outside the configuration state";
      reg_write(15'h0100, 8'h12);
      reg_write(15'h0111, 8'h80);
      reg_write(15'h1016, 8'h01);
      reg_write(15'h1000, 8'hFF);
      reg_write(CONTROL, 8'h02);
      reg_check(15'h0100);
      reg_check(15'h0111);
      reg_check(15'h1016);
      reg_check(15'h1000);
      reg_check(CONTROL);
      reg_check(STATUS);

      phase = "register map";
      packet = request_packet(1, CONTROL, 8'h01);
      expected = '{8'h00, 8'h80, 8'h00, 8'h01};
      if (packet != expected) begin
        fail("bench setup: the configure request differs from the example");
      end
      reg_write(CONTROL, 8'h01);
      do begin
        reg_read(STATUS, value);
      end while (!value[0]);
      ring_expect(request_packet(0, STATUS, 8'h00), RESPONSE_DONE, 8'h01, "example: read STATUS");
      reg_check(CONTROL);
      for (int i = 0; i < 16; i++) begin
        reg_write(15'h0170 + 15'(i), 8'hFF);
        reg_check(15'h0170 + 15'(i), "descriptor 7 after writing ones");
      end
      for (int i = 0; i < 16; i++) begin
        reg_write(15'h0160 + 15'(i), 8'(8'h11 * i + 3));
      end
      for (int i = 0; i < 16; i++) begin
        reg_check(15'h0160 + 15'(i), "descriptor 6");
      end
      reg_write(15'h0161, 8'h06);
      reg_check(15'h0161, "format bit");
      for (int i = 0; i < 32; i++) begin
        reg_write(15'h11E0 + 15'(i), 8'hFF);
      end
      for (int i = 0; i < 32; i++) begin
        reg_check(15'h11E0 + 15'(i), "table entry 15 after writing ones");
      end
      for (int i = 0; i < 22; i++) begin
        reg_write(15'h1140 + 15'(i), 8'($urandom));
      end
      for (int i = 0; i < 22; i++) begin
        reg_check(15'h1140 + 15'(i), "table entry 10");
      end
      reg_write(CONTROL, 8'hFC);
      reg_check(CONTROL, "after writing FC");
      reg_write(CONTROL, 8'h01);
      reg_check(CONTROL);
      reg_write(CONTROL, 8'h00);

      // Read back only after every byte is written, so that a write landing in another byte shows
      phase = "every table and descriptor byte";
      enter_config();
      for (int e = 0; e < 16; e++) begin
        for (int i = 0; i < 22; i++) begin
          reg_write(15'h1000 + 15'(32 * e + i), table_fill(e, i));
        end
      end
      for (int t = 0; t < 8; t++) begin
        for (int i = 0; i < 16; i++) begin
          reg_write(15'h0100 + 15'(16 * t + i), 8'((16 * t + i) * 11 + 8'h4B));
        end
      end
      for (int e = 0; e < 16; e++) begin
        for (int i = 0; i < 22; i++) begin
          reg_check(15'h1000 + 15'(32 * e + i), $sformatf("table entry %0d byte %0d", e, i));
        end
      end
      for (int t = 0; t < 8; t++) begin
        for (int i = 0; i < 16; i++) begin
          reg_check(15'h0100 + 15'(16 * t + i), $sformatf("descriptor %0d byte %0d", t, i));
        end
      end

      // Return the table and descriptors to their reset contents
      core_reset(20.0);
      wait_ready();
      wait_ring(3);
      reg_check(15'h1000 + 15'(32 * 14 + 7), "entry 14 byte 7 after a core reset");
      reg_check(15'h1000 + 15'(32 * 1 + 19), "entry 1 byte 19 after a core reset");
      reg_check(15'h1000 + 15'(32 * 5 + 21), "entry 5 valid after a core reset");
      reg_check(15'h0171, "descriptor 7 byte 1 after a core reset");
      reg_check(CONTROL);

      phase = "unmapped addresses";
      unmapped = '{15'h0005, 15'h0006, 15'h00FF, 15'h0180, 15'h0200, 15'h0FFF, 15'h1200, 15'h2000, 15'h4100,
                   15'h7FFF};
      foreach (unmapped[i]) begin
        ring_expect(request_packet(0, 15'(unmapped[i]), 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
        ring_expect(request_packet(1, 15'(unmapped[i]), 8'h01), RESPONSE_REFUSED, 8'h00, "unmapped write");
      end
      reg_check(CONTROL, "after unmapped writes");

      phase = "malformed packets";
      packet = request_packet(0, STATUS, 8'h00);
      packet.push_back(8'h00);
      ring_expect(packet, RESPONSE_REFUSED, 8'h00, "read of four bytes");
      packet = request_packet(1, CONTROL, 8'h01);
      void'(packet.pop_back());
      ring_expect(packet, RESPONSE_REFUSED, 8'h00, "write of three bytes");
      packet = request_packet(1, CONTROL, 8'h01);
      packet.push_back(8'h01);
      ring_expect(packet, RESPONSE_REFUSED, 8'h00, "write of five bytes");
      packet = '{8'h00, 8'h80};
      ring_expect(packet, RESPONSE_REFUSED, 8'h00, "two bytes");
      packet = '{8'h00};
      ring_expect(packet, RESPONSE_REFUSED, 8'h00, "one byte");
      reg_check(CONTROL, "after malformed writes");
      reg_check(STATUS);

      phase = "forwarding";
      packet = request_packet(0, STATUS, 8'h00, 1);
      expected = request_packet(0, STATUS, 8'h00, 0);
      ring_expect_forward(packet, expected, "read with hop count 1");
      packet = request_packet(1, CONTROL, 8'h01, 1);
      expected = request_packet(1, CONTROL, 8'h01, 0);
      ring_expect_forward(packet, expected, "write with hop count 1");
      packet = request_packet(1, 15'h0100, 8'h33, 127);
      expected = request_packet(1, 15'h0100, 8'h33, 126);
      ring_expect_forward(packet, expected, "write with hop count 127");
      packet = '{8'h05, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9A, 8'hBC};
      expected = '{8'h04, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9A, 8'hBC};
      ring_expect_forward(packet, expected, "long packet");
      packet = '{8'h80, 8'h5C};
      ring_expect_forward(packet, packet, "done response");
      packet = '{8'h81, 8'h00};
      ring_expect_forward(packet, packet, "refusal");
      packet = '{8'hFF, 8'hA5, 8'h3C};
      ring_expect_forward(packet, packet, "response-like packet of three bytes");
      reg_check(CONTROL, "after forwarding");

      // A request while the previous one is unanswered
      phase = "second request dropped";
      fork
        begin
          ring_send(request_packet(0, ERROR_KIND, 8'h00));
          packet = '{8'h00};
          ring_send(packet);
        end
      join
      ring_wait_packet(300, seen);
      wait_ring(300);
      checks++;
      if (seen == null) begin
        fail("no answer to the first of two requests");
      end else if (seen.bytes.size() != 2 || seen.bytes[0] != 8'h80) begin
        fail($sformatf("the first of two requests answered with %h", seen.bytes[0]));
      end
      if (received.size() != 0) begin
        fail($sformatf("%0d answers to a request sent before the previous one was answered", received.size()));
        received.delete();
      end
      fork
        begin
          ring_send(request_packet(0, STATUS, 8'h00));
          ring_send(request_packet(0, CONTROL, 8'h00));
        end
      join
      ring_wait_packet(300, seen);
      wait_ring(300);
      if (received.size() != 0) begin
        fail("a dropped read was answered");
        received.delete();
      end
      reg_check(CONTROL, "after a dropped request");

      phase = "back-to-back requests";
      for (int i = 0; i < 20; i++) begin
        reg_check(15'h1000 + 15'(32 * (i % 6) + 18), "pattern byte");
      end

      // Traffic goes on while the ring is busy
      phase = "ring with traffic";
      setup_tensors(8'h03);
      prefill(8'h03, 1);
      random_traffic(8'h03, 200, 0, 50);
      for (int i = 0; i < 12; i++) begin
        reg_check(15'h0100 + 15'(i), "descriptor 0 during traffic");
      end
      drain();

      // Scan mode without shift, with the ring domain on clk while ring_clk keeps toggling
      phase = "ring on clk in scan mode";
      ring_clock_select(1);
      random_traffic(8'h03, 60, 0, 70);
      reg_check(STATUS, "in scan mode");
      reg_check(CONTROL, "in scan mode");
      for (int i = 0; i < 15; i++) begin
        reg_check(15'h0100 + 15'(i), "descriptor 0 in scan mode");
      end
      for (int i = 16; i < 22; i++) begin
        reg_check(15'h1000 + 15'(32 * 6 + i), "entry 6 in scan mode");
      end
      ring_expect(request_packet(1, 15'h0100, 8'h55), RESPONSE_REFUSED, 8'h00, "descriptor write in scan mode");
      reg_write(ERROR_KIND, 8'h00);
      reg_check(ERROR_KIND, "cleared in scan mode");
      packet = request_packet(1, CONTROL, 8'h01, 2);
      expected = request_packet(1, CONTROL, 8'h01, 1);
      ring_expect_forward(packet, expected, "write with hop count 2 in scan mode");
      packet = '{8'h81, 8'h00};
      ring_expect_forward(packet, packet, "refusal in scan mode");
      drain();
      reg_check(15'h0100, "descriptor 0 after traffic in scan mode");
      ring_clock_select(0);
      reg_check(STATUS, "after scan mode");
      reg_check(15'h1000 + 15'(32 * 6 + 18), "entry 6 after scan mode");
    endtask

    // Moves the ring domain to clk (scan_mode = 1, scan_en = 0) or back to ring_clk, with the ring empty. The
    // switch is made while both clocks are low, so that the ring domain sees no extra edge.
    task automatic ring_clock_select(bit on_clk);
      wait_ring(20);
      do begin
        @(negedge vif.clk);
      end while (vif.ring_clk !== 1'b0);
      vif.scan_mode = on_clk;
      ring_on_clk = on_clk;
      wait_cycles(12);
      $display("[%0t] ring domain on %0s", $time, on_clk ? "clk" : "ring_clk");
    endtask

    // Configuration state with traffic in flight
    task automatic test_config();
      bit [7:0] value;
      bit fault;
      bit [15:0] fault_rows;
      longint started;
      descriptor_t d;
      table_entry_t entry;
      port_item item;
      int bank [8];
      setup_tensors(8'h03);
      prefill(8'h03, 1);

      phase = "BIST start outside the configuration state";
      rd_ready_mode = 1;
      rd_ready_permille = 900;
      random_traffic(8'h03, 400, 0, 10);
      wait_cycles(50);
      reg_write(CONTROL, 8'h02);
      reg_write(15'h0100, 8'h07);

      // Hold the read data at the port so that reads stay in flight through the change
      phase = "configure with traffic";
      rd_ready_mode = 2;
      wait_cycles(12);
      reg_write(CONTROL, 8'h01);
      wait_cycles(30);
      if (model.reads.size() == 0) begin
        fail("bench setup: no read in flight while configuring");
      end
      reg_read(STATUS, value);
      if (value[0]) begin
        fail("idle high while read data waits at the port");
      end
      reg_write(15'h0100, 8'h07);
      reg_write(15'h1016, 8'h00);
      reg_write(CONTROL, 8'h03);
      reg_check(STATUS);
      rd_ready_mode = 1;
      rd_ready_permille = 600;
      wait_in_flight();
      do begin
        reg_read(STATUS, value);
      end while (!value[0]);
      if (!model.idle()) begin
        fail("idle rose before the pipeline emptied");
      end

      // New matrix for tensor 0 and a new entry for its view B
      phase = "table rewritten";
      forget_golden();
      d = tensor_descriptor(0);
      d.mask0 = 8'h02;
      d.mask1 = 8'h01;
      d.entry_b = 11;
      for (int k = 0; k < 8; k++) begin
        bank[k] = ((k & 1) << 2) | (((k >> 1) & 1) << 1) | ((k >> 2) & 1);
      end
      entry = '0;
      entry.pattern = pattern_of(bank);
      entry.switches = route_pattern(0, entry.pattern);
      entry.valid = 1;
      program_entry(11, entry);
      program_descriptor(0, d);
      reg_write(CONTROL, 8'h01);
      reg_write(CONTROL, 8'h00);
      drain();
      write_tensor(0, VIEW_C, 20);
      drain();
      read_tensor(0, VIEW_B);
      drain();

      phase = "configure again with traffic";
      random_traffic(8'h03, 200, 0, 30);
      wait_cycles(40);
      reg_write(CONTROL, 8'h01);
      wait_in_flight();
      do begin
        reg_read(STATUS, value);
      end while (!value[0]);
      reg_write(CONTROL, 8'h00);
      drain();
      rd_ready_mode = 0;

      // BIST over the SRAM model's coupling fault, when the run names one. The aggressor row lies above the victim
      // and both backgrounds hold 0 in bit 1. Only March element 3 writes 1 into the aggressor before it reads the
      // victim, and only because it walks down, so the fault is seen only when that element descends.
      phase = "BIST over a coupling fault";
      fault = $value$plusargs("sram_coupling_fault=%h", fault_rows) != 0;
      if (fault && (fault_rows[15:8] <= fault_rows[7:0] || fault_rows[15:8] < 8'h40 || fault_rows[7:0] < 8'h40)) begin
        fail($sformatf("bench setup: coupling fault rows %h do not suit this run", fault_rows));
      end
      enter_config();
      started = model.cycle;
      reg_write(CONTROL, 8'h03);
      do begin
        reg_read(STATUS, value);
      end while (value[1] && model.cycle < started + 7000);
      checks++;
      if (value[1] || !value[2]) begin
        fail($sformatf("BIST did not end (STATUS %h)", value));
      end else if (value[3] != fault) begin
        fail($sformatf("BIST %s with %s", value[3] ? "failed" : "passed",
                       fault ? "a coupling fault in every bank" : "no fault"));
      end
      $display("[%0t] BIST over %0s ended with STATUS %h", $time, fault ? "a coupling fault" : "no fault", value);
      if (model.bist_busy) begin
        model.bist_finish();
      end
      model.bist_fail = fault;
      model.bist_banks = fault ? 8'hFF : 8'h00;
      reg_check(BIST_FAIL, "after BIST over a coupling fault");
      reg_check(STATUS, "after BIST over a coupling fault");
      leave_config();
      read_tensor(0, VIEW_C);
      drain();
    endtask

    // Resets
    task automatic core_reset(real low_ns, real offset_ns = 0.31);
      #(offset_ns);
      vif.rst_n = 0;
      #(low_ns);
      vif.rst_n = 1;
    endtask

    task automatic ring_reset(real low_ns, real offset_ns = 0.53);
      #(offset_ns);
      vif.ring_rst_n = 0;
      #(low_ns);
      vif.ring_rst_n = 1;
    endtask

    // Waits until the ring node has left reset and seen valid low
    task automatic ring_recover();
      wait_ring(5);
    endtask

    task automatic first_access_after_core_reset(string what);
      port_item write_item;
      port_item read_item;
      int resets;
      resets = model.resets;
      while (model.wr_ready() || model.rq_ready()) begin
        @(tick_done);
      end
      write_item = push_write(make_request(2, VIEW_C, 0, 0, 0, 0), '1, 0);
      read_item = push_read(make_request(2, VIEW_C, 0, 0, 0, 0), 0);
      while (model.resets == resets || model.in_reset()) begin
        @(tick_done);
      end
      drain();
      checks++;
      if (write_item.accepted != first_ready_after_reset || read_item.accepted != first_ready_after_reset) begin
        fail($sformatf("%s: first accesses in cycles %0d and %0d, readies first high in %0d", what, write_item.accepted,
                       read_item.accepted, first_ready_after_reset));
      end
      if (!read_item.result_error) begin
        fail($sformatf("%s: the first read after reset had no error", what));
      end
    endtask

    task automatic test_resets();
      port_item item;
      int status;
      bit [7:0] value;
      ring_packet seen;
      byte_list_t packet;
      int tensor;
      int outcomes [3];
      request_t v;
      longint x;
      port_item writes [3];
      setup_tensors(8'h03);
      prefill(8'h03, 1);

      phase = "core reset in traffic";
      rd_ready_mode = 1;
      rd_ready_permille = 900;
      random_traffic(8'h03, 200, 0, 10);
      wait_cycles(100);
      core_reset(20.0, 0.17);
      wait_ready();
      wait_cycles(3);
      write_queue.delete();
      read_queue.delete();
      drain();
      reg_check(ERROR_KIND, "after a core reset in traffic");
      reg_check(CONTROL);
      reg_check(15'h0101, "descriptor 0 after a core reset");
      reg_check(15'h1015, "entry 0 after a core reset");
      clear_errors();

      phase = "first access after a core reset";
      fork
        core_reset(16.0, 0.61);
        first_access_after_core_reset("core reset at minimum length");
      join
      check_errors(8'hC1, 2, "first accesses");
      clear_errors();

      phase = "memory kept over a core reset";
      setup_tensors(8'h03);
      read_tensor(0, VIEW_C);
      read_tensor(1, VIEW_W);
      drain();
      prefill(8'h03, 2);

      phase = "ring reset in traffic";
      random_traffic(8'h03, 200, 0, 20);
      wait_cycles(40);
      fork
        ring_send(request_packet(0, STATUS, 8'h00));
        begin
          wait_ring(2);
          ring_reset(24.0);
        end
      join
      ring_wait_packet(200, seen);
      if (seen != null) begin
        fail("a request cut off by a ring reset was answered");
      end
      ring_recover();
      reg_check(ERROR_KIND, "first access after a ring reset");
      drain();

      phase = "ring reset at minimum length";
      random_traffic(8'h03, 100, 0, 40);
      ring_reset(16.0);
      ring_recover();
      reg_check(15'h0100 + 15'h0011, "first access after a short ring reset");
      drain();

      phase = "both resets at minimum length";
      fork
        core_reset(16.0, 0.43);
        ring_reset(16.0, 0.47);
        first_access_after_core_reset("both resets");
      join
      ring_recover();
      reg_check(ERROR_KIND, "ring after both resets");
      clear_errors();

      // A packet cut by a ring reset; its tail would enter the configuration state if decoded
      phase = "packet cut by a ring reset";
      fork
        begin
          packet = '{8'h00, 8'h80, 8'h00, 8'h01, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h00, 8'h80, 8'h00, 8'h01};
          ring_send(packet);
        end
        begin
          wait_ring(2);
          ring_reset(17.0, 0.9);
        end
      join
      ring_wait_packet(100, seen);
      if (seen != null) begin
        fail("the tail of a packet cut by a ring reset was decoded");
      end
      reg_check(CONTROL, "after a cut packet");

      // The ring side refuses while the core is in reset and goes on forwarding
      phase = "ring during a core reset";
      setup_tensors(8'h01);
      fork
        core_reset(300.0, 0.37);
        begin
          wait_ring(8);
          ring_expect(request_packet(0, STATUS, 8'h00), RESPONSE_REFUSED, 8'h00, "read during a core reset");
          ring_expect(request_packet(1, CONTROL, 8'h01), RESPONSE_REFUSED, 8'h00, "write during a core reset");
          ring_expect_forward(request_packet(0, STATUS, 8'h00, 1), request_packet(0, STATUS, 8'h00, 0),
                              "forwarding during a core reset");
        end
      join
      wait_ready();
      wait_ring(3);
      reg_check(CONTROL, "after a request refused in reset");
      reg_check(15'h0101, "descriptor 0 after a long core reset");

      // Core reset in every cycle of a ring transfer
      phase = "core reset across a ring transfer";
      outcomes = '{0, 0, 0};
      for (int offset = 0; offset < 64; offset++) begin
        tensor = offset % 8;
        item = push_read(make_request(tensor, VIEW_C, 0, 0, 0, 0), 0);
        drain();
        if (offset % 2 == 0) begin
          fork
            ring_transfer(request_packet(0, ERROR_TENSOR, 8'h00), status, value);
            core_reset(16.0, 1.0 * offset + 0.37);
          join
          // A read answered as done was performed before the core entered reset, so it returns the tensor
          if (status == RESPONSE_DONE && value != 8'(8'h80 | tensor)) begin
            fail($sformatf("offset %0d: ERROR_TENSOR read as %h, expected %h", offset, value, 8'(8'h80 | tensor)));
          end
        end else begin
          model.block_pending = 1;
          fork
            ring_transfer(request_packet(1, CONTROL, 8'h01), status, value);
            core_reset(16.0, 1.0 * offset + 0.37);
          join
        end
        outcomes[status]++;
        if (status == RESPONSE_NONE) begin
          fail($sformatf("offset %0d: a ring transfer cut by a core reset got no answer", offset));
        end
        wait_ready();
        wait_ring(3);
        if (model.block_pending) begin
          model.block_pending = 0;
        end
        reg_check(CONTROL, $sformatf("after a core reset at offset %0d", offset));
        reg_check(ERROR_TENSOR);
      end
      $display("[%0t] transfers cut by a core reset: %0d done, %0d refused", $time, outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0) begin
        fail("the core reset sweep did not reach both outcomes");
      end
      rd_ready_mode = 0;

      // The logic's first reset edge, lead + 3 edges after the handshake of the first of two writes to one vector,
      // meets them and a read of the vector. A write's issue register is loaded as its cycle 5 begins, four edges
      // after the handshake, and the bank takes it at the next edge. A write in the issue register at the first
      // reset edge is written, and the requests behind it are lost.
      phase = "core reset at the bank stage";
      v = make_request(0, VIEW_C, 0, 0, 3, 4);
      for (int lead = 0; lead < 8; lead++) begin
        enter_config();
        program_descriptor(0, tensor_descriptor(0));
        leave_config();
        writes[0] = push_write(v, tensor_data(v, 200 + 3 * lead));
        drain();
        x = model.cycle + 2;
        writes[1] = push_write(v, tensor_data(v, 201 + 3 * lead), 1, x);
        writes[2] = push_write(v, tensor_data(v, 202 + 3 * lead), 1, x + 1);
        item = push_read(v, 1, x + 2);
        while (model.cycle < x + lead) begin
          @(tick_done);
        end
        core_reset(16.0, 0.1);
        wait_ready();
        wait_ring(3);
        check_accepted(writes[1], x, "writes around a core reset");
        check_accepted(writes[2], x + 1, "writes around a core reset");
        check_accepted(item, x + 2, "read behind writes around a core reset");
        enter_config();
        program_descriptor(0, tensor_descriptor(0));
        leave_config();
        item = push_read(v);
        drain();
        check_vector(item, writes[(lead < 2) ? 0 : (lead == 2) ? 1 : 2].data,
                     $sformatf("first reset edge %0d edges after the handshake of the first write", lead + 3));
      end
      clear_errors();
    endtask

    // Memory BIST
    task automatic poll_bist(longint started, longint answered, string what);
      bit [7:0] value;
      longint limit;
      limit = answered + 7000;
      do begin
        reg_read(STATUS, value);
      end while (value[1] && model.cycle < limit);
      checks++;
      if (value[1] || !value[2]) begin
        fail($sformatf("%s: BIST did not end (STATUS %h)", what, value));
      end
      if (value[3]) begin
        fail($sformatf("%s: BIST failed", what));
      end
      if (model.cycle < started + 5120) begin
        fail($sformatf("%s: BIST ended after %0d cycles", what, model.cycle - started));
      end
      $display("[%0t] %s: BIST done within %0d cycles of the start", $time, what, model.cycle - started);
      if (model.bist_busy) begin
        model.bist_finish();
      end
    endtask

    task automatic test_mbist();
      bit [7:0] value;
      longint started;
      longint answered;
      setup_tensors(8'h03);
      prefill(8'h03, 1);

      phase = "BIST refused with traffic";
      random_traffic(8'h03, 100, 0, 1);
      wait_cycles(20);
      reg_write(CONTROL, 8'h02);
      reg_check(STATUS);
      drain();
      reg_write(CONTROL, 8'h02);
      reg_check(STATUS);

      phase = "BIST";
      enter_config();
      started = model.cycle;
      reg_write(CONTROL, 8'h03);
      answered = model.cycle;
      reg_read(STATUS, value);
      if (value[2:0] != 3'b010) begin
        fail($sformatf("STATUS %h after the BIST start", value));
      end
      reg_write(15'h0100, 8'h01);
      reg_check(CONTROL);
      poll_bist(started, answered, "first run");
      reg_check(BIST_FAIL);
      reg_check(STATUS);
      reg_check(CONTROL);
      leave_config();

      // BIST leaves the second background in every word
      phase = "memory after BIST";
      read_tensor(0, VIEW_C);
      read_tensor(1, VIEW_B);
      drain();
      prefill(8'h03, 2);

      phase = "BIST with configure cleared";
      enter_config();
      started = model.cycle;
      reg_write(CONTROL, 8'h03);
      answered = model.cycle;
      reg_read(STATUS, value);
      if (value[2:0] != 3'b010) begin
        fail($sformatf("STATUS %h after the second BIST start", value));
      end
      reg_write(CONTROL, 8'h00);
      reg_check(STATUS);
      while (model.bist_busy && model.cycle < answered + 7000) begin
        @(tick_done);
      end
      checks++;
      if (model.bist_busy) begin
        fail("readies did not rise at the end of BIST");
        model.bist_finish();
      end else if (model.cycle < started + 5120 || model.cycle > answered + 6000) begin
        fail($sformatf("readies rose %0d cycles after the BIST start", model.cycle - started));
      end
      $display("[%0t] second run: readies rose %0d cycles after the start", $time, model.cycle - started);
      reg_check(STATUS);
      reg_check(BIST_FAIL);
      read_tensor(0, VIEW_B);
      drain();
      prefill(8'h03, 3);
      read_tensor(0, VIEW_B);
      read_tensor(1, VIEW_W);
      drain();
    endtask

    // Sustained conversion workload
    task automatic queue_round(int round, int generation);
      case (round % 4)
        0: begin
          write_tensor(0, VIEW_C, generation);
          write_tensor(1, VIEW_W, generation);
          read_tensor(4, VIEW_B);
        end
        1: begin
          write_tensor(4, VIEW_C, generation);
          read_tensor(0, VIEW_B);
          read_tensor(1, VIEW_B);
        end
        2: begin
          write_tensor(0, VIEW_B, generation);
          write_tensor(1, VIEW_B, generation);
          read_tensor(4, VIEW_C);
        end
        default: begin
          write_tensor(4, VIEW_B, generation);
          read_tensor(0, VIEW_C);
          read_tensor(1, VIEW_W);
        end
      endcase
    endtask

    task automatic test_workload();
      longint start_cycle;
      longint start_moved;
      longint moved;
      longint cycles;
      setup_tensors(8'h13);
      prefill(8'h13, 1);

      phase = "workload";
      rd_ready_mode = 1;
      rd_ready_permille = 985;
      for (int round = 0; round < 64; round++) begin
        queue_round(round, 100 + round);
      end
      wait_cycles(200);
      start_cycle = model.cycle;
      start_moved = write_accepts + data_transfers;
      $display("FIGURE workload_window_start_ns %0d", longint'($realtime));
      $display("FIGURE power_window_start_ns %0d", longint'($realtime));
      wait_cycles(3000);
      cycles = model.cycle - start_cycle;
      moved = write_accepts + data_transfers - start_moved;
      $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
      $display("FIGURE power_window_end_ns %0d", longint'($realtime));
      $display("[%0t] workload: %0d vectors in %0d cycles", $time, moved, cycles);
      if (write_queue.size() == 0 || read_queue.size() == 0) begin
        fail("a port ran out of work inside the measured window");
      end
      $display("FIGURE sustained_vectors_per_kcycle %0d", (moved * 1000) / cycles);
      drain();
      rd_ready_mode = 0;
    endtask

    // Power virus from its vector file
    task automatic test_virus();
      bit [575:0] vectors [0:4095];
      int count;
      request_t r;
      port_item item;
      longint start_cycle;
      setup_tensors(8'h3F);
      prefill(8'h3F, 1);

      phase = "virus";
      for (int i = 0; i < 4096; i++) begin
        vectors[i] = '0;
      end
      $readmemh("tests/cases/power_virus.hex", vectors);
      count = 0;
      for (int i = 0; i < 4096; i++) begin
        if (vectors[i][571:568] == 4'h1 || vectors[i][571:568] == 4'h2) begin
          r = make_request(int'(vectors[i][567:564]), int'(vectors[i][563:560]), int'(vectors[i][559:548]),
                           int'(vectors[i][547:536]), int'(vectors[i][535:524]), int'(vectors[i][523:512]));
          if (vectors[i][571:568] == 4'h1) begin
            item = push_write(r, vectors[i][511:0]);
          end else begin
            item = push_read(r);
          end
          count++;
        end
      end
      if (count < 1000) begin
        fail($sformatf("the power virus file holds %0d vectors", count));
      end
      start_cycle = model.cycle;
      $display("FIGURE virus_start_ns %0d", longint'($realtime));
      $display("FIGURE power_window_start_ns %0d", longint'($realtime));
      while (write_queue.size() > 0 || read_queue.size() > 0) begin
        @(tick_done);
      end
      $display("FIGURE virus_end_ns %0d", longint'($realtime));
      $display("FIGURE power_window_end_ns %0d", longint'($realtime));
      $display("[%0t] virus: %0d vectors in %0d cycles", $time, count, model.cycle - start_cycle);
      drain();
    endtask

    // Mixed random traffic with errors, back-pressure and a configuration pass
    task automatic test_random();
      bit [7:0] value;
      setup_tensors(8'h3F);
      prefill(8'h3F, 1);
      rd_ready_mode = 1;
      for (int burst = 0; burst < 4; burst++) begin
        phase = $sformatf("random burst %0d", burst);
        rd_ready_permille = 600 + 130 * burst;
        random_traffic(8'h3F, 300, 60, 1000 * burst, 150);
        if (burst == 2) begin
          wait_cycles(150);
          reg_write(CONTROL, 8'h01);
          wait_in_flight();
          do begin
            reg_read(STATUS, value);
          end while (!value[0]);
          reg_write(CONTROL, 8'h00);
        end
        drain();
        reg_check(ERROR_KIND, "after a random burst");
        reg_check(ERROR_TENSOR);
        clear_errors();
      end
      rd_ready_mode = 0;
    endtask

    task automatic run_test();
      case (test_name)
        "latency": test_latency();
        "ordering": test_ordering();
        "views": test_views();
        "errors": test_errors();
        "aliasing": test_aliasing();
        "ring": test_ring();
        "config": test_config();
        "resets": test_resets();
        "mbist": test_mbist();
        "workload": test_workload();
        "virus": test_virus();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
