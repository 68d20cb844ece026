`timescale 1ns/1ps

package onager_dte_tb_pkg;

  localparam int LINE_BYTES = 32;
  localparam int MAX_LINES = 256;
  localparam int MAX_SOURCE_BYTES = LINE_BYTES * MAX_LINES;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_MESSAGES = 12'h00C;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h010;
  localparam logic [11:0] ADDRESS_TABLE = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h0D7E_0100;

  localparam int WALK_DONE = 0;
  localparam int WALK_RANGE_ERROR = 1;
  localparam int WALK_WAITING = 2;

  typedef logic [255:0] line_t;
  typedef logic [31:0] enables_t;
  typedef logic [7:0] byte_t;

  typedef struct packed {
    logic [15:0] start;
    logic [15:0] extent;
    logic [15:0] repeats_m1;
    logic [7:0] fields_m1;
    logic [7:0] first_field;
  } descriptor_t;

  typedef struct packed {
    logic [15:0] stride;
    logic [15:0] count_m1;
    logic [9:0] reserved;
    logic swap;
    logic signed_elements;
    logic [1:0] dst_code;
    logic [1:0] src_code;
    logic [15:0] offset;
  } field_t;

  function automatic field_t make_field(int offset, int src_size, int dst_size, bit signed_elements,
                                        bit swap, int count, int stride, int reserved = 0);
    field_t entry;
    entry.offset = 16'(offset);
    entry.src_code = 2'($clog2(src_size));
    entry.dst_code = 2'($clog2(dst_size));
    entry.signed_elements = signed_elements;
    entry.swap = swap;
    entry.reserved = 10'(reserved);
    entry.count_m1 = 16'(count - 1);
    entry.stride = 16'(stride);
    return entry;
  endfunction

  function automatic descriptor_t make_descriptor(int first_field, int fields, int repeats, int extent,
                                                  int start);
    descriptor_t descriptor;
    descriptor.first_field = 8'(first_field);
    descriptor.fields_m1 = 8'(fields - 1);
    descriptor.repeats_m1 = 16'(repeats - 1);
    descriptor.extent = 16'(extent);
    descriptor.start = 16'(start);
    return descriptor;
  endfunction

  // source holds the element's bytes in source order, byte 0 at bits 7:0
  function automatic logic [63:0] convert_element(logic [63:0] source, int src_size, int dst_size,
                                                  bit signed_elements, bit swap);
    logic [63:0] value;
    logic [63:0] result;
    logic [63:0] limit;
    longint signed_value;
    longint low;
    longint high;
    bit negative;

    value = '0;
    for (int k = 0; k < src_size; k++) begin
      value[8*k +: 8] = swap ? source[8*(src_size-1-k) +: 8] : source[8*k +: 8];
    end
    negative = signed_elements && value[8*src_size-1];

    if (dst_size >= src_size) begin
      result = value;
      for (int k = src_size; k < 8; k++) result[8*k +: 8] = negative ? 8'hFF : 8'h00;
    end else if (signed_elements) begin
      signed_value = longint'(value);
      if (negative) begin
        for (int k = src_size; k < 8; k++) signed_value[8*k +: 8] = 8'hFF;
      end
      high = (longint'(1) <<< (8*dst_size-1)) - 1;
      low = -(longint'(1) <<< (8*dst_size-1));
      if (signed_value > high) signed_value = high;
      if (signed_value < low) signed_value = low;
      result = 64'(signed_value);
    end else begin
      limit = (64'd1 << (8*dst_size)) - 1;
      result = (value > limit) ? limit : value;
    end

    if (dst_size < 8) result &= (64'd1 << (8*dst_size)) - 1;
    return result;
  endfunction

  // xorshift64*, so that every simulator draws the same sequence for a seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int k = 0; k < 8; k++) value[32*k +: 32] = next();
      return value;
    endfunction
  endclass

  // one message as seen at the ports, with the table entries its walks may use
  class message_record;
    int number;
    int epoch;

    bit has_descriptor;
    descriptor_t descriptor;
    realtime descriptor_time;
    logic [63:0] entry_options[256][$];

    line_t lines[$];
    int lines_received;
    bit last_seen;
    longint line_edge[$];
    realtime first_line_time;
    realtime last_line_time;
    bit has_lines;

    line_t packet_data[$];
    enables_t packet_enables[$];
    bit packet_last[$];
    longint packet_edge[$];
    int packets_checked;

    bit complete;
    realtime complete_time;
    bit range_error;

    byte_t expected[$];
    int expected_line[$];
    int expected_status;
    int walked_lines;
    bit walked_last;
    bit walked;

    byte_t reference[$];
    bit has_reference;
    int walks_first_option;
    int walks_other_option;

    function new(int number, int epoch);
      this.number = number;
      this.epoch = epoch;
    endfunction

    // one record models a long run of short messages in turn, to keep memory flat
    function void restart(descriptor_t descriptor);
      this.descriptor = descriptor;
      has_descriptor = 1;
      lines.delete();
      line_edge.delete();
      lines_received = 0;
      last_seen = 0;
      has_lines = 0;
      walked = 0;
    endfunction

    function bit has_options();
      for (int f = 0; f <= int'(descriptor.fields_m1); f++) begin
        if (entry_options[f].size() > 1) return 1;
      end
      return 0;
    endfunction

    function void add_line(line_t data, enables_t enables, bit last, longint accept_edge, realtime now);
      line_t masked;
      for (int k = 0; k < LINE_BYTES; k++) masked[8*k +: 8] = enables[k] ? data[8*k +: 8] : 8'h00;
      if (lines.size() < MAX_LINES) lines.push_back(masked);
      if (!has_lines) first_line_time = now;
      last_line_time = now;
      has_lines = 1;
      line_edge.push_back(accept_edge);
      lines_received++;
      if (last) last_seen = 1;
    endfunction

    function byte_t source_byte(longint address);
      return lines[address / LINE_BYTES][8*(address % LINE_BYTES) +: 8];
    endfunction

    // appends the bytes of one walk of one field in one repetition
    function int walk_field(int repetition, field_t entry, ref byte_t out[$], ref int out_line[$]);
      longint base;
      longint address;
      longint source_limit;
      int src_size;
      int dst_size;
      logic [63:0] source;
      logic [63:0] value;

      src_size = 1 << entry.src_code;
      dst_size = 1 << entry.dst_code;
      base = longint'(descriptor.start) + longint'(repetition) * longint'(descriptor.extent)
             + longint'(entry.offset);
      source_limit = longint'(lines_received) * LINE_BYTES;
      for (longint i = 0; i <= longint'(entry.count_m1); i++) begin
        address = base + i * longint'(entry.stride);
        if (address + src_size > MAX_SOURCE_BYTES) return WALK_RANGE_ERROR;
        if (address + src_size > source_limit) return last_seen ? WALK_RANGE_ERROR : WALK_WAITING;
        source = '0;
        for (int k = 0; k < src_size; k++) source[8*k +: 8] = source_byte(address + k);
        value = convert_element(source, src_size, dst_size, entry.signed_elements, entry.swap);
        for (int k = 0; k < dst_size; k++) begin
          out.push_back(value[8*k +: 8]);
          out_line.push_back(int'((address + src_size - 1) / LINE_BYTES));
        end
      end
      return WALK_DONE;
    endfunction

    // the expected bytes with the first option of every entry, as far as the lines allow
    function void walk();
      int status;
      if (walked && walked_lines == lines_received && walked_last == last_seen) return;
      expected.delete();
      expected_line.delete();
      expected_status = WALK_DONE;
      walked = 1;
      walked_lines = lines_received;
      walked_last = last_seen;
      for (int r = 0; r <= int'(descriptor.repeats_m1); r++) begin
        for (int f = 0; f <= int'(descriptor.fields_m1); f++) begin
          status = walk_field(r, field_t'(entry_options[f][0]), expected, expected_line);
          if (status != WALK_DONE) begin
            expected_status = status;
            return;
          end
        end
      end
    endfunction

    // every walk may use any of its entry's options; the option whose bytes run longest
    // along the observed bytes is taken
    function bit walk_matching(ref byte_t observed[$], output string reason);
      byte_t trial[$];
      int trial_line[$];
      byte_t best[$];
      int best_line[$];
      int best_status;
      int best_length;
      int best_option;
      int status;
      int length;
      bit match;

      expected.delete();
      expected_line.delete();
      expected_status = WALK_DONE;
      // the matched bytes stand until more lines arrive
      walked = 1;
      walked_lines = lines_received;
      walked_last = last_seen;
      for (int r = 0; r <= int'(descriptor.repeats_m1); r++) begin
        for (int f = 0; f <= int'(descriptor.fields_m1); f++) begin
          best_length = -1;
          for (int o = 0; o < entry_options[f].size(); o++) begin
            trial.delete();
            trial_line.delete();
            status = walk_field(r, field_t'(entry_options[f][o]), trial, trial_line);
            length = trial.size();
            match = (expected.size() + length <= observed.size());
            for (int k = 0; match && k < length; k++) begin
              if (observed[expected.size() + k] !== trial[k]) match = 0;
            end
            if (match && length > best_length) begin
              best = trial;
              best_line = trial_line;
              best_status = status;
              best_length = length;
              best_option = o;
            end
          end
          if (entry_options[f].size() > 1) begin
            if (best_option == 0) walks_first_option++;
            else walks_other_option++;
          end
          if (best_length < 0) begin
            $sformat(reason, "repetition %0d field %0d matches neither the old nor the new table entry", r, f);
            return 0;
          end
          foreach (best[k]) begin
            expected.push_back(best[k]);
            expected_line.push_back(best_line[k]);
          end
          if (best_status != WALK_DONE) begin
            expected_status = best_status;
            return 1;
          end
        end
      end
      return 1;
    endfunction

    function int expected_lines();
      int count;
      count = (expected.size() + LINE_BYTES - 1) / LINE_BYTES;
      if (expected_status == WALK_RANGE_ERROR && expected.size() % LINE_BYTES == 0) count++;
      return count;
    endfunction

    // line of the expected packet stream; known is clear while later bytes could still change it
    function void expected_packet(int index, output line_t data, output enables_t enables, output bit last,
                                  output bit known);
      int first;
      int count;
      first = index * LINE_BYTES;
      data = '0;
      enables = '0;
      count = 0;
      for (int k = 0; k < LINE_BYTES && first + k < expected.size(); k++) begin
        data[8*k +: 8] = expected[first + k];
        enables[k] = 1'b1;
        count++;
      end
      last = (expected_status != WALK_WAITING) && (index == expected_lines() - 1);
      known = (count == LINE_BYTES) || (expected_status != WALK_WAITING);
    endfunction

    // gather line that the bytes of one packet line wait for last
    function int packet_dependency(int index);
      int line;
      line = -1;
      for (int k = index * LINE_BYTES; k < (index + 1) * LINE_BYTES && k < expected_line.size(); k++) begin
        if (expected_line[k] > line) line = expected_line[k];
      end
      return line;
    endfunction

    function void observed_bytes(ref byte_t observed[$]);
      observed.delete();
      foreach (packet_data[j]) begin
        for (int k = 0; k < LINE_BYTES; k++) begin
          if (packet_enables[j][k]) observed.push_back(packet_data[j][8*k +: 8]);
        end
      end
    endfunction

    function void release_data();
      lines.delete();
      packet_data.delete();
      packet_enables.delete();
      packet_last.delete();
      expected.delete();
      expected_line.delete();
      reference.delete();
    endfunction
  endclass

  // stimulus for one message: its datatype, descriptor and source lines
  class message_plan;
    descriptor_t descriptor;
    logic [63:0] entries[$];
    line_t lines[$];
    enables_t enables[$];
    int line_gaps[$];
    int descriptor_gap;
    int descriptor_after = -1;
    bit send_descriptor = 1;
    byte_t reference[$];
  endclass

endpackage
