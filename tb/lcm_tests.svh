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

      // The write reaches its bank stage in cycle 4 of its own, the read's cycle 5, after the read has issued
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
      d.base_row = SMALL ? 80 : 192;
      d.entry_b = 3;
      d.entry_c = 12;
      program_descriptor(5, d);
      d = tensor_descriptor(3);
      d.base_row = 36;
      d.mask0 = 0;
      d.entry_b = 10;
      program_descriptor(6, d);
      d = tensor_descriptor(0);
      d.base_row = SMALL ? 88 : 208;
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
      d.base_row = SMALL ? 48 : 96;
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

    // Descriptor bits above the memory's field widths, coordinates whose products reach past the quad address, and
    // sums that wrap at the memory's size
    function automatic descriptor_t address_descriptor(int t);
      descriptor_t d;
      d = '0;
      d.valid = 1;
      d.layout = LAYOUT_NHWC;
      d.stride_c = 1;

      // One matrix on the three lowest and the three highest row bits serves every tensor of the test
      d.mask0 = 8'(8'h01 | (BANK_ROWS / 8));
      d.mask1 = 8'(8'h02 | (BANK_ROWS / 4));
      d.mask2 = 8'(8'h04 | (BANK_ROWS / 2));
      case (t)
        0, 1: begin
          d.base_row = 3;
          d.stride_n = 296;
          d.stride_h = 808;
          d.stride_w = 24;
        end
        // Channels stored downwards, eight quads apart: each slot's product k * stride_c passes the top
        2: begin
          d.base_row = 23;
          d.stride_c = 11'(QUADS - 8);
          d.stride_n = 320;
          d.stride_h = 192;
          d.stride_w = 448;
        end
        // Slots an eighth of the memory apart from row 5/8 up, so that slots 3 to 7 wrap past the top
        default: begin
          d.base_row = 8'(5 * BANK_ROWS / 8 + 1);
          d.stride_c = 11'(QUADS / 8);
          d.stride_n = 0;
          d.stride_h = 8;
          d.stride_w = 1;
          d.entry_c = 11;
        end
      endcase
      return d;
    endfunction

    task automatic test_addressing();
      descriptor_t d;
      table_entry_t entry;
      int bank [8];
      bit [7:0] clean [15];
      bit [7:0] above [15];
      bit [7:0] value;
      request_t v;
      request_t other_view;
      port_item written;
      port_item item;
      port_item other;
      longint x;
      int n;
      int h;
      int w;

      // Quads written by earlier tests under other matrices mean nothing under this one
      phase = "setup";
      forget_golden();
      for (int k = 0; k < 8; k++) begin
        bank[k] = 5 ^ ((5 + k) % 8);
      end
      entry = '0;
      entry.pattern = pattern_of(bank);
      entry.switches = route_pattern(0, entry.pattern);
      entry.valid = 1;
      enter_config();
      program_entry(11, entry);
      program_descriptor(0, address_descriptor(0));
      program_descriptor(2, address_descriptor(2));
      program_descriptor(3, address_descriptor(3));

      // Tensor 1 repeats tensor 0 with every bit above a field's width set
      phase = "descriptor bits above the field widths";
      for (int i = 0; i < 15; i++) begin
        clean[i] = model.descriptor_byte(0, i);
        above[i] = 8'h00;
      end
      above[0] = ~8'(BANK_ROWS - 1);
      for (int i = 3; i < 10; i += 2) begin
        above[i] = ~8'((QUADS - 1) >> 8);
      end
      for (int i = 10; i < 13; i++) begin
        above[i] = ~8'(BANK_ROWS - 1);
      end
      for (int i = 0; i < 15; i++) begin
        if (i != 1) begin
          reg_write(15'h0110 + 15'(i), clean[i] | above[i]);
        end
      end
      reg_write(15'h0111, clean[1]);
      for (int i = 0; i < 15; i++) begin
        reg_read(15'h0110 + 15'(i), value);
        checks++;
        if (value != clean[i]) begin
          fail($sformatf("descriptor 1 byte %0d written as %h read %h, expected %h", i, clean[i] | above[i], value,
                         clean[i]));
        end
        reg_check(15'h0110 + 15'(i), $sformatf("descriptor 1 byte %0d", i));
      end
      leave_config();

      // Each vector goes in through one descriptor and comes back through the other
      for (int i = 0; i < 12; i++) begin
        v = make_request((i % 2 == 0) ? 1 : 0, VIEW_C, $urandom_range(2047), 0, $urandom_range(2047),
                         $urandom_range(2047));
        other_view = v;
        other_view.tensor = (i % 2 == 0) ? 3'd0 : 3'd1;
        written = push_write(v, tensor_data(v, 300 + i));
        item = push_read(other_view);
        item.gap = 1;
        drain();
        check_vector(item, written.data, "a vector written through one descriptor read through the other");
      end

      // Coordinates n + BANK_ROWS, h + BANK_ROWS and w + BANK_ROWS add odd multiples of the memory's size
      phase = "products past the quad address";
      for (int i = 0; i < 24; i++) begin
        n = $urandom_range(2047);
        h = $urandom_range(2047);
        w = $urandom_range(2047);
        v = make_request(0, VIEW_C, n, 0, h, w);
        case (i % 3)
          0: other_view = make_request(1, VIEW_C, n + BANK_ROWS, 0, h, w);
          1: other_view = make_request(0, VIEW_C, n, 0, h + BANK_ROWS, w);
          default: other_view = make_request(1, VIEW_C, n + BANK_ROWS, 0, h + BANK_ROWS, w + BANK_ROWS);
        endcase
        written = push_write(v, tensor_data(v, 400 + i));
        item = push_read(other_view);
        item.gap = 1;
        drain();
        check_vector(item, written.data, "a vector read at coordinates that wrap to its quads");
      end

      // Reads accepted with overlapping writes whose coordinates differ by the memory's size
      phase = "overlap across the wrap";
      for (int i = 0; i < 4; i++) begin
        n = $urandom_range(2047);
        v = make_request(0, VIEW_C, n, 0, i, 0);
        other_view = make_request(1, VIEW_C, n + BANK_ROWS, 0, i, 0);
        written = push_write(v, tensor_data(v, 500 + i));
        drain();
        wait_cycles(3);
        x = model.cycle + 2;
        item = push_read(v, 1, x);
        other = push_write(other_view, tensor_data(other_view, 510 + i), 1, x + i % 2);
        drain();
        check_vector(item, written.data, "an older read beside an overlapping write across the wrap");
        if (i % 2 == 0 && item.first_valid - item.accepted != 10) begin
          fail($sformatf("a read beside a write to its quads across the wrap took %0d cycles",
                         item.first_valid - item.accepted));
        end
        item = push_read(v);
        drain();
        check_vector(item, other.data, "a read after a write across the wrap");
      end

      phase = "slot products past the quad address";
      for (int i = 0; i < 16; i++) begin
        v = make_request(2, VIEW_C, i % 4, 32 * (i % 2), (i / 4) % 4, i / 2);
        written = push_write(v, tensor_data(v, 600 + i));
        item = push_read(v);
        item.gap = 1;
        drain();
        check_vector(item, written.data, "a vector whose slot products pass the quad address");
      end

      // Channel 32 is eight slots of an eighth of the memory on, so it names the quads of channel 0
      phase = "slot sums past the top";
      for (int i = 0; i < 16; i++) begin
        v = make_request(3, VIEW_C, 0, 0, i % (BANK_ROWS / 8 - 1), i / 2);
        written = push_write(v, tensor_data(v, 700 + i));
        other_view = v;
        other_view.c = 32;
        item = push_read(other_view);
        item.gap = 1;
        drain();
        check_vector(item, written.data, "a vector whose slots wrap past the top");
      end

      // Every row through tensor 0, which the model checks against all that the test wrote
      phase = "every row";
      for (int i = 0; i < BANK_ROWS; i++) begin
        item = push_read(make_request(0, VIEW_C, i, 0, 0, 0));
      end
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
      reg_check(ERROR_MASK);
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
      unmapped = '{15'h0007, 15'h00FF, 15'h0180, 15'h0200, 15'h0FFF, 15'h1200, 15'h2000, 15'h4100, 15'h7FFF};
      foreach (unmapped[i]) begin
        ring_expect(request_packet(0, 15'(unmapped[i]), 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
        ring_expect(request_packet(1, 15'(unmapped[i]), 8'h01), RESPONSE_REFUSED, 8'h00, "unmapped write");
      end
      reg_check(CONTROL, "after unmapped writes");

      // Check 0x0006 as ERROR_MASK, mapped from release 1.4
      ring_expect(request_packet(0, ERROR_MASK, 8'h00), RESPONSE_DONE, 8'h00, "read of ERROR_MASK");
      reg_write(ERROR_MASK, 8'h01);
      reg_check(ERROR_MASK, "after writing 01");
      reg_write(ERROR_MASK, 8'h00);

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
      if (fault && (fault_rows[15:8] <= fault_rows[7:0] || fault_rows[15:8] < 8'h40 || fault_rows[7:0] < 8'h40 ||
                    fault_rows[15:8] >= BANK_ROWS)) begin
        fail($sformatf("bench setup: coupling fault rows %h do not suit this run", fault_rows));
      end
      enter_config();
      started = model.cycle;
      reg_write(CONTROL, 8'h03);
      do begin
        reg_read(STATUS, value);
      end while (value[1] && model.cycle < started + BIST_POLL_LIMIT);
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
      limit = answered + BIST_POLL_LIMIT;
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
      if (model.cycle < started + BIST_CYCLES) begin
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
      while (model.bist_busy && model.cycle < answered + BIST_POLL_LIMIT) begin
        @(tick_done);
      end
      checks++;
      if (model.bist_busy) begin
        fail("readies did not rise at the end of BIST");
        model.bist_finish();
      end else if (model.cycle < started + BIST_CYCLES || model.cycle > answered + BIST_END_LIMIT) begin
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

    // BIST started and configure cleared by one write in the idle state, with requests waiting at both ports
    task automatic test_bist_release();
      longint started;
      longint answered;
      port_item write_item;
      port_item read_item;
      setup_tensors(8'h03);
      prefill(8'h03, 1);

      phase = "BIST started with configure cleared";
      enter_config();
      write_item = push_write(make_request(0, VIEW_C, 0, 0, 1, 2), tensor_data(make_request(0, VIEW_C, 0, 0, 1, 2), 5));
      read_item = push_read(make_request(0, VIEW_C, 0, 0, 1, 2));
      started = model.cycle;
      reg_write(CONTROL, 8'h02);
      answered = model.cycle;
      checks++;
      if (!model.bist_busy || model.configure) begin
        fail("bench setup: BIST is not running with configure cleared");
      end
      reg_check(CONTROL, "after a BIST start with configure cleared");
      reg_check(STATUS, "after a BIST start with configure cleared");
      while (model.bist_busy && model.cycle < answered + BIST_POLL_LIMIT) begin
        @(tick_done);
      end
      checks++;
      if (model.bist_busy) begin
        fail("readies did not rise at the end of BIST");
        model.bist_finish();
      end else if (model.cycle < started + BIST_CYCLES || model.cycle > answered + BIST_END_LIMIT) begin
        fail($sformatf("readies rose %0d cycles after the BIST start", model.cycle - started));
      end
      $display("[%0t] BIST with configure cleared: readies rose %0d cycles after the start", $time,
               model.cycle - started);
      // The read is accepted with the write, so it counts as the older and returns the BIST background
      drain();
      checks++;
      if (write_item.accepted < started + BIST_CYCLES || read_item.accepted < started + BIST_CYCLES) begin
        fail($sformatf("requests waiting through BIST accepted %0d and %0d cycles after its start",
                       write_item.accepted - started, read_item.accepted - started));
      end
      check_vector(read_item, {8{BIST_LAST_BACKGROUND}}, "a read beside a write that waited through BIST");
      read_item = push_read(make_request(0, VIEW_C, 0, 0, 1, 2));
      drain();
      check_vector(read_item, write_item.data, "a read after a write that waited through BIST");
      reg_check(STATUS, "after BIST");
      reg_check(BIST_FAIL, "after BIST");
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
      $readmemh(SMALL ? "tests/cases/power_virus_8k.hex" : "tests/cases/power_virus.hex", vectors);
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

    // Error counter
    task automatic check_count(int expected, string what);
      bit [7:0] value;
      reg_read(ERROR_COUNT, value);
      checks++;
      if (value != 8'(expected) || value != model.error_count()) begin
        fail($sformatf("%s: ERROR_COUNT %0d, expected %0d (model %0d)", what, value, expected, model.error_count()));
      end
    endtask

    function automatic request_t error_vector();
      request_t r;
      do begin
        r = random_error(8'h07);
      end while (model.address(r).error == 0);
      return r;
    endfunction

    // Queues requests with errors back to back, on one port or on both
    task automatic push_errors(int count, bit on_read, bit on_write);
      port_item item;
      for (int i = 0; i < count; i++) begin
        if (on_read) begin
          item = push_read(error_vector(), 0);
        end
        if (on_write) begin
          item = push_write(error_vector(), {16{$urandom}}, 0);
        end
      end
      drain();
    endtask

    // A read and a write with errors accepted in one cycle of a quiet pipeline record them in one cycle
    task automatic error_pair(int read_tensor, int write_tensor, string what);
      port_item read_item;
      port_item write_item;
      longint x;
      x = model.cycle + 2;
      read_item = push_read(make_request(read_tensor, 3, 0, 0, 0, 0), 0, x);
      write_item = push_write(make_request(write_tensor, 3, 0, 0, 0, 0), '0, 0, x);
      drain();
      check_accepted(read_item, x, what);
      check_accepted(write_item, x, what);
    endtask

    // Clears the error registers by a write to an address while errors are accepted a number of cycles after a
    // falling edge of ring_clk, one number a trial. The ring transfer takes the same clk cycles in every trial, so
    // one trial records its errors in the cycle of the clear, and the trials before it record theirs earlier.
    task automatic clear_sweep(bit [14:0] address, bit on_read, bit on_write, int first, int last);
      port_item item;
      longint x;
      bit [7:0] kind;
      bit [7:0] tensor;
      bit [7:0] count;
      int read_tensor;
      int write_tensor;
      int first_kept;
      bit kept;
      string what;
      first_kept = -1;
      for (int offset = first; offset <= last; offset++) begin
        what = $sformatf("clear by %h, errors accepted %0d cycles after the ring edge", address, offset);
        read_tensor = offset % 8;
        write_tensor = (offset + 3) % 8;
        reg_write(ERROR_KIND, 8'h00);
        ring_fall();
        x = model.cycle + 2 + offset;
        if (on_read) begin
          item = push_read(make_request(read_tensor, 3, 0, 0, 0, 0), 0, x);
        end
        if (on_write) begin
          item = push_write(make_request(write_tensor, 3, 0, 0, 0, 0), '0, 0, x);
        end
        reg_write(address, 8'(8'h3C + offset));
        drain();
        reg_read(ERROR_KIND, kind);
        reg_read(ERROR_TENSOR, tensor);
        reg_read(ERROR_COUNT, count);
        kept = kind != 0;
        checks++;
        if (!kept && (count != 0 || tensor != 0)) begin
          fail($sformatf("%s: ERROR_COUNT %0d and ERROR_TENSOR %h with ERROR_KIND clear", what, count, tensor));
        end
        if (kept && (kind[7] != on_read || kind[6] != on_write || kind[3:0] == 0)) begin
          fail($sformatf("%s: ERROR_KIND %h", what, kind));
        end
        if (kept && count != 8'(int'(on_read) + int'(on_write))) begin
          fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", what, count, int'(on_read) + int'(on_write)));
        end
        if (kept && tensor != 8'(8'h80 | (on_read ? read_tensor : write_tensor))) begin
          fail($sformatf("%s: ERROR_TENSOR %h", what, tensor));
        end
        if (kept && first_kept < 0) begin
          first_kept = offset;
        end
        if (!kept && first_kept >= 0) begin
          fail($sformatf("%s: cleared, while those accepted %0d cycles after the edge were kept", what, first_kept));
        end
      end
      reg_write(ERROR_KIND, 8'h00);
      checks++;
      if (first_kept <= first) begin
        fail($sformatf("clear by %h: the trials from %0d to %0d did not reach errors on both sides of the clear",
                       address, first, last));
      end
      $display("[%0t] clear by %h: errors accepted from %0d cycles after the ring edge on were kept and counted", $time,
               address, first_kept);
    endtask

    task automatic test_error_count();
      port_item item;
      bit [7:0] value;
      bit [14:0] unmapped [$];
      setup_error_tensors();
      prefill(8'h07, 1);

      phase = "count after the clear";
      check_count(0, "after the clear of the start");
      ring_expect(request_packet(0, ERROR_COUNT, 8'h00), RESPONSE_DONE, 8'h00, "read of ERROR_COUNT");

      phase = "read errors";
      push_errors(5, 1, 0);
      check_count(5, "five read errors");
      reg_check(ERROR_KIND, "after read errors");
      reg_check(STATUS);

      phase = "write errors";
      push_errors(6, 0, 1);
      check_count(11, "five read and six write errors");
      reg_check(ERROR_KIND, "after write errors");

      phase = "errors among good traffic";
      rd_ready_mode = 1;
      rd_ready_permille = 850;
      random_traffic(8'h07, 200, 150, 300);
      wait_cycles(100);
      reg_check(ERROR_COUNT, "during traffic");
      drain();
      reg_check(ERROR_COUNT, "after traffic");
      reg_check(ERROR_KIND, "after traffic");
      reg_check(ERROR_TENSOR);
      $display("[%0t] %0d errors counted among good traffic", $time, model.error_count());
      rd_ready_mode = 0;
      clear_errors();
      check_count(0, "after a clear");

      phase = "read and write errors in one cycle";
      error_pair(4, 5, "read and write errors in one cycle");
      check_count(2, "a read and a write error in one cycle");
      check_errors(8'hC0 | 8'(model.address(make_request(4, 3, 0, 0, 0, 0)).error) |
                   8'(model.address(make_request(5, 3, 0, 0, 0, 0)).error), 4, "a read and a write error in one cycle");
      clear_errors();

      phase = "saturation";
      push_errors(126, 1, 1);
      check_count(252, "126 reads and writes with errors");
      push_errors(1, 1, 0);
      check_count(253, "one more read error");
      error_pair(2, 6, "two errors at 253");
      check_count(255, "two errors at 253");
      push_errors(1, 0, 1);
      check_count(255, "a write error at 255");
      push_errors(1, 1, 0);
      check_count(255, "a read error at 255");
      error_pair(6, 1, "two errors at 255");
      check_count(255, "two errors at 255");
      push_errors(40, 1, 1);
      check_count(255, "80 more errors");
      reg_check(ERROR_COUNT, "saturated");
      reg_check(STATUS);

      phase = "clear by ERROR_TENSOR";
      reg_write(ERROR_TENSOR, 8'hFF);
      check_count(0, "after a write to ERROR_TENSOR at 255");
      check_errors(8'h00, -1, "after a write to ERROR_TENSOR");
      push_errors(127, 1, 1);
      check_count(254, "127 reads and writes with errors");
      error_pair(7, 3, "two errors at 254");
      check_count(255, "two errors at 254");
      clear_errors();
      check_count(0, "after a clear at 255");

      // Writes elsewhere leave the count, among them writes to addresses whose low bits are those of the error
      // registers
      phase = "writes that do not clear";
      push_errors(3, 1, 0);
      reg_write(ERROR_COUNT, 8'h00);
      check_count(3, "after a write of 00 to ERROR_COUNT");
      reg_write(ERROR_COUNT, 8'hFF);
      check_count(3, "after a write of FF to ERROR_COUNT");
      ring_expect(request_packet(1, ERROR_COUNT, 8'h01), RESPONSE_DONE, 8'h00, "write of ERROR_COUNT");
      reg_write(STATUS, 8'hFF);
      reg_write(BIST_FAIL, 8'hFF);
      enter_config();
      reg_write(ERROR_COUNT, 8'h5A);
      reg_write(15'h0102, model.descriptor_byte(0, 2));
      reg_write(15'h0103, model.descriptor_byte(0, 3));
      reg_write(15'h1002, model.table_byte(0, 2));
      reg_write(15'h1003, model.table_byte(0, 3));
      leave_config();
      check_count(3, "after writes to other registers");
      reg_check(ERROR_KIND, "after writes to other registers");
      reg_check(ERROR_TENSOR);
      reg_check(STATUS);

      phase = "unmapped neighbours";
      unmapped = '{15'h0007, 15'h000A, 15'h000B, 15'h000D, 15'h0085, 15'h4005};
      foreach (unmapped[i]) begin
        ring_expect(request_packet(0, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
        ring_expect(request_packet(1, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped write");
        reg_write(unmapped[i], 8'hFF);
      end

      // Write 0x0006, ERROR_MASK from release 1.4, and set it back to 0 for the sweeps below
      ring_expect(request_packet(0, ERROR_MASK, 8'h00), RESPONSE_DONE, 8'h00, "read of ERROR_MASK");
      ring_expect(request_packet(1, ERROR_MASK, 8'h00), RESPONSE_DONE, 8'h00, "write of ERROR_MASK");
      reg_write(ERROR_MASK, 8'hFF);
      check_count(3, "after unmapped writes");
      reg_check(ERROR_KIND, "after unmapped writes");
      reg_write(ERROR_MASK, 8'h00);

      phase = "clear in the cycle of an error";
      clear_sweep(ERROR_KIND, 1, 0, 15, 31);
      clear_sweep(ERROR_TENSOR, 1, 1, 15, 31);
      clear_sweep(ERROR_KIND, 0, 1, 15, 31);

      phase = "core reset in mid-count";
      push_errors(40, 1, 0);
      check_count(40, "before a core reset");
      core_reset(20.0, 0.23);
      wait_ready();
      wait_ring(3);
      check_count(0, "after a core reset");
      check_errors(8'h00, -1, "after a core reset");
      setup_error_tensors();
      phase = "errors after a core reset";
      push_errors(9, 0, 1);
      check_count(9, "after a core reset and nine write errors");

      phase = "core reset among errors";
      for (int i = 0; i < 60; i++) begin
        item = push_read(error_vector(), 0);
        item = push_write(error_vector(), {16{$urandom}}, 0);
      end
      wait_cycles(30);
      core_reset(20.0, 0.71);
      wait_ready();
      wait_ring(3);
      write_queue.delete();
      read_queue.delete();
      drain();
      reg_check(ERROR_COUNT, "after a core reset among errors");
      reg_check(ERROR_KIND, "after a core reset among errors");
      clear_errors();

      phase = "read during a core reset";
      fork
        core_reset(300.0, 0.37);
        begin
          wait_ring(8);
          ring_expect(request_packet(0, ERROR_COUNT, 8'h00), RESPONSE_REFUSED, 8'h00, "read of ERROR_COUNT in reset");
        end
      join
      wait_ready();
      wait_ring(3);

      phase = "first errors after a core reset";
      fork
        core_reset(16.0, 0.61);
        first_access_after_core_reset("error count");
      join
      check_count(2, "first accesses after a core reset");
      check_errors(8'hC1, 2, "first accesses after a core reset");
      clear_errors();
      check_count(0, "at the end");
    endtask

    // Error mask
    function automatic request_t kind_case(int k);
      case (k)
        0: return make_request(4, VIEW_C, 0, 0, 0, 0);
        1: return make_request(7, VIEW_C, 0, 0, 0, 0);
        2: return make_request(1, VIEW_W, 0, 0, 0, 2);
        default: return make_request(2, VIEW_B, 0, 0, 0, 1);
      endcase
    endfunction

    task automatic check_recorded(bit [7:0] kind, int tensor, int count, string what);
      bit [7:0] value;
      check_errors(kind, tensor, what);
      check_count(count, what);
      reg_read(STATUS, value);
      checks++;
      if (value[4] != (kind != 0) || value != model.status()) begin
        fail($sformatf("%s: STATUS %h, expected error %0b (model %h)", what, value, kind != 0, model.status()));
      end
    endtask

    // Sends the four kinds on one port, back to back from kind first, and adds those that the mask lets through to
    // the expected registers
    task automatic masked_kinds(bit on_read, int first, bit [3:0] mask, inout bit [7:0] kind, inout int tensor,
                                inout int count);
      port_item items [4];
      request_t r;
      int k;
      for (int i = 0; i < 4; i++) begin
        k = (first + i) % 4;
        r = kind_case(k);
        if (on_read) begin
          items[i] = push_read(r, 0);
        end else begin
          items[i] = push_write(r, {16{32'hC3C3C3C3}}, 0);
        end
        if (!mask[k]) begin
          kind |= {on_read, !on_read, 6'(1 << k)};
          count++;
          if (tensor < 0) begin
            tensor = r.tensor;
          end
        end
      end
      drain();
      if (on_read) begin
        foreach (items[i]) begin
          checks++;
          if (!items[i].result_error || items[i].result != 0) begin
            fail($sformatf("mask %h: %s did not return zeros with rd_error", mask, request_text(items[i].request)));
          end
        end
      end
    endtask

    // ERROR_KIND, ERROR_TENSOR, ERROR_COUNT and STATUS error after a clear and a read and a write with errors taken
    // in one cycle, judged by a mask
    function automatic bit [31:0] pair_outcome(bit [3:0] mask, bit on_read, request_t read_request, bit on_write,
                                               request_t write_request);
      bit [3:0] read_kind;
      bit [3:0] write_kind;
      bit read_kept;
      bit write_kept;
      bit [7:0] kind;
      bit [7:0] tensor;
      read_kind = model.address(read_request).error;
      write_kind = model.address(write_request).error;
      read_kept = on_read && (read_kind & mask) == 0;
      write_kept = on_write && (write_kind & mask) == 0;
      kind = {read_kept, write_kept, 2'b00, (read_kept ? read_kind : 4'h0) | (write_kept ? write_kind : 4'h0)};
      tensor = read_kept ? {5'b10000, read_request.tensor} : write_kept ? {5'b10000, write_request.tensor} : 8'h00;
      return {kind, tensor, 8'(int'(read_kept) + int'(write_kept)), 7'b0000000, read_kept || write_kept};
    endfunction

    function automatic string outcome_text(bit [31:0] outcome);
      return $sformatf("ERROR_KIND %h ERROR_TENSOR %h ERROR_COUNT %0d STATUS error %0b", outcome[31:24],
                       outcome[23:16], outcome[15:8], outcome[0]);
    endfunction

    // Cycle of the first clk edge after the ring edge that samples the gap behind a register write, which the write
    // starts at the next falling edge of ring_clk: four bytes and the gap take the sixth rising edge
    task automatic ring_gap_cycle(output longint cycle);
      repeat (6) ring_rise();
      @(posedge vif.clk);
      cycle = model.cycle;
    endtask

    // Takes errors a number of cycles after a falling edge of ring_clk under a mask, around a register write
    task automatic errors_around(bit [14:0] address, bit [7:0] data, bit [3:0] mask, int offset, bit on_read,
                                 request_t read_request, bit on_write, request_t write_request, output bit [31:0] seen,
                                 inout int target, output int landing);
      port_item read_item;
      port_item write_item;
      longint x;
      longint gap_cycle;
      bit [7:0] kind;
      bit [7:0] tensor;
      bit [7:0] count;
      bit [7:0] status;
      reg_write(ERROR_MASK, {4'h0, mask});
      reg_write(ERROR_KIND, 8'h00);
      reference_edge(target);
      x = model.cycle + 2 + offset;
      if (on_read) begin
        read_item = push_read(read_request, 0, x);
      end
      if (on_write) begin
        write_item = push_write(write_request, '0, 0, x);
      end
      fork
        reg_write(address, data);
        ring_gap_cycle(gap_cycle);
      join
      // The write lands as many cycles after the reference edge as the first clk edge after the gap's ring edge
      landing = int'(gap_cycle - (x - 2 - offset));
      if (landing != target) begin
        fail($sformatf("bench setup: a write landed %0d cycles after a ring edge chosen for %0d", landing, target));
      end
      drain();
      if (on_read) begin
        check_accepted(read_item, x, "errors around a register write");
      end
      if (on_write) begin
        check_accepted(write_item, x, "errors around a register write");
      end
      reg_read(ERROR_KIND, kind);
      reg_read(ERROR_TENSOR, tensor);
      reg_read(ERROR_COUNT, count);
      reg_read(STATUS, status);
      seen = {kind, tensor, count, 7'b0000000, status[4]};
    endtask

    realtime clk_period;
    realtime ring_period;
    realtime clk_anchor;
    longint clk_anchor_cycle;

    // Distance in ns from a time to the nearest edge of clk, rising or falling
    function automatic real clk_edge_distance(realtime at, bit rising);
      real cycles;
      real distance;
      cycles = (at - clk_anchor - (rising ? 0.0 : clk_period / 2.0)) / clk_period;
      distance = (cycles - $floor(cycles + 0.5)) * clk_period;
      return (distance < 0.0) ? -distance : distance;
    endfunction

    // Waits for a falling edge of ring_clk after which a register write lands in target cycles, as the edges of the
    // two clocks give it, or takes the next edge and its landing when target is below 0. An edge that falls with a
    // falling edge of clk, or whose gap is sampled with a rising one, is skipped, because the order of the two is
    // then the simulator's choice.
    task automatic reference_edge(inout int target);
      longint gap_cycle;
      realtime gap;
      int landing;
      for (int tries = 0; tries < 64; tries++) begin
        ring_fall();
        gap = $realtime + 5.5 * ring_period;
        if (clk_edge_distance($realtime, 0) > 0.005 && clk_edge_distance(gap, 1) > 0.005) begin
          gap_cycle = clk_anchor_cycle + longint'($floor((gap - clk_anchor) / clk_period)) + 1;
          landing = int'(gap_cycle - model.cycle);
          if (target < 0) begin
            target = landing;
          end
          if (landing == target) begin
            return;
          end
        end
      end
      fail($sformatf("bench setup: no ring edge in 64 gives a landing of %0d cycles", target));
    endtask

    // Offsets that the mask sweep tries at the bench's own clock period. The ring edge that samples the gap behind a
    // write lies 5.5 ring periods after the reference edge, and the write lands about as many core cycles after it
    // (22 at 1.0 ns, 26 or 27 at 0.833 ns), the window reaching three cycles below and four above.
    task automatic landing_window(output int first, output int last);
      realtime start;
      @(posedge vif.clk);
      start = $realtime;
      @(posedge vif.clk);
      clk_period = $realtime - start;
      clk_anchor = $realtime;
      clk_anchor_cycle = model.cycle;
      ring_rise();
      start = $realtime;
      ring_rise();
      ring_period = $realtime - start;
      first = int'($floor(5.5 * ring_period / clk_period)) - 3;
      last = first + 7;
      $display("[%0t] ERROR_MASK landing window %0d to %0d cycles at a clk period of %0.3f ns", $time, first, last,
               clk_period);
    endtask

    // Writes ERROR_MASK while errors are taken a number of cycles after a falling edge of ring_clk, one number a
    // trial, as clear_sweep does for the clear, and repeats each trial with a clear in place of the mask write. The
    // two writes take the same path through the ring node and the same core cycles, so the clear keeps the errors
    // taken in its own cycle, and the first trial judged by the new mask is the one after it. The landing moves by a
    // cycle with the phase of the two clocks where the ring period is no whole number of core periods, so every
    // trial starts at a ring edge whose phase gives the landing of the first, and each trial is also judged against
    // the landing that it measures: errors taken from it on are judged by the new mask, and a clear keeps them from
    // the cycle before.
    task automatic mask_sweep(bit [3:0] old_mask, bit [3:0] new_mask, bit on_read, bit on_write);
      int first;
      int last;
      request_t read_request;
      request_t write_request;
      bit [31:0] seen;
      bit [31:0] kept_outcome;
      bit [31:0] old_outcome;
      bit [31:0] new_outcome;
      int first_kept;
      int first_new;
      int landing;
      int target;
      string what;
      first_kept = -1;
      first_new = -1;
      landing_window(first, last);
      target = -1;
      for (int offset = first; offset <= last; offset++) begin
        read_request = make_request((offset % 2 == 0) ? 3 : 5, 3, 0, 0, 0, 0);
        write_request = (offset % 2 == 0) ? make_request(1, VIEW_W, 0, 0, 0, 2) : make_request(0, VIEW_C, 0, 2, 0, 0);
        kept_outcome = pair_outcome(4'h0, on_read, read_request, on_write, write_request);
        old_outcome = pair_outcome(old_mask, on_read, read_request, on_write, write_request);
        new_outcome = pair_outcome(new_mask, on_read, read_request, on_write, write_request);
        if (old_outcome == new_outcome || kept_outcome == 0) begin
          fail($sformatf("bench setup: masks %h and %h give the same outcome", old_mask, new_mask));
        end

        // Clear in place of the mask write
        what = $sformatf("clear, errors taken %0d cycles after the ring edge", offset);
        errors_around(ERROR_KIND, 8'(8'h3C + offset), 4'h0, offset, on_read, read_request, on_write, write_request,
                      seen, target, landing);
        checks++;
        if ((seen == kept_outcome) != (offset >= landing - 1)) begin
          fail($sformatf("%s: %s, while the write lands %0d cycles after the edge", what,
                         (seen == kept_outcome) ? "kept" : "cleared", landing));
        end
        if (seen == kept_outcome) begin
          if (first_kept < 0) begin
            first_kept = offset;
          end
        end else if (seen == 0) begin
          if (first_kept >= 0) begin
            fail($sformatf("%s: cleared, while those taken %0d cycles after the edge were kept", what, first_kept));
          end
        end else begin
          fail($sformatf("%s: %s, expected %s or all clear", what, outcome_text(seen), outcome_text(kept_outcome)));
        end

        // Write the mask from old_mask to new_mask, with ones in bits 7:4
        what = $sformatf("mask %h to %h, errors taken %0d cycles after the ring edge", old_mask, new_mask, offset);
        errors_around(ERROR_MASK, {4'hF, new_mask}, old_mask, offset, on_read, read_request, on_write, write_request,
                      seen, target, landing);
        checks++;
        if ((seen == new_outcome) != (offset >= landing)) begin
          fail($sformatf("%s: judged by the %s mask, while the write lands %0d cycles after the edge", what,
                         (seen == new_outcome) ? "new" : "old", landing));
        end
        if (seen == new_outcome) begin
          if (first_new < 0) begin
            first_new = offset;
          end
        end else if (seen == old_outcome) begin
          if (first_new >= 0) begin
            fail($sformatf("%s: judged by the old mask, while those taken %0d cycles after the edge were not", what,
                           first_new));
          end
        end else begin
          fail($sformatf("%s: %s, expected %s by the old mask or %s by the new", what, outcome_text(seen),
                         outcome_text(old_outcome), outcome_text(new_outcome)));
        end
      end
      reg_write(ERROR_MASK, 8'h00);
      reg_write(ERROR_KIND, 8'h00);
      checks++;
      if (first_kept <= first || first_new <= first) begin
        fail($sformatf("mask %h to %h: the trials from %0d to %0d did not reach both sides of the writes", old_mask,
                       new_mask, first, last));
      end else if (first_new != first_kept + 1) begin
        fail($sformatf("mask %h to %h: new mask from %0d cycles after the edge on, errors kept by a clear from %0d",
                       old_mask, new_mask, first_new, first_kept));
      end
      $display("[%0t] mask %h to %h: errors taken from %0d cycles after the ring edge on were judged by the new mask",
               $time, old_mask, new_mask, first_new);
      $display("[%0t] mask %h to %h: a clear kept errors taken from %0d cycles after the ring edge on", $time, old_mask,
               new_mask, first_kept);
    endtask

    task automatic mask_landing();
      phase = "mask write in the cycle of an error";
      mask_sweep(4'h0, 4'h2, 1, 0);
      mask_sweep(4'h6, 4'h0, 1, 1);
      mask_sweep(4'h0, 4'h2, 1, 1);
    endtask

    // The mask sweeps alone, for runs at other clock periods
    task automatic test_mask_landing();
      setup_error_tensors();
      mask_landing();
    endtask

    task automatic test_error_mask();
      bit [7:0] kind;
      bit [7:0] value;
      bit [3:0] masks [6];
      bit [14:0] unmapped [$];
      bit [7:0] written [$];
      int tensor;
      int count;
      int masked;
      int recorded;
      longint started;
      longint answered;
      port_item item;
      setup_error_tensors();
      prefill(8'h07, 1);
      for (int k = 0; k < 4; k++) begin
        if (model.address(kind_case(k)).error != 4'(1 << k)) begin
          fail($sformatf("bench setup: the case of kind %0d has error %h", k, model.address(kind_case(k)).error));
        end
      end

      phase = "ERROR_MASK read back";
      reg_check(ERROR_MASK, "at the start");
      written = '{8'hFF, 8'hA5, 8'h5A, 8'hF0, 8'h00};
      foreach (written[i]) begin
        reg_write(ERROR_MASK, written[i]);
        reg_check(ERROR_MASK, $sformatf("after writing %h", written[i]));
      end

      phase = "addresses next to ERROR_MASK";
      reg_write(ERROR_MASK, 8'h09);
      unmapped = '{15'h0007, 15'h000E, 15'h0086, 15'h4006};
      foreach (unmapped[i]) begin
        ring_expect(request_packet(0, unmapped[i], 8'h00), RESPONSE_REFUSED, 8'h00, "unmapped read");
        reg_write(unmapped[i], 8'h06);
      end
      reg_check(ERROR_MASK, "after writes to unmapped neighbours");

      // Mask each kind alone, all four and none, on both ports. The masked kind goes first, so that it would take
      // ERROR_TENSOR if it were recorded.
      phase = "each kind masked";
      masks = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hF, 4'h0};
      foreach (masks[m]) begin
        clear_errors();
        reg_write(ERROR_MASK, {~4'(m), masks[m]});
        reg_check(ERROR_MASK, "before the errors");
        kind = 0;
        tensor = -1;
        count = 0;
        masked_kinds(m % 2 == 0, m % 4, masks[m], kind, tensor, count);
        check_recorded(kind, tensor, count, $sformatf("mask %h, first port", masks[m]));
        masked_kinds(m % 2 != 0, m % 4, masks[m], kind, tensor, count);
        check_recorded(kind, tensor, count, $sformatf("mask %h, both ports", masks[m]));
      end

      // Read back the vectors under the masked writes, which are dropped like any write with an error
      phase = "masked writes dropped";
      read_tensor(1, VIEW_W);
      read_tensor(2, VIEW_C);
      drain();

      phase = "writes that clear nothing";
      clear_errors();
      item = push_read(kind_case(0), 0);
      drain();
      check_recorded(8'h81, 4, 1, "an unprogrammed read");
      reg_write(ERROR_MASK, 8'h0F);
      check_recorded(8'h81, 4, 1, "after a mask write of 0F");
      reg_write(ERROR_MASK, 8'h00);
      check_recorded(8'h81, 4, 1, "after a mask write of 00");
      reg_write(ERROR_MASK, 8'h05);
      reg_write(ERROR_KIND, 8'h00);
      reg_check(ERROR_MASK, "after a write to ERROR_KIND");
      check_recorded(8'h00, -1, 0, "after a write to ERROR_KIND");
      reg_write(ERROR_TENSOR, 8'hFF);
      reg_check(ERROR_MASK, "after a write to ERROR_TENSOR");

      // Mask one of a read and a write with errors accepted in one cycle
      phase = "one of two errors in one cycle masked";
      reg_write(ERROR_MASK, 8'h01);
      error_pair(4, 0, "masked read beside a write");
      check_recorded(8'h42, 0, 1, "masked read beside a write");
      clear_errors();
      reg_write(ERROR_MASK, 8'h02);
      error_pair(4, 0, "read beside a masked write");
      check_recorded(8'h81, 4, 1, "read beside a masked write");
      clear_errors();
      reg_write(ERROR_MASK, 8'h01);
      item = push_read(make_request(3, 3, 0, 0, 0, 0), 0);
      drain();
      error_pair(4, 6, "masked read beside a write, ERROR_TENSOR valid");
      check_recorded(8'hC2, 3, 2, "masked read beside a write, ERROR_TENSOR valid");
      clear_errors();
      reg_write(ERROR_MASK, 8'h00);

      mask_landing();

      // Write the mask with good traffic in flight, then send errors under it
      phase = "masked errors among good traffic";
      rd_ready_mode = 1;
      rd_ready_permille = 850;
      random_traffic(8'h07, 60, 0, 700);
      wait_cycles(30);
      if (model.empty()) begin
        fail("bench setup: no request in flight at the mask write");
      end
      reg_write(ERROR_MASK, 8'h0A);
      reg_check(ERROR_MASK, "with traffic in flight");
      masked = model.masked_errors;
      random_traffic(8'h07, 150, 150, 800);
      wait_cycles(100);
      reg_check(ERROR_COUNT, "during traffic");
      drain();
      reg_check(ERROR_KIND, "after traffic");
      reg_check(ERROR_TENSOR);
      reg_check(ERROR_COUNT, "after traffic");
      reg_check(STATUS);
      masked = model.masked_errors - masked;
      recorded = model.errors.size();
      $display("[%0t] among good traffic under mask 0A: %0d errors recorded, %0d masked", $time, recorded, masked);
      if (masked == 0 || recorded == 0) begin
        fail("bench setup: the traffic did not bring both masked and recorded errors");
      end
      rd_ready_mode = 0;
      clear_errors();

      // Hold read data at the port so that the configuration state is entered with reads in flight
      phase = "ERROR_MASK in the configuration state before idle";
      rd_ready_mode = 2;
      for (int i = 0; i < 6; i++) begin
        item = push_read(random_vector(8'h07));
      end
      wait_cycles(20);
      reg_write(CONTROL, 8'h01);
      if (model.idle() || model.reads.size() == 0) begin
        fail("bench setup: no read in flight in the configuration state");
      end
      reg_write(ERROR_MASK, 8'h03);
      reg_check(ERROR_MASK, "in the configuration state before idle");
      reg_write(15'h0100, model.descriptor_byte(0, 0));
      reg_check(STATUS, "in the configuration state before idle");
      rd_ready_mode = 0;
      wait_in_flight();

      phase = "ERROR_MASK in the idle configuration state";
      enter_config();
      reg_write(ERROR_MASK, 8'h0E);
      reg_check(ERROR_MASK, "in the idle configuration state");

      phase = "ERROR_MASK during BIST";
      started = model.cycle;
      reg_write(CONTROL, 8'h03);
      answered = model.cycle;
      reg_write(ERROR_MASK, 8'h05);
      checks++;
      if (!model.bist_busy) begin
        fail("bench setup: BIST is not running at the mask write");
      end
      reg_check(ERROR_MASK, "during BIST");
      reg_check(STATUS, "during BIST");
      poll_bist(started, answered, "BIST with a mask write");
      reg_check(ERROR_MASK, "after BIST");
      leave_config();

      phase = "core reset clears ERROR_MASK";
      reg_write(ERROR_MASK, 8'h0F);
      core_reset(20.0, 0.29);
      wait_ready();
      wait_ring(3);
      reg_check(ERROR_MASK, "after a core reset");
      item = push_read(make_request(4, 3, 0, 0, 0, 0), 0);
      drain();
      check_recorded(8'h81, 4, 1, "an unprogrammed read after a core reset");
      clear_errors();
      $display("[%0t] error mask: %0d errors masked in all", $time, model.masked_errors);
    endtask

    // ERROR_MASK through a ring reset alone, a mask write cut by a ring reset and a mask read cut by a core reset
    task automatic test_mask_resets();
      int status;
      bit [7:0] value;
      bit [3:0] old_mask;
      bit [3:0] new_mask;
      int cut [3];
      int answered [3];
      ring_packet response;
      port_item item;
      setup_error_tensors();
      for (int k = 0; k < 2; k++) begin
        if (model.address(kind_case(k)).error != 4'(1 << k)) begin
          fail($sformatf("bench setup: the case of kind %0d has error %h", k, model.address(kind_case(k)).error));
        end
      end

      phase = "ERROR_MASK through a ring reset alone";
      reg_write(ERROR_MASK, 8'h01);
      ring_reset(16.0);
      ring_recover();
      reg_check(ERROR_MASK, "after a ring reset alone");
      clear_errors();
      item = push_read(kind_case(0), 0);
      item = push_write(kind_case(1), '0, 0);
      drain();
      check_recorded(8'h42, 7, 1, "mask 01 kept through a ring reset");
      clear_errors();

      // A write that the core side has taken is performed, answered or not, so software reads the mask back
      phase = "ERROR_MASK write cut by a ring reset";
      cut = '{0, 0, 0};
      for (int offset = 0; offset < 40; offset++) begin
        old_mask = model.error_mask;
        new_mask = old_mask ^ 4'(offset % 15 + 1);
        if (received.size() > 0) begin
          fail($sformatf("ring: %0d packets arrived with no request", received.size()));
          received.delete();
        end
        fork
          ring_send(request_packet(1, ERROR_MASK, {4'hA, new_mask}));
          ring_reset(16.0, 2.0 * offset + 0.53);
        join
        ring_wait_packet(40, response);
        ring_recover();
        status = RESPONSE_NONE;

        // A response that the reset cuts short is dropped like one that never came
        if (response != null && response.bytes.size() == 2) begin
          if (response.bytes[0] != 8'h80 || response.bytes[1] != 8'h00) begin
            fail($sformatf("offset %0d: the mask write answered with %h %h", offset, response.bytes[0],
                           response.bytes[1]));
          end
          status = RESPONSE_DONE;
        end else if (response != null && response.bytes.size() > 2) begin
          fail($sformatf("offset %0d: a response of %0d bytes", offset, response.bytes.size()));
        end
        reg_read(ERROR_MASK, value);
        checks++;
        if (value != {4'h0, old_mask} && value != {4'h0, new_mask}) begin
          fail($sformatf("offset %0d: ERROR_MASK %h after a write of %h cut by a ring reset, held %h before", offset,
                         value, new_mask, old_mask));
        end else if (status == RESPONSE_DONE && value != {4'h0, new_mask}) begin
          fail($sformatf("offset %0d: a mask write of %h answered as done left %h", offset, new_mask, value));
        end
        if (value[3:0] == new_mask) begin
          model.write_error_mask(value);
        end
        cut[(status == RESPONSE_DONE) ? 0 : (value[3:0] == new_mask) ? 1 : 2]++;
      end
      $display("[%0t] mask writes cut by a ring reset: %0d answered, %0d performed without an answer, %0d not performed",
               $time, cut[0], cut[1], cut[2]);
      if (cut[0] == 0 || cut[1] == 0 || cut[2] == 0) begin
        fail("the ring reset sweep did not reach every outcome of a mask write");
      end
      reg_check(ERROR_MASK, "after the ring reset sweep");
      clear_errors();
      item = push_read(kind_case(0), 0);
      item = push_read(kind_case(1), 0);
      drain();
      reg_check(ERROR_KIND, "under the mask left by the ring reset sweep");
      reg_check(ERROR_COUNT, "under the mask left by the ring reset sweep");

      // A read answered as done was performed before the core entered reset, so it returns the mask of that time
      phase = "ERROR_MASK read cut by a core reset";
      answered = '{0, 0, 0};
      for (int offset = 0; offset < 64; offset++) begin
        new_mask = 4'(offset % 15 + 1);
        reg_write(ERROR_MASK, {4'h0, new_mask});
        fork
          ring_transfer(request_packet(0, ERROR_MASK, 8'h00), status, value);
          core_reset(16.0, 1.0 * offset + 0.37);
        join
        checks++;
        if (status == RESPONSE_DONE && value != {4'h0, new_mask}) begin
          fail($sformatf("offset %0d: ERROR_MASK read as %h in a core reset, expected %h", offset, value, new_mask));
        end else if (status == RESPONSE_NONE) begin
          fail($sformatf("offset %0d: a mask read cut by a core reset got no answer", offset));
        end
        answered[status]++;
        wait_ready();
        wait_ring(3);
        reg_check(ERROR_MASK, $sformatf("after a core reset at offset %0d", offset));
      end
      $display("[%0t] mask reads cut by a core reset: %0d done, %0d refused", $time, answered[0], answered[1]);
      if (answered[0] == 0 || answered[1] == 0) begin
        fail("the core reset sweep did not reach both outcomes of a mask read");
      end
    endtask

    // A response that is ready while a forwarded packet passes waits for the gap behind it
    task automatic test_ring_busy();
      byte_list_t passing;
      ring_packet forwarded;
      ring_packet response;
      longint last_byte;
      phase = "response behind a forwarded packet";
      for (int length = 4; length <= 10; length += 2) begin
        passing = '{8'h80};
        for (int i = 1; i < length; i++) begin
          passing.push_back(8'(8'h30 + 7 * i + length));
        end
        if (received.size() > 0) begin
          fail($sformatf("ring: %0d packets arrived with no request", received.size()));
          received.delete();
        end
        ring_send(request_packet(0, CONTROL, 8'h00));
        last_byte = ring_last_sent;
        ring_requests++;
        ring_send(passing);
        ring_wait_packet(40, forwarded);
        ring_wait_packet(40, response);
        checks++;
        if (forwarded == null || forwarded.bytes != passing) begin
          fail($sformatf("a packet of %0d bytes behind a request was not forwarded unchanged", length));
        end
        if (response == null) begin
          fail($sformatf("no response behind a forwarded packet of %0d bytes", length));
        end else if (response.bytes.size() != 2 || response.bytes[0] != 8'h80 ||
                     response.bytes[1] != model.register_value(CONTROL)) begin
          fail($sformatf("response behind a forwarded packet of %0d bytes: %0d bytes, first %h", length,
                         response.bytes.size(), response.bytes[0]));
        end else if (response.start - last_byte > 16) begin
          fail($sformatf("response behind a forwarded packet of %0d bytes came %0d ring cycles after the request",
                         length, response.start - last_byte));
        end else begin
          $display("[%0t] response behind a forwarded packet of %0d bytes: %0d ring cycles after the request", $time,
                   length, response.start - last_byte);
        end
        wait_ring(4);
      end
      reg_check(CONTROL, "after responses behind forwarded packets");
    endtask

    // Runs the tests that +test names, one after the other when they are separated by commas
    task automatic run_test();
      string name;
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          name = test_name.substr(start, i - 1);
          start = i + 1;
          case (name)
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
            "error_count": test_error_count();
            "error_mask": test_error_mask();
            "mask_landing": test_mask_landing();
            "mask_resets": test_mask_resets();
            "addressing": test_addressing();
            "bist_release": test_bist_release();
            "ring_busy": test_ring_busy();
            default: fail($sformatf("unknown test %s", name));
          endcase
        end
      end
    endtask
