  // test sequences live in a class, so each is compiled once however often it is called
  class bench_sequences;

    // inputs change at a tick, outputs are sampled a little later, both well before the next
    // rising edge, so no check races the design's own edges
    task automatic core_tick();
      @(negedge core_clk);
      #(core_period / 8);
    endtask

    task automatic fabric_tick();
      @(negedge hclk);
      #(fabric_period / 8);
    endtask

    task automatic wait_core(int cycles);
      repeat (cycles) core_tick();
    endtask

    task automatic wait_fabric(int cycles);
      repeat (cycles) fabric_tick();
    endtask

    task automatic ahb_request(ahb_request_t request, output ahb_result_t result);
      int ticket;
      ticket = ahb_ticket_count;
      ahb_ticket_count++;
      ahb_requests.push_back(request);
      ->ahb_request_event;
      while (ahb_done_count <= ticket) @(ahb_done_event);
      result = ahb_results.pop_front();
    endtask

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, output ahb_result_t result, input bit now = 0);
      ahb_request_t request;
      request = '{kind: REQUEST_SINGLE, write: write, address: address, wdata: wdata, size: size, now: now};
      ahb_request(request, result);
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data, output ahb_result_t result, input bit now = 0);
      ahb_transfer(1, address, data, 3'd2, result, now);
    endtask

    task automatic ahb_read(logic [11:0] address, output ahb_result_t result, input bit now = 0);
      ahb_transfer(0, address, '0, 3'd2, result, now);
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] data);
      ahb_result_t result;
      ahb_write(address, data, result);
      if (result.error || result.aborted) fail($sformatf("write of %h to %h not carried out", data, address));
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data);
      ahb_result_t result;
      ahb_read(address, result);
      if (result.error || result.aborted) fail($sformatf("read of %h not carried out", address));
      data = result.rdata;
    endtask

    task automatic write_entry(int entry, logic [63:0] value);
      write_register(ADDRESS_TABLE + 12'(8 * entry), value[31:0]);
      write_register(ADDRESS_TABLE + 12'(8 * entry + 4), value[63:32]);
    endtask

    // stimulus

    longint gather_lines_queued;
    int descriptors_queued;
    random_source test_random;

    function new(int seed);
      test_random = new(seed);
    endfunction

    function automatic void fill_lines(message_plan plan, int line_count, int partial_percent, int gap_low = 0,
                                       int gap_high = 0);
      enables_t enables;
      for (int j = 0; j < line_count; j++) begin
        enables = '1;
        if (test_random.chance(partial_percent)) enables = test_random.next();
        plan.lines.push_back(test_random.line());
        plan.enables.push_back(enables);
        plan.line_gaps.push_back(test_random.range(gap_low, gap_high));
      end
    endfunction

    task automatic send_plan(message_plan plan);
      descriptor_item_t descriptor;
      gather_item_t line;
      descriptor.data = plan.descriptor;
      descriptor.gap = plan.descriptor_gap;
      descriptor.after_lines = plan.descriptor_after < 0 ? 0 : gather_lines_queued + plan.descriptor_after;
      if (plan.reference.size() > 0) references[descriptors_queued] = plan.reference;
      if (plan.send_descriptor) begin
        descriptor_queue.push_back(descriptor);
        descriptors_queued++;
      end
      foreach (plan.lines[j]) begin
        line.data = plan.lines[j];
        line.enables = plan.enables[j];
        line.last = (j == plan.lines.size() - 1);
        line.gap = plan.line_gaps[j];
        gather_queue.push_back(line);
        gather_lines_queued++;
      end
    endtask

    task automatic write_plan_entries(message_plan plan);
      foreach (plan.entries[f]) write_entry((int'(plan.descriptor.first_field) + f) % 256, plan.entries[f]);
    endtask

    function automatic int plan_span(message_plan plan);
      field_t entry;
      int span = 0;
      int reach;
      foreach (plan.entries[f]) begin
        entry = plan.entries[f];
        reach = int'(entry.offset) + int'(entry.count_m1) * int'(entry.stride) + (1 << entry.src_code);
        if (reach > span) span = reach;
      end
      return span;
    endfunction

    function automatic int plan_output(message_plan plan);
      field_t entry;
      int bytes = 0;
      foreach (plan.entries[f]) begin
        entry = plan.entries[f];
        bytes += (int'(entry.count_m1) + 1) * (1 << entry.dst_code);
      end
      return bytes * (int'(plan.descriptor.repeats_m1) + 1);
    endfunction

    function automatic message_plan fixed_message(int first_entry, logic [63:0] entries[$], int repeats, int extent,
                                                  int start, int line_count);
      message_plan plan = new();
      plan.entries = entries;
      plan.descriptor = make_descriptor(first_entry, entries.size(), repeats, extent, start);
      fill_lines(plan, line_count, 0);
      return plan;
    endfunction

    // random datatype within the limits the bench can check quickly
    function automatic message_plan random_message(int first_entry, int error_percent);
      message_plan plan;
      int fields;
      int repeats;
      int src_size;
      int dst_size;
      int count;
      int stride;
      int choice;
      int offset;
      bit signed_elements;
      bit swap;
      int reserved;
      int span;
      int extent;
      int start;
      int needed;
      int lines_needed;
      int spare;
      int line_count;

      // draw again until the message is small enough to check quickly
      needed = MAX_SOURCE_BYTES;
      while (needed > 4000) begin
        plan = new();
        fields = test_random.chance(90) ? test_random.range(1, 4) : test_random.range(5, 8);
        repeats = test_random.chance(60) ? 1 : test_random.range(2, 4);
        for (int f = 0; f < fields; f++) begin
          src_size = 1 << test_random.range(0, 3);
          dst_size = 1 << test_random.range(0, 3);
          count = test_random.chance(80) ? test_random.range(1, 12) : test_random.range(13, 64);
          choice = test_random.range(0, 99);
          if (choice < 40) stride = src_size;
          else if (choice < 52) stride = 0;
          else if (choice < 68) stride = src_size > 1 ? test_random.range(1, src_size - 1) : 2;
          else stride = test_random.range(src_size + 1, src_size + 64);
          offset = test_random.range(0, 96);
          signed_elements = test_random.chance(50);
          swap = test_random.chance(50);
          reserved = test_random.range(0, 1023);
          plan.entries.push_back(make_field(offset, src_size, dst_size, signed_elements, swap, count, stride, reserved));
        end
        span = plan_span(plan);
        extent = test_random.chance(50) ? span : test_random.range(0, span + 40);
        start = test_random.range(0, 160);
        plan.descriptor = make_descriptor(first_entry, fields, repeats, extent, start);
        needed = start + (repeats - 1) * extent + span;
        if (plan_output(plan) > 1600) needed = MAX_SOURCE_BYTES;
      end

      // a few messages get fewer lines than their walk needs
      lines_needed = (needed + LINE_BYTES - 1) / LINE_BYTES;
      spare = test_random.range(0, 1);
      line_count = lines_needed + spare;
      if (test_random.chance(error_percent)) line_count = test_random.range(1, lines_needed);
      fill_lines(plan, line_count, 12);
      return plan;
    endfunction

    // two to four short contiguous fields back to back, so up to four of them share a window
    function automatic message_plan dense_message(int first_entry);
      message_plan plan = new();
      int fields;
      int src_size;
      int dst_size;
      int count;
      int offset;
      int span;
      int repeats;
      int start;
      bit signed_elements;
      bit swap;

      fields = test_random.range(2, 4);
      offset = test_random.range(0, 7);
      for (int f = 0; f < fields; f++) begin
        src_size = 1 << test_random.range(0, 3);
        dst_size = 1 << test_random.range(0, 3);
        count = test_random.range(1, 8);
        signed_elements = test_random.chance(50);
        swap = test_random.chance(50);
        plan.entries.push_back(make_field(offset, src_size, dst_size, signed_elements, swap, count, src_size));
        offset += count * src_size;
        if (test_random.chance(30)) offset += test_random.range(1, 3);
      end
      span = plan_span(plan);
      repeats = test_random.range(1, 12);
      start = test_random.range(0, 40);
      plan.descriptor = make_descriptor(first_entry, fields, repeats, span + test_random.range(0, 2), start);
      fill_lines(plan, (start + repeats * (span + 2) + LINE_BYTES - 1) / LINE_BYTES, 12);
      return plan;
    endfunction

    function automatic logic [63:0] random_entry();
      logic [63:0] value;
      value[31:0] = test_random.next();
      value[63:32] = test_random.next();
      return value;
    endfunction

    task automatic wait_idle(int cycles);
      for (int c = 0; c < cycles; c++) begin
        if (engine_idle()) return;
        core_tick();
      end
      // a concatenated format string is printed as a number, so the text is built in two parts
      fail({$sformatf("engine not idle after %0d cycles: %0d gather and %0d descriptor items queued, ", cycles,
                      gather_queue.size(), descriptor_queue.size()),
            $sformatf("%0d messages with lines, %0d described, %0d sent", gather_index, descriptor_index,
                      packet_index)});
    endtask

    task automatic wait_link();
      ahb_result_t result;
      for (int attempt = 0; attempt < 60; attempt++) begin
        ahb_read(ADDRESS_ID, result);
        if (!result.error && !result.aborted) return;
        wait_fabric(1);
      end
      fail("the AHB link did not come up");
    endtask

    task automatic bring_up(logic [1:0] ctrl);
      core_rst_n = 0;
      hresetn = 0;
      wait_core(20);
      fabric_tick();
      hresetn = 1;
      core_tick();
      core_rst_n = 1;

      // counted from here, because the read that brings the link up sets both toggles
      ahb_carried_out = 0;
      wait_link();
      write_register(ADDRESS_CTRL, {30'd0, ctrl});
    endtask

    task automatic check_irq(bit expected, string when);
      wait_fabric(8);
      if (irq !== expected) fail($sformatf("irq %b, expected %b %s", irq, expected, when));
    endtask

    // irq follows a register write within four hclk cycles
    task automatic check_irq_follows(bit expected, string when);
      for (int c = 0; c < 4; c++) begin
        if (irq === expected) return;
        fabric_tick();
      end
      if (irq !== expected) fail($sformatf("irq still %b four hclk cycles after %s", irq, when));
    endtask

    task automatic final_checks();
      logic [31:0] status;
      logic [31:0] value;
      wait_idle(20000);
      wait_core(16);
      read_register(ADDRESS_MESSAGES, value);
      read_register(ADDRESS_ERRORS, value);
      read_register(ADDRESS_CTRL, value);
      read_register(ADDRESS_STATUS, status);
      evaluate_reads(1);
      if (status[0] !== 1'b0) fail("STATUS.BUSY set with the engine idle");
      wait_fabric(6);
      if (ctrl_known) check_irq(ctrl_value[1] & status[1], "with the engine idle");
      if (messages_checked == 0) fail("no message was checked");
      $display("checked %0d messages, %0d packet lines, %0d AHB accesses carried out, the longest in %0d hclk cycles",
               messages_checked, packet_lines_checked, ahb_carried_out, ahb_worst);
    endtask

    // AHB transfers beyond the single master's plain accesses

    task automatic ahb_idle_check(logic [1:0] transfer);
      ahb_request_t request;
      ahb_result_t result;
      request = '{kind: REQUEST_IDLE, write: 0, address: 12'(transfer), wdata: '0, size: 3'd2, now: 0};
      ahb_request(request, result);
    endtask

    task automatic ahb_burst_read(logic [11:0] address);
      ahb_request_t request;
      ahb_result_t result;
      request = '{kind: REQUEST_BURST, write: 0, address: address, wdata: '0, size: 3'd2, now: 0};
      ahb_request(request, result);
    endtask

    // one access of the kinds software makes, each checked against the model
    task automatic ahb_noise(int entry_low, int entry_high, bit allow_ctrl);
      ahb_result_t result;
      logic [11:0] address;
      logic [2:0] size;
      int entry;
      case (test_random.range(0, 11))
        0: ahb_read(ADDRESS_STATUS, result);
        1: ahb_read(ADDRESS_MESSAGES, result);
        2: ahb_read(ADDRESS_ERRORS, result);
        3: begin
          entry = test_random.range(entry_low, entry_high) % 256;
          ahb_read(ADDRESS_TABLE + 12'(8 * entry + 4 * test_random.range(0, 1)), result);
        end
        4: begin
          // none of these may be carried out, which later reads of CTRL and the table show
          case (test_random.range(0, 3))
            0: address = 12'(test_random.range(0, 12'hFFF));
            1: address = ADDRESS_CTRL;
            2: address = ADDRESS_STATUS;
            default: address = ADDRESS_TABLE + 12'(8 * (test_random.range(entry_low, entry_high) % 256) + 4);
          endcase
          size = 3'(test_random.range(0, 3));
          if (size == 3'd2) address[1] = 1'b1;
          if (test_random.chance(30)) ahb_transfer(0, address, '0, size, result);
          else ahb_transfer(1, address, 32'h0, size, result);
        end
        5: begin
          address = 12'(4 * test_random.range(5, 12'h1FF));
          if (test_random.chance(50)) ahb_read(address, result);
          else ahb_write(address, test_random.next(), result);
        end
        6: ahb_write(ADDRESS_STATUS, 32'h2 | (test_random.next() & 32'hFFFF_FFFD), result);
        7: if (allow_ctrl) ahb_write(ADDRESS_CTRL, {test_random.next(), 1'b1}, result);
        8: ahb_idle_check(test_random.chance(50) ? 2'b00 : 2'b01);
        9: begin
          entry = test_random.range(entry_low, entry_high) % 256;
          ahb_burst_read(ADDRESS_TABLE + 12'(8 * entry));
        end
        10: ahb_read(test_random.chance(50) ? ADDRESS_ID : ADDRESS_CTRL, result);
        default: begin
          if (allow_ctrl) begin
            ahb_write(ADDRESS_CTRL, {test_random.next(), 1'b0}, result);
            wait_core(test_random.range(10, 60));
            ahb_write(ADDRESS_CTRL, {test_random.next(), 1'b1}, result);
          end
        end
      endcase
    endtask

    // tests

    task automatic test_workload();
      message_plan plan;
      logic [63:0] entries[$];
      real figure;
      longint cycles;

      bring_up(2'b01);
      entries.push_back(make_field(0, 2, 4, 1, 1, 32, 2));
      entries.push_back(make_field(64, 2, 4, 1, 1, 32, 2));
      foreach (entries[f]) write_entry(f, entries[f]);
      ready_mode = READY_ALWAYS;

      // data runs ahead of the walk and the descriptor queue never runs dry
      for (int i = 0; i < 192; i++) begin
        plan = fixed_message(0, entries, 2, 128, 0, 8);
        plan.descriptor_after = i == 0 ? 64 : -1;
        send_plan(plan);
      end
      wait_idle(20000);

      cycles = last_packet_edge - first_packet_edge + 1;
      figure = real'(packed_bytes) / real'(cycles);
      $display("FIGURE packed_bytes_per_cycle %0.3f", figure);
      $display("FIGURE workload_start_ns %0.3f", first_packet_time);
      $display("FIGURE workload_end_ns %0.3f", last_packet_time);
      $display("workload: %0d bytes in %0d cycles", packed_bytes, cycles);
      if (packed_bytes != 192 * 512) fail($sformatf("workload packed %0d bytes, expected %0d", packed_bytes, 192 * 512));
      if (figure < 32.0) fail($sformatf("packed_bytes_per_cycle %0.3f is below 32.0", figure));
    endtask

    task automatic test_random_traffic();
      message_plan plans[$];
      message_plan plan;
      int region_base[2] = '{192, 64};
      int batch_first[$];
      int cursor;
      int queued;
      int batch_size = 12;
      int batches = 12;

      bring_up(2'b01);
      ahb_bound = 24;
      queued = 0;
      for (int b = 0; b < batches; b++) begin
        if (b >= 2) begin
          for (int c = 0; c < 40000 && messages_checked < batch_first[b - 1]; c++) core_tick();
          if (messages_checked < batch_first[b - 1])
            fail($sformatf("random messages up to %0d did not finish, %0d checked", batch_first[b - 1],
                           messages_checked));
        end
        cursor = region_base[b % 2];
        plans.delete();
        for (int i = 0; i < batch_size; i++) begin
          plan = b < 8 ? random_message(cursor % 256, 8) : dense_message(cursor % 256);
          plan.descriptor_gap = test_random.range(0, 20);
          cursor += plan.entries.size();
          plans.push_back(plan);
        end
        foreach (plans[i]) begin
          write_plan_entries(plans[i]);
          if (test_random.chance(40)) ahb_noise(region_base[b % 2], region_base[b % 2] + 127, 1);
        end
        gather_idle_percent = test_random.range(0, 40);
        descriptor_idle_percent = test_random.range(0, 30);
        case (test_random.range(0, 2))
          0: ready_mode = READY_ALWAYS;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = test_random.range(30, 95);
          end
          default: ready_mode = READY_SHORT_LOWS;
        endcase
        batch_first.push_back(queued);
        foreach (plans[i]) send_plan(plans[i]);
        queued += batch_size;
      end
      repeat (12) ahb_noise(region_base[(batches - 1) % 2], region_base[(batches - 1) % 2] + 127, 1);
      wait_idle(40000);
      write_register(ADDRESS_CTRL, 32'h3);
    endtask

    logic [63:0] case_words[0:4095];

    task automatic test_conversion();
      message_plan plan;
      logic [63:0] entry_word;
      logic [63:0] source;
      logic [63:0] expected;
      logic [63:0] model;
      field_t entry;
      int words;
      int cases;
      int first_case;
      int group;
      int position;
      int src_size;
      int dst_size;
      int count;
      int extent;
      int address;
      byte_t source_bytes[$];
      byte_t reference[$];

      foreach (case_words[i]) case_words[i] = 64'hDEAD_BEEF_DEAD_BEEF;
      $readmemh("tests/cases/conversion_edges.hex", case_words);
      words = 0;
      while (words < 4096 && case_words[words] !== 64'hDEAD_BEEF_DEAD_BEEF) words++;
      cases = words / 3;
      if (cases < 100 || words % 3 != 0) fail($sformatf("tests/cases/conversion_edges.hex: %0d words read", words));

      bring_up(2'b01);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      gather_idle_percent = 20;

      // one field per run of cases with the same conversion. Each message is repeated 32 times
      // with an odd extent, so every element starts once at every byte offset of a line.
      group = 0;
      first_case = 0;
      while (first_case < cases) begin
        plan = new();
        source_bytes.delete();
        reference.delete();
        position = 0;
        while (plan.entries.size() < 16 && first_case < cases) begin
          entry_word = case_words[3 * first_case];
          count = 0;
          while (first_case + count < cases && case_words[3 * (first_case + count)] === entry_word) count++;
          entry = entry_word;
          src_size = 1 << entry.src_code;
          dst_size = 1 << entry.dst_code;
          if (plan.entries.size() > 0 && position + count * src_size > 240) break;
          entry.offset = 16'(position);
          entry.count_m1 = 16'(count - 1);
          entry.stride = 16'(src_size);
          plan.entries.push_back(entry);
          for (int c = first_case; c < first_case + count; c++) begin
            source = case_words[3 * c + 1];
            expected = case_words[3 * c + 2];
            model = convert_element(source, src_size, dst_size, entry.signed_elements, entry.swap);
            if (model !== expected)
              fail($sformatf("case %0d: the bench model gives %h, the case file %h", c, model, expected));
            for (int k = 0; k < src_size; k++) source_bytes.push_back(source[8*k +: 8]);
            for (int k = 0; k < dst_size; k++) reference.push_back(expected[8*k +: 8]);
          end
          position += count * src_size;
          first_case += count;
        end
        extent = position | 1;
        plan.descriptor = make_descriptor(group, plan.entries.size(), 32, extent, 5);
        fill_lines(plan, (5 + 31 * extent + position + LINE_BYTES - 1) / LINE_BYTES, 0);
        for (int r = 0; r < 32; r++) begin
          foreach (source_bytes[k]) begin
            address = 5 + r * extent + k;
            plan.lines[address / LINE_BYTES][8*(address % LINE_BYTES) +: 8] = source_bytes[k];
          end
          foreach (reference[k]) plan.reference.push_back(reference[k]);
        end
        write_plan_entries(plan);
        send_plan(plan);
        group += plan.entries.size();
      end
      wait_idle(40000);
      $display("conversion: %0d cases in %0d fields, each at 32 line offsets", cases, group);
    endtask

    task automatic test_bank_conflict();
      message_plan plan;
      logic [63:0] widening[$];
      logic [63:0] aligned[$];
      logic [63:0] two_fields[$];

      bring_up(2'b01);
      widening.push_back(make_field(0, 2, 4, 1, 1, 128, 2));
      aligned.push_back(make_field(0, 4, 4, 0, 0, 64, 4));
      two_fields.push_back(make_field(0, 2, 4, 1, 1, 32, 2));
      two_fields.push_back(make_field(64, 2, 4, 1, 1, 32, 2));
      write_entry(0, widening[0]);
      write_entry(1, aligned[0]);
      write_entry(2, two_fields[0]);
      write_entry(3, two_fields[1]);
      ready_mode = READY_ALWAYS;

      // the descriptor follows its data by four and by five lines
      for (int behind = 4; behind <= 5; behind++) begin
        for (int i = 0; i < 6; i++) begin
          plan = fixed_message(0, widening, 1, 0, 0, 8);
          plan.descriptor_after = behind;
          send_plan(plan);
        end
        wait_idle(4000);
        for (int i = 0; i < 6; i++) begin
          plan = fixed_message(1, aligned, 1, 0, 0, 8);
          plan.descriptor_after = behind;
          send_plan(plan);
        end
        wait_idle(4000);
        for (int i = 0; i < 4; i++) begin
          plan = fixed_message(2, two_fields, 2, 128, 0, 8);
          plan.descriptor_after = behind;
          send_plan(plan);
        end
        wait_idle(4000);
      end

      // aligned 1:1 stream with the descriptors ahead
      for (int i = 0; i < 24; i++) begin
        plan = fixed_message(1, aligned, 1, 0, 0, 8);
        send_plan(plan);
      end
      wait_idle(6000);
    endtask

    task automatic test_backpressure();
      message_plan plan;
      logic [63:0] entries[$];

      bring_up(2'b01);
      entries.push_back(make_field(0, 4, 4, 0, 0, 64, 4));
      entries.push_back(make_field(0, 2, 4, 1, 1, 128, 2));
      entries.push_back(make_field(0, 1, 1, 0, 0, 256, 1));
      foreach (entries[f]) write_entry(f, entries[f]);
      ready_mode = READY_SHORT_LOWS;
      for (int i = 0; i < 60; i++) begin
        case (i % 3)
          0: plan = fixed_message(0, entries[0:0], 1, 0, 0, 8);
          1: plan = fixed_message(1, entries[1:1], 1, 0, 0, 8);
          default: plan = fixed_message(2, entries[2:2], 1, 0, test_random.range(0, 31), 9);
        endcase
        send_plan(plan);
      end
      wait_idle(20000);

      half_line_messages();
      queued_message_ends();
    endtask

    function automatic message_plan gapped_message(int first_entry, logic [63:0] entries[$], int repeats, int extent,
                                                   int start, int line_count);
      message_plan plan = fixed_message(first_entry, entries, repeats, extent, start, 0);
      int needed = start + (repeats - 1) * extent + plan_span(plan);
      fill_lines(plan, line_count > 0 ? line_count : (needed + LINE_BYTES - 1) / LINE_BYTES, 0, 0, 6);
      return plan;
    endfunction

    // messages and fields that leave the packer exactly half way into a line, followed by
    // slices of every size, by the end of the message or by a range error
    task automatic half_line_messages();
      logic [63:0] datatypes[$][$];
      logic [63:0] fields[$];
      int repeats[$];
      int lines[$];
      // source size, output size and count of the slice that follows
      int slices[12][3] = '{'{1, 1, 1}, '{1, 1, 3}, '{2, 2, 1}, '{1, 1, 8}, '{4, 4, 2}, '{1, 1, 15},
                            '{8, 8, 2}, '{2, 1, 17}, '{4, 4, 5}, '{1, 4, 6}, '{8, 8, 4}, '{2, 2, 20}};
      int first;
      message_plan plan;

      // whole messages of 16 and 48 bytes
      datatypes.push_back('{make_field(0, 4, 4, 0, 0, 4, 4)});
      datatypes.push_back('{make_field(3, 1, 1, 0, 0, 16, 1)});
      datatypes.push_back('{make_field(0, 2, 1, 1, 0, 16, 2)});
      datatypes.push_back('{make_field(0, 4, 4, 0, 0, 4, 40)});
      datatypes.push_back('{make_field(0, 8, 8, 0, 0, 6, 8)});
      datatypes.push_back('{make_field(5, 1, 4, 1, 1, 12, 1)});
      for (int d = 0; d < 6; d++) begin
        repeats.push_back(1);
        lines.push_back(0);
      end

      // 16 or 48 bytes, then one slice from another window
      foreach (slices[k]) begin
        for (int half = 0; half < 2; half++) begin
          fields.delete();
          fields.push_back(make_field(0, 4, 4, 0, 0, half ? 12 : 4, 4));
          fields.push_back(make_field(96 + k, slices[k][0], slices[k][1], k % 2, k % 3 == 0, slices[k][2],
                                      slices[k][0]));
          datatypes.push_back(fields);
          repeats.push_back(1 + half);
          lines.push_back(0);
        end
      end

      // range errors after 16 and 48 bytes
      datatypes.push_back('{make_field(0, 4, 4, 0, 0, 10, 32)});
      lines.push_back(4);
      datatypes.push_back('{make_field(16, 4, 4, 1, 0, 20, 4)});
      lines.push_back(1);
      datatypes.push_back('{make_field(16, 1, 1, 0, 0, 100, 1)});
      lines.push_back(2);
      datatypes.push_back('{make_field(0, 8, 8, 0, 0, 2, 8), make_field(200, 4, 4, 0, 0, 3, 4)});
      lines.push_back(3);
      for (int d = 0; d < 4; d++) repeats.push_back(1);

      first = 16;
      foreach (datatypes[d]) begin
        for (int f = 0; f < datatypes[d].size(); f++) write_entry(first + f, datatypes[d][f]);
        first += datatypes[d].size();
      end

      for (int pass = 0; pass < 2; pass++) begin
        ready_mode = pass == 0 ? READY_ALWAYS : READY_SHORT_LOWS;
        first = 16;
        foreach (datatypes[d]) begin
          plan = gapped_message(first, datatypes[d], repeats[d], 160, lines[d] > 0 ? 0 : test_random.range(0, 3),
                                lines[d]);
          send_plan(plan);
          first += datatypes[d].size();
        end
        wait_idle(20000);
      end
    endtask

    // short messages whose last lines hold 16 to 31 bytes end while output staging is nearly
    // full, behind one long message, so several message ends wait there at once
    task automatic queued_message_ends();
      message_plan plan;
      logic [63:0] entries[$];
      int bytes;

      for (int i = 0; i < 25; i++) begin
        if (i == 0) bytes = 32 * 240;
        else if (i % 3 == 0) bytes = test_random.range(1, 128);
        else bytes = 32 * test_random.range(0, 3) + test_random.range(16, 31);
        entries.push_back(make_field(0, 1, 1, 0, 0, bytes, 1));
        write_entry(128 + i, entries[i]);
      end

      for (int pass = 0; pass < 2; pass++) begin
        ready_mode = pass == 0 ? READY_RANDOM : READY_SHORT_LOWS;
        ready_percent = 50;
        foreach (entries[i]) begin
          plan = fixed_message(128 + i, entries[i:i], 1, 0, 0, (int'(entries[i][47:32]) + LINE_BYTES) / LINE_BYTES);
          send_plan(plan);
        end
        wait_idle(20000);
      end
    endtask

    task automatic send_waiting(message_plan plan);
      int accepted;
      plan.send_descriptor = 0;
      accepted = descriptor_index;
      descriptor_queue.push_back('{data: plan.descriptor, gap: 0, after_lines: 0});
      descriptors_queued++;
      for (int c = 0; c < 200 && descriptor_index == accepted; c++) core_tick();
      if (descriptor_index == accepted) fail("descriptor not accepted by an idle engine");
      wait_core(20);
      send_plan(plan);
    endtask

    task automatic test_latency();
      message_plan plan;
      logic [63:0] aligned[$];
      logic [63:0] offset[$];
      logic [63:0] widening[$];
      logic [63:0] sparse[$];

      bring_up(2'b01);
      aligned.push_back(make_field(0, 4, 4, 0, 0, 128, 4));
      offset.push_back(make_field(0, 4, 4, 1, 0, 120, 4));
      widening.push_back(make_field(0, 2, 4, 1, 1, 128, 2));
      sparse.push_back(make_field(0, 1, 1, 0, 0, 32, 32));
      write_entry(0, aligned[0]);
      write_entry(1, offset[0]);
      write_entry(2, widening[0]);
      write_entry(3, sparse[0]);
      ready_mode = READY_ALWAYS;
      latency_check = 1;

      // lines with gaps of one to three idle cycles, some exactly one
      plan = fixed_message(0, aligned, 1, 0, 0, 0);
      fill_lines(plan, 16, 0, 1, 3);
      for (int j = 0; j < 16; j += 3) plan.line_gaps[j] = 1;
      plan.line_gaps[0] = 0;
      send_waiting(plan);
      wait_idle(2000);

      // output bytes sit 16 bytes off the source lines
      plan = fixed_message(1, offset, 1, 0, 16, 0);
      fill_lines(plan, 16, 0, 1, 3);
      plan.line_gaps[0] = 0;
      send_waiting(plan);
      wait_idle(2000);

      // widening takes two cycles a line
      plan = fixed_message(2, widening, 1, 0, 0, 0);
      fill_lines(plan, 8, 0, 2, 3);
      plan.line_gaps[0] = 0;
      send_waiting(plan);
      wait_idle(2000);

      // one byte from every line and one line per cycle, so only the final packet line is complete
      plan = fixed_message(3, sparse, 1, 0, 0, 0);
      fill_lines(plan, 32, 0, 0, 0);
      send_waiting(plan);
      wait_idle(2000);

      latency_check = 0;
      $display("latency: worst %0d cycles from the last gather line to the packet line", latency_worst);
      both_bank_conflicts();
    endtask

    // A waiting line meets both bank conflicts. Line 4 is accepted three cycles after line 3, so
    // its write into source staging meets the window read of line 0 in the same bank. Reads of
    // lines 2 and 1 follow, so the waiting slice of line 4 reaches the packer one cycle after the
    // slice of line 1, and a last field keeps its packet line partial. Output staging meanwhile
    // reads packet lines left there by back-pressure, and each of the four phases of pkt_ready
    // puts another bank under that read, so in one of them the two partial writes meet it. The
    // port bound is not checked here, because the line waits behind the earlier packet lines.
    task automatic both_bank_conflicts();
      message_plan plan;
      logic [63:0] backlog[$];
      logic [63:0] conflicts[$];
      // one element each from lines 3, 0, 2, 1, 4 and 0
      int offsets[6] = '{96, 0, 64, 52, 128, 8};

      backlog.push_back(make_field(0, 4, 4, 0, 0, 192, 4));
      foreach (offsets[f]) conflicts.push_back(make_field(offsets[f], 4, 4, 0, 0, 1, 4));
      write_entry(4, backlog[0]);
      foreach (conflicts[f]) write_entry(5 + f, conflicts[f]);

      for (int phase = 0; phase < 4; phase++) begin
        ready_mode = READY_LOW;
        plan = fixed_message(4, backlog, 1, 0, 0, 24);
        send_plan(plan);
        wait_core(60);
        plan = fixed_message(5, conflicts, 1, 0, 0, 0);
        fill_lines(plan, 5, 0, 0, 0);
        plan.line_gaps[4] = 2;
        send_waiting(plan);
        wait_core(phase);
        ready_mode = READY_ALWAYS;
        wait_idle(2000);
      end
    endtask

    task automatic test_latency_wrap();
      message_plan plan;
      message_record record;
      logic [63:0] entries[$];
      longint latency;

      bring_up(2'b01);
      entries = '{64'h000407E7_000A0000, 64'h0001001F_000C0000};
      foreach (entries[f]) write_entry(f, entries[f]);
      ready_mode = READY_ALWAYS;
      latency_worst = 0;
      latency_check = 1;

      // 253 packet lines fill output staging lines 0 to 252
      plan = fixed_message(0, entries[0:0], 1, 0, 0, 253);
      send_waiting(plan);
      wait_idle(4000);
      $display("latency_wrap: worst %0d cycles from the last gather line to the packet line", latency_worst);

      // one line widened into eight packet lines, in output staging lines 253 to 4
      // Each of these may take a cycle more than the one before, which the bench's own port bound
      // leaves out, so the bound is checked here.
      latency_check = 0;
      plan = fixed_message(1, entries[1:1], 1, 0, 0, 1);
      send_waiting(plan);
      record = messages[descriptor_index - 1];
      wait_idle(2000);
      foreach (record.packet_edge[j]) begin
        latency = record.packet_edge[j] - record.line_edge[0];
        if (latency > latency_limit + j)
          fail($sformatf("packet line %0d presented %0d cycles after the gather line, limit %0d", j, latency,
                         latency_limit + j));
      end
      $display("latency_wrap: packet lines presented %0d to %0d cycles after the gather line",
               record.packet_edge[0] - record.line_edge[0], latency);
    endtask

    // message 3 waits for a line queued behind two dropped lines, so every transfer keeps its cycle
    task automatic test_latency_dropped();
      message_plan plan;
      message_record records[$];
      logic [63:0] entries[$];
      logic [63:0] descriptors[$];
      longint descriptor_edges[$];
      longint origin;
      int first;

      bring_up(2'b01);
      entries = '{64'h00020000_00350038, 64'h00010003_0004001B, 64'h00040002_003E0024, 64'h00040003_00260004,
                  64'h00080000_00130025, 64'h00010007_00200039, 64'h00020003_000D000F, 64'h00040008_00160002};
      foreach (entries[f]) write_entry(f, entries[f]);
      ready_mode = READY_ALWAYS;

      // five messages of six lines, descriptors and lines offered from the same cycle
      descriptors = '{64'h104, 64'h001, 64'h201, 64'h103, 64'h103};
      first = descriptor_index;
      foreach (descriptors[m]) begin
        plan = new();
        plan.descriptor = descriptors[m];
        fill_lines(plan, 6, 0);
        send_plan(plan);
      end
      for (int c = 0; c < 40 && descriptor_edges.size() < descriptors.size(); c++) begin
        core_tick();
        if (descriptor_index > first + descriptor_edges.size()) begin
          descriptor_edges.push_back(descriptor_accept_edge);
          records.push_back(messages[descriptor_index - 1]);
        end
      end
      wait_core(20);
      if (descriptor_edges.size() < descriptors.size()) fail("bench: the descriptors were not accepted");

      // lines 0 to 19 back to back from cycle 0
      origin = records[0].line_edge[0];
      foreach (descriptor_edges[d]) begin
        if (descriptor_edges[d] - origin != d)
          fail($sformatf("bench: descriptor %0d accepted at cycle %0d, the case needs cycle %0d", d,
                         descriptor_edges[d] - origin, d));
      end
      for (int k = 0; k < 20; k++) begin
        if (records[k / 6].line_edge.size() <= k % 6 || records[k / 6].line_edge[k % 6] - origin != k)
          fail($sformatf("bench: line %0d of message %0d not accepted at cycle %0d", k % 6, k / 6, k));
      end
      wait_idle(2000);
    endtask

    task automatic test_table();
      message_plan plan;
      logic [63:0] old_entry;
      logic [63:0] new_entry;
      logic [63:0] other[$];
      logic [63:0] train[$];
      logic [63:0] fields[$];
      ahb_result_t result;
      int rewrites;
      int reads;
      longint bytes_before;
      int entry;
      logic [31:0] value;

      bring_up(2'b01);
      ahb_bound = 24;

      // rewrite an entry while queued messages use it
      old_entry = make_field(0, 2, 4, 1, 1, 8, 2);
      new_entry = make_field(16, 4, 2, 0, 0, 6, 4, 5);
      other.push_back(make_field(40, 1, 1, 0, 0, 8, 1));
      write_entry(10, old_entry);
      write_entry(11, other[0]);
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < 6; i++) begin
        plan = new();
        plan.entries.push_back(old_entry);
        plan.entries.push_back(other[0]);
        plan.descriptor = make_descriptor(10, 2, 4, 64, 0);
        fill_lines(plan, 8, 0, 4, 6);
        send_plan(plan);
      end
      rewrites = 0;
      while (!engine_idle()) begin
        // the low word alone changes nothing that a read returns
        write_register(ADDRESS_TABLE + 12'd80, rewrites % 2 == 0 ? new_entry[31:0] : old_entry[31:0]);
        read_register(ADDRESS_TABLE + 12'd80, value);
        write_register(ADDRESS_TABLE + 12'd84, rewrites % 2 == 0 ? new_entry[63:32] : old_entry[63:32]);
        read_register(ADDRESS_TABLE + 12'd84, value);
        rewrites++;
        wait_core(test_random.range(0, 40));
      end
      wait_idle(4000);
      $display("table: %0d rewrites, %0d walks used the first entry, %0d a rewritten one", rewrites, walks_old,
               walks_new);
      if (walks_old == 0 || walks_new == 0) fail("the rewrites did not land between walks of the messages");

      // AHB table reads while the sequencer reads a new field every cycle
      for (int f = 0; f < 16; f++) begin
        train.push_back(make_field(32 * f, 4, 4, 0, 0, 8, 4));
        write_entry(20 + f, train[f]);
      end
      for (int f = 40; f < 64; f++) write_entry(f, random_entry());
      for (int i = 0; i < 20; i++) begin
        plan = fixed_message(20, train, 4, 512, 0, 64);
        send_plan(plan);
      end
      bytes_before = packed_bytes;
      for (int c = 0; c < 2000 && packed_bytes == bytes_before; c++) core_tick();
      reads = 0;
      while (!engine_idle()) begin
        entry = test_random.chance(80) ? test_random.range(20, 35) : test_random.range(40, 63);
        if (test_random.chance(85)) begin
          ahb_read(ADDRESS_TABLE + 12'(8 * entry + 4 * test_random.range(0, 1)), result);
          if (result.error) fail("table read answered with ERROR under traffic");
        end else begin
          entry = test_random.range(40, 63);
          write_entry(entry, random_entry());
        end
        reads++;
      end
      wait_idle(4000);
      $display("table: %0d accesses under traffic, the longest took %0d hclk cycles", reads, ahb_worst);
      if (reads < 20) fail("too few table accesses under traffic");
    endtask

    // a few small messages of fixed datatypes, enough to keep the engine busy
    logic [63:0] traffic_entries[$];

    task automatic setup_traffic();
      traffic_entries.delete();
      traffic_entries.push_back(make_field(0, 4, 4, 0, 0, 16, 4));
      traffic_entries.push_back(make_field(4, 2, 4, 1, 1, 24, 2));
      traffic_entries.push_back(make_field(2, 8, 2, 1, 0, 6, 12));
      traffic_entries.push_back(make_field(0, 1, 8, 0, 1, 20, 3));
      foreach (traffic_entries[f]) write_entry(f, traffic_entries[f]);
    endtask

    function automatic void queue_traffic(int count);
      message_plan plan;
      int first;
      int repeats;
      int start;
      for (int i = 0; i < count; i++) begin
        first = test_random.range(0, 3);
        repeats = test_random.range(1, 3);
        start = test_random.range(0, 20);
        plan = fixed_message(first, traffic_entries[first:first], repeats, 64, start, 7);
        plan.descriptor_gap = test_random.range(0, 30);
        plan.line_gaps[0] = test_random.range(0, 20);
        send_plan_now(plan);
      end
    endfunction

    function automatic void send_plan_now(message_plan plan);
      descriptor_item_t descriptor;
      gather_item_t line;
      descriptor.data = plan.descriptor;
      descriptor.gap = plan.descriptor_gap;
      descriptor.after_lines = 0;
      descriptor_queue.push_back(descriptor);
      descriptors_queued++;
      foreach (plan.lines[j]) begin
        line.data = plan.lines[j];
        line.enables = plan.enables[j];
        line.last = (j == plan.lines.size() - 1);
        line.gap = plan.line_gaps[j];
        gather_queue.push_back(line);
        gather_lines_queued++;
      end
    endfunction

    // the drivers drop what a core reset ends and restart with new messages, so valid is high
    // through the reset and in the first cycle after it
    task automatic restart_traffic(int new_messages);
      gather_flush = 1;
      descriptor_flush = 1;
      core_tick();
      gather_lines_queued = gather_accepted_total;
      descriptors_queued = 0;
      references.delete();
      queue_traffic(new_messages);
      for (int c = 0; c < new_messages; c++) begin
        if (descriptor_queue.size() > c) descriptor_queue[c].gap = 0;
      end
      if (gather_queue.size() > 0) gather_queue[0].gap = 0;
    endtask

    // holds core_rst_n low for exactly the given number of core cycles
    task automatic core_reset_pulse(int cycles, int new_messages);
      core_tick();
      core_rst_n = 0;
      wait_core(RESET_EFFECT_EDGES - 2);
      restart_traffic(new_messages);
      wait_core(cycles - RESET_EFFECT_EDGES + 1);
      core_rst_n = 1;
      ahb_carried_out = 0;
    endtask

    // the link is up within 40 hclk cycles of the later reset release
    function automatic void link_deadline(ahb_result_t result, longint release_edge);
      if (result.error && result.address_edge >= release_edge + 40)
        fail($sformatf("AHB access answered with ERROR %0d hclk cycles after the later reset release",
                       result.address_edge - release_edge));
    endfunction

    // both resets asserted together and released about 30 ns apart. Until the link is up
    // every access may get ERROR, and one that does must not be carried out.
    task automatic staggered_reset(bit core_first, int new_messages, int spare_entry);
      ahb_result_t result;
      ahb_result_t read;
      realtime fabric_release;
      longint later_release_edge;
      logic [31:0] ctrl_expected;
      logic [31:0] value;
      logic [63:0] entry;
      longint first_okay;
      int errors;

      core_tick();
      core_rst_n = 0;
      hresetn = 0;
      wait_core(RESET_EFFECT_EDGES - 2);
      restart_traffic(new_messages);
      wait_core(16);

      if (core_first) begin
        core_rst_n = 1;
        #30;
        fabric_tick();
        hresetn = 1;
      end else begin
        fabric_tick();
        hresetn = 1;
        fabric_release = $realtime;

        // the core is still in reset
        wait_fabric(2);
        ahb_write(ADDRESS_CTRL, 32'h3, result);
        if (!result.error) fail("CTRL write answered with OKAY while the core was in reset");
        while ($realtime < fabric_release + 24.0) begin
          ahb_read(ADDRESS_ID, result);
          if (!result.error) fail("ID read answered with OKAY while the core was in reset");
        end
        if ($realtime < fabric_release + 30.0) #(fabric_release + 30.0 - $realtime);
        core_tick();
        core_rst_n = 1;
      end
      later_release_edge = fabric_edges + 1;
      ahb_carried_out = 0;

      // CTRL shows whether a write answered with ERROR was carried out after all
      ctrl_expected = 0;
      first_okay = -1;
      errors = 0;
      do begin
        ahb_write(ADDRESS_CTRL, 32'h2, result);
        ahb_read(ADDRESS_CTRL, read);
        link_deadline(result, later_release_edge);
        link_deadline(read, later_release_edge);
        errors += int'(result.error) + int'(read.error);
        if (!result.error) ctrl_expected = 32'h2;
        if (first_okay < 0 && !result.error) first_okay = result.address_edge;
        if (first_okay < 0 && !read.error) first_okay = read.address_edge;
      end while (read.error);
      if (read.rdata !== ctrl_expected)
        fail($sformatf("CTRL reads %h after the link came up, expected %h", read.rdata, ctrl_expected));
      $display("staggered reset, %0s first: link up by hclk cycle %0d after the later release, %0d ERROR before",
               core_first ? "core" : "fabric", first_okay - later_release_edge, errors);

      write_register(ADDRESS_CTRL, 32'h1);
      read_register(ADDRESS_CTRL, value);
      if (value !== 32'h1) fail($sformatf("CTRL reads %h after the staggered reset, expected 1", value));
      entry = {32'hA0C0_0000 + 32'(spare_entry), 32'hB0C0_0000 + 32'(spare_entry)};
      write_entry(spare_entry, entry);
      expect_entry(spare_entry, entry);
      wait_idle(6000);
    endtask

    // returns one core tick before the tick at which core_reset_pulse drives the reset, chosen so
    // that the first rising edge to sample it lies in the given eighth of the hclk period
    task automatic core_tick_before_phase(int eighth);
      realtime first_edge;
      realtime phase;
      for (int c = 0; c < 200; c++) begin
        core_tick();
        first_edge = $realtime + core_period + 3 * core_period / 8;
        phase = first_edge - fabric_edge_time;
        while (phase >= fabric_period) phase -= fabric_period;
        if (phase >= eighth * fabric_period / 8 && phase < (eighth + 1) * fabric_period / 8) return;
      end
      fail($sformatf("bench: no core edge in eighth %0d of the hclk period", eighth));
    endtask

    // with write_during set, a write to CTRL is made in the middle of the reset
    task automatic fabric_reset_pulse(int cycles, bit write_during = 0);
      ahb_result_t result;
      fabric_tick();
      hresetn = 0;
      if (write_during) begin
        wait_fabric(cycles / 2);
        ahb_write(ADDRESS_CTRL, 32'h0, result, 1);
        wait_fabric(cycles - cycles / 2);
      end else begin
        wait_fabric(cycles);
      end
      hresetn = 1;
      ahb_carried_out = 0;
    endtask

    bit in_flight_done;

    task automatic wait_in_flight();
      for (int c = 0; c < 200 && !in_flight_done; c++) fabric_tick();
      if (!in_flight_done) fail("an AHB access in flight through a reset never ended");
    endtask

    task automatic make_parity(bit odd);
      logic [31:0] value;
      if ((ahb_carried_out % 2) != int'(odd)) read_register(ADDRESS_ID, value);
    endtask

    task automatic expect_entry(int entry, logic [63:0] value);
      expect_entry_either(entry, value, value);
    endtask

    // a whole old or a whole new entry, never a mix of the two
    task automatic expect_entry_either(int entry, logic [63:0] value, logic [63:0] other);
      logic [31:0] low;
      logic [31:0] high;
      read_register(ADDRESS_TABLE + 12'(8 * entry), low);
      read_register(ADDRESS_TABLE + 12'(8 * entry + 4), high);
      if ({high, low} !== value && {high, low} !== other)
        fail($sformatf("table entry %0d reads %h, expected %h", entry, {high, low}, value));
    endtask

    // after a core reset: registers cleared, table kept, holding register cleared
    task automatic check_after_core_reset(int spare_entry, bit check_ctrl = 1);
      logic [31:0] value;
      wait_link();
      if (check_ctrl) begin
        read_register(ADDRESS_CTRL, value);
        if (value !== 32'd0) fail($sformatf("CTRL reads %h after a core reset", value));
      end
      read_register(ADDRESS_MESSAGES, value);
      read_register(ADDRESS_ERRORS, value);
      read_register(ADDRESS_STATUS, value);
      if (value[1] !== 1'b0) fail("STATUS.RANGE_ERROR set after a core reset");
      write_register(ADDRESS_TABLE + 12'(8 * spare_entry + 4), 32'h600D_0000 + spare_entry);
      expect_entry(spare_entry, {32'h600D_0000 + spare_entry, 32'h0});
    endtask

    task automatic test_core_reset();
      ahb_result_t result;
      ahb_result_t in_flight;
      logic [31:0] value;
      logic [63:0] lone_entry[$];

      bring_up(2'b01);
      setup_traffic();
      ready_mode = READY_RANDOM;
      ready_percent = 80;

      // odd count, a table write in flight, a long reset
      queue_traffic(12);
      wait_core(150);
      write_entry(100, 64'hA100_0001_B100_0001);
      write_entry(101, 64'h0101_0101_0101_0101);
      write_register(ADDRESS_TABLE + 12'd808, 32'hB101_0001);
      make_parity(1);
      in_flight_done = 0;
      fork
        begin
          ahb_write(ADDRESS_TABLE + 12'd812, 32'hA101_0001, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      core_reset_pulse(20, 6);
      ahb_read(ADDRESS_MESSAGES, result);
      wait_in_flight();
      if (!in_flight.spans_reset) fail("the table write finished before the core reset");
      check_after_core_reset(102);
      expect_entry(100, 64'hA100_0001_B100_0001);
      expect_entry_either(101, 64'h0101_0101_0101_0101, 64'hA101_0001_B101_0001);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // even count, a table write in flight, a long reset
      queue_traffic(12);
      wait_core(150);
      write_entry(116, 64'hA116_0016_B116_0016);
      write_entry(117, 64'h0117_0117_0117_0117);
      write_register(ADDRESS_TABLE + 12'd936, 32'hB117_0017);
      make_parity(0);
      in_flight_done = 0;
      fork
        begin
          ahb_write(ADDRESS_TABLE + 12'd940, 32'hA117_0017, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      core_reset_pulse(20, 6);
      ahb_read(ADDRESS_MESSAGES, result);
      wait_in_flight();
      if (!in_flight.spans_reset) fail("the table write finished before the core reset");
      check_after_core_reset(118);
      expect_entry(116, 64'hA116_0016_B116_0016);
      expect_entry_either(117, 64'h0117_0117_0117_0117, 64'hA117_0017_B117_0017);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // even count, a read in flight, a reset of exactly three cycles
      queue_traffic(12);
      wait_core(150);
      write_entry(103, 64'hA103_0003_B103_0003);
      read_register(ADDRESS_TABLE + 12'd824, value);
      make_parity(0);
      in_flight_done = 0;
      fork
        begin
          ahb_read(ADDRESS_TABLE + 12'd828, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      core_reset_pulse(3, 6);
      ahb_read(ADDRESS_MESSAGES, result);
      wait_in_flight();
      if (!in_flight.spans_reset) fail("the table read finished before the core reset");
      if (!in_flight.error && in_flight.rdata !== 32'hA103_0003)
        fail($sformatf("read in flight through a core reset returned %h", in_flight.rdata));
      check_after_core_reset(104);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // odd count, a read in flight, a reset of exactly three cycles
      queue_traffic(12);
      wait_core(150);
      write_entry(109, 64'hA109_0009_B109_0009);
      read_register(ADDRESS_TABLE + 12'd872, value);
      make_parity(1);
      in_flight_done = 0;
      fork
        begin
          ahb_read(ADDRESS_TABLE + 12'd876, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      core_reset_pulse(3, 6);
      ahb_read(ADDRESS_MESSAGES, result);
      wait_in_flight();
      if (!in_flight.spans_reset) fail("the table read finished before the core reset");
      if (!in_flight.error && in_flight.rdata !== 32'hA109_0009)
        fail($sformatf("read in flight through a core reset returned %h", in_flight.rdata));
      check_after_core_reset(119);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // odd count ending on a table high-word write, short reset: the core must not repeat it
      // after the holding register was cleared
      queue_traffic(10);
      wait_core(100);
      write_register(ADDRESS_TABLE + 12'd840, 32'hB105_0005);
      make_parity(0);
      write_register(ADDRESS_TABLE + 12'd844, 32'hA105_0005);
      if (ahb_carried_out % 2 != 1) fail("bench: access count not odd");
      core_reset_pulse(3, 6);
      ahb_read(ADDRESS_TABLE + 12'd840, result);
      check_after_core_reset(106);
      expect_entry(105, 64'hA105_0005_B105_0005);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // even count ending on a CTRL write, short reset, a write in the first cycle after it
      queue_traffic(10);
      wait_core(100);
      make_parity(1);
      write_register(ADDRESS_CTRL, 32'h3);
      if (ahb_carried_out % 2 != 0) fail("bench: access count not even");
      core_reset_pulse(3, 6);
      ahb_write(ADDRESS_CTRL, 32'h1, result);
      wait_link();
      read_register(ADDRESS_CTRL, value);
      if (value !== (result.error ? 32'h0 : 32'h1))
        fail($sformatf("CTRL reads %h after a core reset and a write answered with %s", value,
                       result.error ? "ERROR" : "OKAY"));
      check_after_core_reset(107, 0);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // Short resets in each eighth of the hclk period, after an even and an odd count, each
      // followed by a CTRL write in the first cycle. The AHB side can launch that write before it
      // sees the core's reset request, so a core that came up before the request was acknowledged
      // would carry out a write answered with ERROR, or take the toggle left by the write before
      // the reset as a new request.
      for (int eighth = 0; eighth < 8; eighth++) begin
        for (int odd = 0; odd < 2; odd++) begin
          make_parity(odd == 0);
          write_register(ADDRESS_CTRL, 32'h3);
          core_tick_before_phase(eighth);
          core_reset_pulse(3, 0);
          ahb_write(ADDRESS_CTRL, 32'h1, result);
          wait_link();
          read_register(ADDRESS_CTRL, value);
          if (value !== (result.error ? 32'h0 : 32'h1))
            fail($sformatf("CTRL reads %h after a reset in hclk eighth %0d, %0s count, write answered with %s",
                           value, eighth, odd ? "odd" : "even", result.error ? "ERROR" : "OKAY"));
        end
      end
      write_register(ADDRESS_CTRL, 32'h1);

      // packet queue full with pkt_ready low when the reset lands
      queue_traffic(8);
      ready_percent = 0;
      for (int c = 0; c < 600 && pkt_valid !== 1'b1; c++) core_tick();
      if (pkt_valid !== 1'b1) fail("no packet line presented before the reset");
      wait_core(60);
      core_reset_pulse(6, 6);
      ready_percent = 80;
      check_after_core_reset(108);
      write_register(ADDRESS_CTRL, 32'h1);
      wait_idle(6000);

      // the same, then two messages of one whole packet line each, one after the other, with
      // pkt_ready high. Each line is taken from the only queue entry and the entries behind it
      // shift down, so a line that the reset left in the second or third entry is presented
      // by the first or the second pop.
      lone_entry.push_back(make_field(0, 4, 4, 0, 0, 8, 4));
      write_entry(4, lone_entry[0]);
      queue_traffic(8);
      ready_percent = 0;
      for (int c = 0; c < 600 && pkt_valid !== 1'b1; c++) core_tick();
      if (pkt_valid !== 1'b1) fail("no packet line presented before the reset");
      wait_core(60);
      core_reset_pulse(6, 0);
      ready_percent = 100;
      check_after_core_reset(110);
      write_register(ADDRESS_CTRL, 32'h1);
      for (int m = 0; m < 2; m++) begin
        send_plan_now(fixed_message(4, lone_entry, 1, 64, 0, 7));
        wait_idle(6000);
        for (int c = 0; c < 20; c++) begin
          core_tick();
          if (pkt_valid !== 1'b0) fail("pkt_valid high after every message since the core reset has ended");
        end
      end
      ready_percent = 80;

      staggered_reset(1, 6, 120);
      staggered_reset(0, 6, 121);
    endtask

    // with entry_written set the message goes out without an AHB access
    task automatic range_error_message(int entry, bit entry_written = 0);
      message_plan plan;
      logic [63:0] entries[$];
      entries.push_back(make_field(0, 4, 4, 0, 0, 10, 32));
      if (!entry_written) write_entry(entry, entries[0]);
      plan = fixed_message(entry, entries, 1, 0, 0, 4);
      send_plan_now(plan);
    endtask

    task automatic wait_range_error();
      logic [31:0] value;
      value = 0;
      for (int attempt = 0; attempt < 200 && value[1] !== 1'b1; attempt++) begin
        wait_core(20);
        read_register(ADDRESS_STATUS, value);
      end
      if (value[1] !== 1'b1) fail("STATUS.RANGE_ERROR not set by a range error");
    endtask

    task automatic test_fabric_reset();
      ahb_result_t result;
      ahb_result_t in_flight;
      logic [31:0] value;
      int messages_before;

      bring_up(2'b11);
      setup_traffic();
      ready_mode = READY_RANDOM;
      ready_percent = 85;

      // irq high before the reset
      range_error_message(8);
      queue_traffic(20);
      wait_range_error();
      check_irq(1, "with RANGE_ERROR and IRQ_ENABLE set");

      // odd count, a table write in flight, a long reset, a read in the first cycle after it
      write_entry(110, 64'hA110_0010_B110_0010);
      write_entry(111, 64'hA111_0011_B111_0011);
      write_entry(112, 64'h0112_0112_0112_0112);
      write_register(ADDRESS_TABLE + 12'd896, 32'hB112_0012);
      make_parity(1);
      messages_before = messages_checked;
      in_flight_done = 0;
      fork
        begin
          ahb_write(ADDRESS_TABLE + 12'd900, 32'hA112_0012, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      fabric_reset_pulse(10, 1);
      ahb_read(ADDRESS_TABLE + 12'd888, result, 1);
      wait_in_flight();
      wait_link();
      read_register(ADDRESS_CTRL, value);
      if (value !== 32'h3) fail($sformatf("CTRL reads %h after a fabric reset and a write during it", value));
      expect_entry(111, 64'hA111_0011_B111_0011);
      expect_entry_either(112, 64'h0112_0112_0112_0112, 64'hA112_0012_B112_0012);
      check_irq(1, "after the fabric reset");
      if (messages_checked == messages_before) fail("no message finished across the fabric reset");

      // even count, a table write in flight, a long reset, a read in the first cycle after it
      queue_traffic(20);
      write_entry(122, 64'hA122_0022_B122_0022);
      write_entry(123, 64'hA123_0023_B123_0023);
      write_entry(126, 64'h0126_0126_0126_0126);
      write_register(ADDRESS_TABLE + 12'd1008, 32'hB126_0026);
      make_parity(0);
      messages_before = messages_checked;
      in_flight_done = 0;
      fork
        begin
          ahb_write(ADDRESS_TABLE + 12'd1012, 32'hA126_0026, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      fabric_reset_pulse(10, 1);
      ahb_read(ADDRESS_TABLE + 12'd984, result, 1);
      wait_in_flight();
      wait_link();
      read_register(ADDRESS_CTRL, value);
      if (value !== 32'h3) fail($sformatf("CTRL reads %h after a fabric reset and a write during it", value));
      expect_entry(123, 64'hA123_0023_B123_0023);
      expect_entry_either(126, 64'h0126_0126_0126_0126, 64'hA126_0026_B126_0026);
      check_irq(1, "after the fabric reset");
      if (messages_checked == messages_before) fail("no message finished across the fabric reset");

      // even count, the last access clears RANGE_ERROR, a range error sets it again, then a
      // three-cycle reset: a repeated clear would show
      queue_traffic(4);
      make_parity(1);
      write_register(ADDRESS_STATUS, 32'h2);
      if (ahb_carried_out % 2 != 0) fail("bench: access count not even");
      range_error_message(9);
      for (int c = 0; c < 6000 && irq !== 1'b1; c++) core_tick();
      if (irq !== 1'b1) fail("irq did not rise after a range error");
      wait_core(20);
      queue_traffic(20);
      fabric_reset_pulse(3);
      ahb_write(ADDRESS_CTRL, 32'h1, result, 1);
      wait_link();
      read_register(ADDRESS_STATUS, value);
      if (value[1] !== 1'b1) fail("RANGE_ERROR cleared across a fabric reset");
      read_register(ADDRESS_CTRL, value);
      if (value !== (result.error ? 32'h3 : 32'h1))
        fail($sformatf("CTRL reads %h after a write in the first cycle after a fabric reset (%s)", value,
                       result.error ? "ERROR" : "OKAY"));
      write_register(ADDRESS_CTRL, 32'h3);

      // odd count, the last access clears RANGE_ERROR, a range error sets it again, a three-cycle reset
      range_error_message(115);
      wait_idle(6000);
      queue_traffic(4);
      make_parity(0);
      write_register(ADDRESS_STATUS, 32'h2);
      if (ahb_carried_out % 2 != 1) fail("bench: access count not odd");
      check_irq_follows(0, "RANGE_ERROR was cleared");
      range_error_message(115, 1);
      for (int c = 0; c < 6000 && irq !== 1'b1; c++) core_tick();
      if (irq !== 1'b1) fail("irq did not rise after a range error");
      wait_core(20);
      queue_traffic(20);
      fabric_reset_pulse(3);
      ahb_write(ADDRESS_CTRL, 32'h1, result, 1);
      wait_link();
      read_register(ADDRESS_STATUS, value);
      if (value[1] !== 1'b1) fail("RANGE_ERROR cleared across a fabric reset");
      read_register(ADDRESS_CTRL, value);
      if (value !== (result.error ? 32'h3 : 32'h1))
        fail($sformatf("CTRL reads %h after a write in the first cycle after a fabric reset (%s)", value,
                       result.error ? "ERROR" : "OKAY"));
      write_register(ADDRESS_CTRL, 32'h3);

      // the holding register survives a fabric reset, after odd and even counts
      for (int odd = 0; odd < 2; odd++) begin
        write_register(ADDRESS_TABLE + 12'(8 * (113 + odd)), 32'hB113_0013 + odd);
        make_parity(odd);
        fabric_reset_pulse(odd ? 3 : 6);
        wait_link();
        write_register(ADDRESS_TABLE + 12'(8 * (113 + odd) + 4), 32'hA113_0013 + odd);
        expect_entry(113 + odd, {32'hA113_0013 + odd, 32'hB113_0013 + odd});
      end

      // a read in flight
      in_flight_done = 0;
      fork
        begin
          ahb_read(ADDRESS_TABLE + 12'd888, in_flight);
          in_flight_done = 1;
        end
      join_none
      fabric_tick();
      fabric_tick();
      fabric_reset_pulse(4);
      wait_in_flight();
      wait_link();
      expect_entry(111, 64'hA111_0011_B111_0011);
      write_register(ADDRESS_STATUS, 32'h2);
      check_irq_follows(0, "RANGE_ERROR was cleared");
      wait_idle(40000);

      staggered_reset(0, 4, 124);
      staggered_reset(1, 4, 125);
    endtask

    task automatic test_range();
      message_plan plan;
      logic [63:0] jumping[$];
      logic [63:0] slow_walk[$];
      logic [63:0] filling[$];
      logic [63:0] reaching[$];
      logic [63:0] early[$];
      logic [63:0] straddle[$];
      logic [63:0] short_source[$];
      logic [63:0] aligned[$];
      logic [31:0] value;
      int errors_before;

      bring_up(2'b11);
      ready_mode = READY_ALWAYS;

      // field 1 jumps back to line 0 after field 0 has walked 40 lines
      jumping.push_back(make_field(0, 4, 4, 0, 0, 40, 32));
      jumping.push_back(make_field(4, 4, 4, 0, 0, 40, 32));
      foreach (jumping[f]) write_entry(f, jumping[f]);
      for (int i = 0; i < 9; i++) begin
        plan = fixed_message(0, jumping, 1, 0, 0, 40);
        send_plan(plan);
      end
      wait_idle(8000);

      // field 1 steps back after a slow walk
      // Field 0 reads 16 elements a line, and the next message's 256 lines come in at full rate
      // meanwhile. Source staging is full before field 1 reads lines 0 to 71 again, and those
      // lines must still be held.
      slow_walk.push_back(make_field(0, 1, 1, 0, 0, 1152, 2));
      slow_walk.push_back(make_field(0, 4, 4, 0, 0, 576, 4));
      foreach (slow_walk[f]) write_entry(10 + f, slow_walk[f]);
      filling.push_back(make_field(0, 4, 4, 0, 0, 2048, 4));
      write_entry(12, filling[0]);
      plan = fixed_message(10, slow_walk, 1, 0, 0, 72);
      send_plan(plan);
      plan = fixed_message(12, filling, 1, 0, 0, 256);
      send_plan(plan);
      wait_idle(8000);

      // 300 lines, elements every 8 lines: element 32 starts at byte 8192
      reaching.push_back(make_field(0, 8, 8, 0, 0, 40, 256));
      write_entry(4, reaching[0]);
      plan = fixed_message(4, reaching, 1, 0, 0, 300);
      send_plan(plan);
      // 280 lines, all elements in the first ten
      early.push_back(make_field(8, 2, 2, 0, 0, 100, 3));
      write_entry(5, early[0]);
      plan = fixed_message(5, early, 1, 0, 0, 280);
      send_plan(plan);
      wait_idle(8000);
      check_irq(1, "after a range error with IRQ_ENABLE set");
      read_register(ADDRESS_STATUS, value);
      if (value[1] !== 1'b1) fail("STATUS.RANGE_ERROR not set by a range error");

      // clear, then a range error with no bytes at all
      write_register(ADDRESS_STATUS, 32'h2);
      check_irq_follows(0, "RANGE_ERROR was cleared");
      read_register(ADDRESS_STATUS, value);
      if (value[1] !== 1'b0) fail("STATUS.RANGE_ERROR not cleared by writing 1");
      straddle.push_back(make_field(0, 8, 4, 1, 0, 4, 8));
      write_entry(6, straddle[0]);
      plan = fixed_message(6, straddle, 1, 0, 8188, 260);
      send_plan(plan);
      wait_idle(8000);

      // the message's own last line cuts the walk in the middle of a packet line
      short_source.push_back(make_field(0, 4, 4, 1, 1, 20, 12));
      write_entry(7, short_source[0]);
      plan = fixed_message(7, short_source, 1, 0, 0, 5);
      send_plan(plan);
      aligned.push_back(make_field(0, 4, 4, 0, 0, 64, 4));
      write_entry(8, aligned[0]);
      for (int i = 0; i < 4; i++) begin
        plan = fixed_message(8, aligned, 1, 0, 0, 8);
        send_plan(plan);
      end
      wait_idle(8000);
      check_irq(1, "after a range error");

      // interrupt enable alone
      write_register(ADDRESS_CTRL, 32'h1);
      check_irq_follows(0, "IRQ_ENABLE was cleared");
      write_register(ADDRESS_CTRL, 32'h3);
      check_irq_follows(1, "IRQ_ENABLE was set");
      read_register(ADDRESS_ERRORS, value);
      if (value !== 32'd3) fail($sformatf("ERRORS reads %0d, expected 3", value));

      // MESSAGES and ERRORS past 2^16
      message_flood(9, 68000, 32);
      if (completed_messages(1) < 65536) fail("bench: the flood leaves ERRORS below 2^16");
      read_register(ADDRESS_MESSAGES, value);
      if (value !== 32'(completed_messages(0)))
        fail($sformatf("MESSAGES reads %0d, expected %0d", value, completed_messages(0)));
      read_register(ADDRESS_ERRORS, value);
      if (value !== 32'(completed_messages(1)))
        fail($sformatf("ERRORS reads %0d, expected %0d", value, completed_messages(1)));
    endtask

    // one-line messages back to back, each a descriptor, a gather line and a packet line.
    // Every normal_every-th message fits its line, and the others start late enough in it to
    // end in a range error, which costs the engine a second cycle.
    task automatic message_flood(int entry, int messages, int normal_every);
      message_record model;
      field_t field;
      descriptor_t descriptor;
      line_t data;
      bit last;
      bit known;
      flood_line_t expected;
      longint first_edge;
      int errors;
      int cycle_limit;

      field = make_field(0, 2, 4, 1, 1, 8, 2);
      write_entry(entry, field);
      wait_idle(8000);
      if (pending_reads.size() > 0) fail("bench: register reads still open before the flood");
      model = new(0, epoch);
      model.entry_options[0].push_back(field);

      errors = 0;
      for (int i = 0; i < messages; i++) begin
        if (i % normal_every == 0)
          descriptor = make_descriptor(entry, 1, 1, 0, 2 * test_random.range(0, 8));
        else
          descriptor = make_descriptor(entry, 1, 1, 0, 2 * test_random.range(9, 16));
        data = test_random.line();
        model.restart(descriptor);
        model.add_line(data, '1, 1, 0, $realtime);
        model.walk();
        model.expected_packet(0, expected.data, expected.enables, last, known);
        expected.range_error = model.expected_status == WALK_RANGE_ERROR;
        if (model.expected_lines() != 1 || !last || !known)
          fail($sformatf("bench: flood message %0d does not make exactly one packet line", i));
        if (expected.range_error) errors++;
        flood_expected.push_back(expected);
        descriptor_queue.push_back('{data: descriptor, gap: 0, after_lines: 0});
        gather_queue.push_back('{data: data, enables: 32'hFFFF_FFFF, last: 1, gap: 0});
      end

      flood_active = 1;
      flood_start_time = $realtime;
      flood_end_time = 1.0e12;
      first_edge = core_edges;
      cycle_limit = (messages + errors) * 5 / 4;
      for (int c = 0; c < cycle_limit && flood_expected.size() > 0; c++) core_tick();
      if (flood_expected.size() > 0)
        fail($sformatf("flood: %0d of %0d messages still open after %0d cycles", flood_expected.size(), messages,
                       cycle_limit));
      if (gather_queue.size() > 0 || descriptor_queue.size() > 0)
        fail("flood: gather lines or descriptors left after the last packet line");
      flood_active = 0;
      $display("flood: %0d messages, %0d of them range errors, in %0d core cycles (%0.3f to %0.3f ns)",
               flood_messages, flood_errors, core_edges - first_edge, flood_start_time, flood_end_time);
      wait_core(16);
    endtask

    int groups_done;

    // one staggered 200 MHz shift clock, with new chain inputs on its falling edge
    task automatic scan_group(int group, int shifts);
      #(scan_stagger * group);
      repeat (shifts) begin
        case (group)
          0: scan_clk0 = 1;
          1: scan_clk1 = 1;
          2: scan_clk2 = 1;
          default: scan_clk3 = 1;
        endcase
        #(scan_period / 2);
        case (group)
          0: scan_clk0 = 0;
          1: scan_clk1 = 0;
          2: scan_clk2 = 0;
          default: scan_clk3 = 0;
        endcase
        scan_in[4*group +: 4] = 4'(test_random.next());
        #(scan_period / 2);
      end
      groups_done++;
    endtask

    task automatic stop_clocks();
      core_clock_on = 0;
      fabric_clock_on = 0;
      #(2 * fabric_period);
      if (core_clk !== 1'b0 || hclk !== 1'b0) fail("functional clocks not stopped low");
    endtask

    // with test_mode and scan_en high the group clocks come from the stopped scan clocks, so
    // reset and running functional clocks must leave every output as it was
    task automatic check_shift_clock_select();
      logic [291:0] core_held;
      logic [34:0] fabric_held;
      longint core_first;
      longint fabric_first;

      bring_up(2'b00);
      wait_core(4);
      if (gin_ready !== 1'b1) fail("gin_ready low in an idle engine before test mode");

      stop_clocks();
      test_mode = 1;
      #1;
      scan_en = 1;
      #1;
      core_held = {gin_ready, dsc_ready, pkt_valid, pkt_last, pkt_be, pkt_data};
      fabric_held = {hreadyout, hresp, irq, hrdata};
      core_rst_n = 0;
      hresetn = 0;
      core_clock_on = 1;
      fabric_clock_on = 1;
      core_first = core_edges;
      fabric_first = fabric_edges;
      while (core_edges < core_first + 12 || fabric_edges < fabric_first + 12) begin
        core_tick();
        if ({gin_ready, dsc_ready, pkt_valid, pkt_last, pkt_be, pkt_data} !== core_held)
          fail($sformatf("core outputs clocked in shift: gin_ready %b dsc_ready %b pkt_valid %b, before %b %b %b",
                         gin_ready, dsc_ready, pkt_valid, core_held[291], core_held[290], core_held[289]));
        if ({hreadyout, hresp, irq, hrdata} !== fabric_held)
          fail($sformatf("AHB outputs clocked in shift: hreadyout %b hresp %b irq %b hrdata %h, before %b %b %b %h",
                         hreadyout, hresp, irq, hrdata, fabric_held[34], fabric_held[33], fabric_held[32],
                         fabric_held[31:0]));
      end
      stop_clocks();
    endtask

    task automatic test_shift_power();
      message_plan plan;
      logic [63:0] entries[$];
      int shifts = 300;
      realtime shift_start;

      check_shift_clock_select();
      shift_start = $realtime;
      groups_done = 0;
      for (int g = 0; g < 4; g++) begin
        fork
          scan_group(g, shifts);
        join_none
      end
      while (groups_done < 4) #(scan_period);
      $display("FIGURE shift_start_ns %0.3f", shift_start);
      $display("FIGURE shift_end_ns %0.3f", $realtime);

      // leave test mode with every clock low, then reset and pass a short transfer
      #2;
      scan_en = 0;
      // Shifting has left arbitrary values in every register, so no output is
      // judged until the resets have acted on the ports again.
      core_rst_n = 0;
      hresetn = 0;
      core_judging = 0;
      fabric_judging = 0;
      #2;
      test_mode = 0;
      #2;
      core_clock_on = 1;
      fabric_clock_on = 1;
      bring_up(2'b01);
      entries.push_back(make_field(0, 4, 4, 0, 0, 32, 4));
      entries.push_back(make_field(0, 2, 4, 1, 1, 64, 2));
      foreach (entries[f]) write_entry(f, entries[f]);
      ready_mode = READY_ALWAYS;
      plan = fixed_message(0, entries[0:0], 1, 0, 0, 4);
      send_plan(plan);
      plan = fixed_message(1, entries[1:1], 1, 0, 0, 4);
      send_plan(plan);
      wait_idle(2000);
    endtask

    // cases of the sequencer's walk

    // +case=NAME runs one case of a test alone
    function automatic bit case_selected(string name);
      if (case_filter != "" && case_filter != name) return 0;
      case_name = {test_name_of_case, " case ", name};
      return 1;
    endfunction

    string test_name_of_case;

    // source line k carries 32k + b in byte b
    function automatic message_plan numbered_message(logic [63:0] descriptor, logic [63:0] entries[$],
                                                     int line_count);
      message_plan plan = new();
      line_t data;
      plan.descriptor = descriptor;
      plan.entries = entries;
      for (int k = 0; k < line_count; k++) begin
        for (int b = 0; b < LINE_BYTES; b++) data[8*b +: 8] = 8'(LINE_BYTES * k + b);
        plan.lines.push_back(data);
        plan.enables.push_back('1);
        plan.line_gaps.push_back(0);
      end
      return plan;
    endfunction

    // the bench's own walk of a case must give the bytes that the case text states
    function automatic void check_case_text(message_plan plan, int total, int status, int first,
                                            byte_t bytes[$]);
      message_record model = new(0, epoch);
      model.descriptor = plan.descriptor;
      model.has_descriptor = 1;
      foreach (plan.entries[f]) model.entry_options[f].push_back(plan.entries[f]);
      foreach (plan.lines[k]) model.add_line(plan.lines[k], plan.enables[k], k == plan.lines.size() - 1, 0, 0);
      model.walk();
      if (model.expected.size() != total || model.expected_status != status)
        fail($sformatf("bench: the walk gives %0d bytes and status %0d, the case text %0d bytes and status %0d",
                       model.expected.size(), model.expected_status, total, status));
      foreach (bytes[k]) begin
        if (model.expected[first + k] !== bytes[k])
          fail($sformatf("bench: the walk gives %02h at output byte %0d, the case text %02h",
                         model.expected[first + k], first + k, bytes[k]));
      end
    endfunction

    // the descriptor goes first, and each line is accepted at its edge counted from the
    // descriptor's acceptance
    task automatic send_timed(message_plan plan, int line_edges[$]);
      message_record record;
      int accepted;
      longint origin;
      if (gather_queue.size() > 0 || descriptor_queue.size() > 0 || !engine_idle())
        fail("bench: a timed case needs an idle engine");
      accepted = descriptor_index;
      descriptor_queue.push_back('{data: plan.descriptor, gap: 0, after_lines: 0});
      descriptors_queued++;
      for (int c = 0; c < 200 && descriptor_index == accepted; c++) core_tick();
      if (descriptor_index == accepted) fail("descriptor not accepted by an idle engine");
      origin = descriptor_accept_edge;
      record = messages[accepted];

      // a line queued at edge T - 2 is presented after edge T - 1 and accepted at edge T
      foreach (plan.lines[j]) begin
        while (core_edges < origin + line_edges[j] - 2) core_tick();
        if (core_edges != origin + line_edges[j] - 2)
          fail($sformatf("bench: line %0d queued after edge %0d, too late for edge %0d", j, core_edges - origin,
                         line_edges[j]));
        gather_queue.push_back('{data: plan.lines[j], enables: plan.enables[j], last: j == plan.lines.size() - 1,
                                 gap: 0});
        gather_lines_queued++;
      end
      for (int c = 0; c < 200 && record.line_edge.size() < plan.lines.size(); c++) core_tick();
      foreach (plan.lines[j]) begin
        if (j >= record.line_edge.size() || record.line_edge[j] - origin != line_edges[j])
          fail($sformatf("bench: line %0d accepted at edge %0d, the case needs edge %0d", j,
                         j < record.line_edge.size() ? record.line_edge[j] - origin : -1, line_edges[j]));
      end
    endtask

    // ERRORS, STATUS.RANGE_ERROR and irq after one message, which is either a range error or not
    int errors_expected;

    task automatic expect_range_error(bit range_error);
      logic [31:0] value;
      wait_idle(4000);
      wait_core(8);
      if (range_error) errors_expected++;
      read_register(ADDRESS_ERRORS, value);
      if (value !== 32'(errors_expected))
        fail($sformatf("ERRORS reads %0d, expected %0d", value, errors_expected));
      read_register(ADDRESS_STATUS, value);
      if (value[1] !== range_error)
        fail($sformatf("STATUS.RANGE_ERROR is %b, expected %b", value[1], range_error));
      check_irq(range_error, "after the message");
      if (range_error) begin
        write_register(ADDRESS_STATUS, 32'h2);
        check_irq_follows(0, "RANGE_ERROR was cleared");
      end
    endtask

    task automatic start_walk_cases(string name);
      bring_up(2'b11);
      test_name_of_case = name;
      ready_mode = READY_ALWAYS;
      gather_idle_percent = 0;
      descriptor_idle_percent = 0;
      errors_expected = 0;
    endtask

    // two or three short fields over a few lines, so that a chunk often waits for its next line
    function automatic message_plan slow_message(int first_entry);
      message_plan plan = new();
      int fields;
      int src_size;
      int count;
      int stride;
      int start;
      int needed;
      fields = test_random.range(2, 3);
      for (int f = 0; f < fields; f++) begin
        src_size = 1 << test_random.range(0, 2);
        count = test_random.range(2, 40 / src_size);
        stride = test_random.chance(70) ? src_size : test_random.range(0, 2 * src_size);
        plan.entries.push_back(make_field(test_random.range(0, 96), src_size, src_size, 0, test_random.chance(30),
                                          count, stride));
      end
      start = test_random.range(0, 63);
      plan.descriptor = make_descriptor(first_entry, fields, 1, 0, start);
      needed = start + plan_span(plan);
      fill_lines(plan, (needed + LINE_BYTES - 1) / LINE_BYTES, 0, 3, 6);
      plan.line_gaps[0] = 0;
      return plan;
    endfunction

    // a chunk that follows a chunk split over two cycles must start where its own walk says
    task automatic test_split_chunk();
      message_plan plan;
      logic [63:0] entries[$];
      int repeats;

      start_walk_cases("split_chunk");

      // Field 121's chunk is split, and field 122 goes back to line 3 for its element 0.
      if (case_selected("A")) begin
        entries = '{64'h00030008_00050022, 64'h00040002_000A003F, 64'h00020006_00050030};
        foreach (entries[f]) write_entry(120 + f, entries[f]);
        plan = numbered_message(64'h0039_0000_0000_0278, entries, 6);
        check_case_text(plan, 44, WALK_DONE, 30, '{8'h69, 8'h6A});
        send_timed(plan, '{14, 19, 24, 29, 34, 39});
        expect_range_error(0);
      end

      // Field 18 fills the first packet line and goes on in line 1, which must not be taken
      // as beyond the message.
      if (case_selected("B")) begin
        entries = '{64'h00000006_00000003, 64'h00010023_0000000C};
        foreach (entries[f]) write_entry(17 + f, entries[f]);
        plan = numbered_message(64'h0000_0000_0000_0111, entries, 2);
        check_case_text(plan, 43, WALK_DONE, 0, '{8'd3, 8'd3, 8'd3, 8'd3, 8'd3, 8'd3, 8'd3, 8'd12});
        check_case_text(plan, 43, WALK_DONE, 32, '{8'd37, 8'd38, 8'd39, 8'd40, 8'd41, 8'd42, 8'd43, 8'd44, 8'd45,
                                                   8'd46, 8'd47});
        send_timed(plan, '{22, 26});
        expect_range_error(0);
      end

      // random datatypes with lines a few cycles apart, each message on its own
      if (case_selected("slow_lines")) begin
        for (int i = 0; i < 250; i++) begin
          plan = slow_message(32 + 4 * (i % 8));
          write_plan_entries(plan);
          send_waiting(plan);
          wait_idle(8000);
        end
      end
    endtask

    // 20 lines held, then the descriptor
    task automatic send_held(message_plan plan);
      plan.descriptor_after = plan.lines.size();
      plan.descriptor_gap = 4;
      send_plan(plan);
    endtask

    // elements beyond source byte 8191 are range errors, also where they would land in line 0
    // of the staging buffer once the address is taken modulo 8192
    task automatic test_far_line();
      message_plan plan;
      logic [63:0] entries[$];

      start_walk_cases("far_line");

      // repetition 1 at bytes 16383 and 16384, reached by EXTENT
      if (case_selected("extent")) begin
        entries = '{64'h00020000_00250000};
        write_entry(0, entries[0]);
        plan = numbered_message(64'h0003_3FFC_0001_0000, entries, 20);
        check_case_text(plan, 2, WALK_RANGE_ERROR, 0, '{8'h04, 8'h03});
        send_held(plan);
        expect_range_error(1);
      end

      // the same element reached by STRIDE
      if (case_selected("stride")) begin
        entries = '{make_field(0, 2, 2, 0, 1, 2, 16380)};
        write_entry(1, entries[0]);
        plan = numbered_message(make_descriptor(1, 1, 1, 0, 3), entries, 20);
        check_case_text(plan, 2, WALK_RANGE_ERROR, 0, '{8'h04, 8'h03});
        send_held(plan);
        expect_range_error(1);
      end

      // a contiguous field from bytes 16372 to 16379 on, reached by OFFSET
      if (case_selected("offset")) begin
        entries = '{make_field(0, 1, 1, 0, 0, 5, 1), make_field(16372, 8, 8, 0, 0, 4, 8)};
        foreach (entries[f]) write_entry(2 + f, entries[f]);
        plan = numbered_message(make_descriptor(2, 2, 1, 0, 0), entries, 20);
        check_case_text(plan, 5, WALK_RANGE_ERROR, 0, '{8'd0, 8'd1, 8'd2, 8'd3, 8'd4});
        send_held(plan);
        expect_range_error(1);
      end

      // the same field as repetition 1, reached by EXTENT after a whole packet line, so the
      // message ends with a line whose pkt_be is zero
      if (case_selected("extent_line")) begin
        entries = '{make_field(0, 8, 8, 0, 0, 4, 8)};
        write_entry(4, entries[0]);
        plan = numbered_message(make_descriptor(4, 1, 2, 16360, 12), entries, 20);
        check_case_text(plan, 32, WALK_RANGE_ERROR, 0, '{8'd12, 8'd13});
        send_held(plan);
        expect_range_error(1);
      end

      // the last line of the third 8 KiB block, bytes 24570 on
      if (case_selected("third_block")) begin
        entries = '{make_field(0, 1, 1, 0, 0, 3, 1), make_field(24570, 4, 4, 0, 0, 4, 4)};
        foreach (entries[f]) write_entry(5 + f, entries[f]);
        plan = numbered_message(make_descriptor(5, 2, 1, 0, 0), entries, 20);
        check_case_text(plan, 3, WALK_RANGE_ERROR, 0, '{8'd0, 8'd1, 8'd2});
        send_held(plan);
        expect_range_error(1);
      end

      // an element that straddles 8192 itself, with all 256 lines, as a control
      if (case_selected("straddle")) begin
        entries = '{make_field(0, 1, 1, 0, 0, 3, 1), make_field(8188, 8, 8, 0, 0, 2, 8)};
        foreach (entries[f]) write_entry(7 + f, entries[f]);
        plan = numbered_message(make_descriptor(7, 2, 1, 0, 0), entries, 256);
        check_case_text(plan, 3, WALK_RANGE_ERROR, 0, '{8'd0, 8'd1, 8'd2});
        send_held(plan);
        expect_range_error(1);
      end
    endtask

    // cycles from the first packet line of one message to its last, both included, with the
    // message's 64 lines held before its descriptor
    task automatic expect_rate(int first_entry, logic [63:0] entries[$], int repeats, int extent, int start,
                               int limit);
      message_plan plan;
      int lines;
      longint cycles;
      foreach (entries[f]) write_entry(first_entry + f, entries[f]);
      plan = fixed_message(first_entry, entries, repeats, extent, start, 64);
      wait_idle(4000);
      first_packet_edge = -1;
      send_held(plan);
      wait_idle(4000);
      lines = (plan_output(plan) + LINE_BYTES - 1) / LINE_BYTES;
      cycles = last_packet_edge - first_packet_edge + 1;
      $display("%s: %0d packet lines in %0d cycles, at most %0d expected", case_name, lines, cycles, limit);
      if (cycles > limit)
        fail($sformatf("%0d packet lines in %0d cycles, expected at most %0d", lines, cycles, limit));
    endtask

    task automatic test_field_rate();
      // sizes of the short fields that follow a long one in each repetition of 256 bytes
      int sharing[6][4] = '{'{232, 8, 8, 8}, '{240, 8, 8, 0}, '{224, 8, 8, 16}, '{248, 8, 0, 0},
                             '{240, 16, 0, 0}, '{224, 16, 16, 0}};
      logic [63:0] entries[$];
      int offset;
      int sizes[4] = '{1, 2, 4, 8};
      int starts[3] = '{17, 31, 0};
      int narrowing[6][3];
      int source_size;
      int output_size;
      int output_bytes;
      int rate;

      start_walk_cases("field_rate");

      // Up to four fields share the last window of each repetition, so 2048 bytes take
      // 64 cycles.
      foreach (sharing[d]) begin
        if (!case_selected($sformatf("C%0d", d))) continue;
        entries.delete();
        offset = 0;
        for (int f = 0; f < 4; f++) begin
          if (sharing[d][f] == 0) continue;
          entries.push_back(make_field(offset, 8, 8, 0, 0, sharing[d][f] / 8, 8));
          offset += sharing[d][f];
        end
        expect_rate(8, entries, 8, 256, 0, 64);
      end

      // A contiguous field from byte 17 fills 32 output bytes in every cycle after the first,
      // at any START and any size, so its 63 lines take at most 65 cycles.
      foreach (sizes[s]) begin
        foreach (starts[t]) begin
          if (!case_selected($sformatf("D%0d_start%0d", sizes[s], starts[t]))) continue;
          entries = '{make_field(0, sizes[s], sizes[s], 0, 0, 2016 / sizes[s], sizes[s])};
          expect_rate(16, entries, 1, 0, starts[t], 65);
        end
      end

      // Narrowing reads one new source line a cycle, so it gives R = 32 D / S output bytes a
      // cycle. The first packet line is complete once 32 bytes are out and the last once the
      // last element is, so B output bytes take 1 + (B - 32) / R cycles, rounded up:
      // 2 to 1, 4 to 2 and 8 to 4 give 1 + 976 / 16 = 62, 4 to 1 and 8 to 2 give
      // 1 + 472 / 8 = 60, and 8 to 1 gives 1 + 220 / 4 = 56.
      narrowing = '{'{2, 1, 62}, '{4, 2, 62}, '{8, 4, 62}, '{4, 1, 60}, '{8, 2, 60}, '{8, 1, 56}};
      foreach (narrowing[n]) begin
        source_size = narrowing[n][0];
        output_size = narrowing[n][1];
        if (!case_selected($sformatf("D%0d_to_%0d", source_size, output_size))) continue;
        output_bytes = 2016 / source_size * output_size;
        rate = 32 * output_size / source_size;
        if (1 + (output_bytes - 32 + rate - 1) / rate != narrowing[n][2])
          fail("bench: the narrowing figure disagrees with its derivation");
        entries = '{make_field(0, source_size, output_size, n % 2, 0, 2016 / source_size, source_size)};
        expect_rate(16, entries, 1, 0, 17, narrowing[n][2]);
      end
    endtask
  endclass

  // run

  bench_sequences sequences;
  string tests[$];
  string part;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("case=%s", case_filter));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    sequences = new(seed);
    gather_random.reseed(seed + 101);
    descriptor_random.reseed(seed + 202);
    ready_random.reseed(seed + 303);
    ahb_random.reseed(seed + 404);
    ready_mode = READY_ALWAYS;
    latency_limit = 14;
    first_packet_edge = -1;
    ahb_bound = 24;
    holding_options.push_back(0);
    epoch_start = 0;
    range_error_known = 1;
    dsc_blocked_from = 0;
    flood_active = 0;
    flood_start_time = 1.0e12;
    flood_end_time = 1.0e12;

    core_rst_n = 0;
    hresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_clk0 = 0;
    scan_clk1 = 0;
    scan_clk2 = 0;
    scan_clk3 = 0;
    scan_in = '0;
    pkt_ready = 0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;

    // +test may name several tests, run one after another, each from the reset in its bring-up
    tests.delete();
    part = "";
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        tests.push_back(part);
        part = "";
      end else begin
        part = {part, string'(test_name[i])};
      end
    end
    tests.push_back(part);

    watchdog_ns = 0;
    foreach (tests[t]) begin
      case (tests[t])
        "workload": watchdog_ns += 20000;
        "random": watchdog_ns += 150000;
        "range": watchdog_ns += 160000;
        default: watchdog_ns += 60000;
      endcase
    end
    fork
      watchdog();
    join_none
    $display("test %s seed %0d core period %0.3f ns fabric period %0.3f ns", test_name, seed, core_period, fabric_period);

    foreach (tests[t]) begin
      if (t > 0) begin
        case_name = "";
        ready_mode = READY_ALWAYS;
        gather_idle_percent = 0;
        descriptor_idle_percent = 0;
        latency_check = 0;
        ahb_bound = 24;
        first_packet_edge = -1;
        messages_checked = 0;
        packet_lines_checked = 0;
      end
      case (tests[t])
        "workload": sequences.test_workload();
        "random": sequences.test_random_traffic();
        "conversion": sequences.test_conversion();
        "bank_conflict": sequences.test_bank_conflict();
        "backpressure": sequences.test_backpressure();
        "latency": sequences.test_latency();
        "latency_wrap": sequences.test_latency_wrap();
        "latency_dropped": sequences.test_latency_dropped();
        "table": sequences.test_table();
        "core_reset": sequences.test_core_reset();
        "fabric_reset": sequences.test_fabric_reset();
        "range": sequences.test_range();
        "shift_power": sequences.test_shift_power();
        "split_chunk": sequences.test_split_chunk();
        "far_line": sequences.test_far_line();
        "field_rate": sequences.test_field_rate();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
      case_name = "";
      sequences.final_checks();
      if (tests.size() > 1) $display("test %s passed", tests[t]);
    end
    $display("BENCH PASS");
    $finish;
  end
