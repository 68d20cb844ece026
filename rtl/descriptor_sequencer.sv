module descriptor_sequencer #(
  parameter int WINDOW_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         message_valid,
  output logic         message_ready,
  input  logic [63:0]  message_descriptor,

  output logic         table_read,
  output logic [7:0]   table_index,
  input  logic         table_read_taken,
  input  logic [63:0]  table_entry,

  input  logic         line_stored,
  input  logic         message_closed,
  output logic         message_release,

  output logic         window_read_low,
  output logic         window_read_high,
  output logic         window_advance,
  output logic [7:0]   window_slot,

  output logic         select_valid,
  output logic [5:0]   select_count,
  output logic         select_last,
  output logic         select_error,
  output logic [191:0] byte_select,
  output logic [191:0] range_select,
  output logic [2:0]   drop_length,
  output logic         drop_swap,
  output logic [255:0] lane_control,

  input  logic         line_credit,
  input  logic         message_credit,

  output logic         range_error_pulse,
  output logic         sequencer_busy
);

  localparam int FIELD_DEPTH = 4;
  localparam int CHUNK_DEPTH = 4;
  localparam int CLOSED_DEPTH = 8;
  localparam int LINE_CAPACITY = 256;
  localparam int MESSAGE_CAPACITY = 16;
  localparam int MESSAGE_LIMIT = 15;

  typedef struct packed {
    logic [13:0] address;
    logic [15:0] count_m1;
    logic [1:0]  source_code;
    logic [1:0]  output_code;
    logic        signed_value;
    logic        swap;
    logic [15:0] stride;
    logic        contiguous;
    logic [4:0]  lane;
    logic [3:0]  tag;
    logic        message_first;
    logic        message_last;
  } field_t;

  typedef struct packed {
    logic [3:0]  tag;
    logic        first;
    logic        last;
    logic [8:0]  line;
    logic [4:0]  offset;
    logic        spans;
    logic [4:0]  end_offset;
    logic [5:0]  count;
    logic [5:0]  low_count;
    logic [7:0]  out_end;
    logic [7:0]  low_out_end;
    logic [1:0]  source_code;
    logic [1:0]  output_code;
    logic        signed_value;
    logic        swap;
    logic [2:0]  drop_length;
  } chunk_t;

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // range error abort
  logic        abort_active;
  logic [3:0]  aborted_tag;
  logic        message_end;

  // descriptor buffer
  logic [1:0]  descriptor_count;
  logic [63:0] descriptor_buffer [2];
  logic        descriptor_write_index;
  logic        descriptor_read_index;
  logic        descriptor_take;
  logic [63:0] descriptor;
  logic        start_message;

  assign message_ready = (descriptor_count != 2'd2);
  assign descriptor_take = message_valid && message_ready;
  assign descriptor = descriptor_buffer[descriptor_read_index];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      descriptor_count <= 2'd0;
      descriptor_write_index <= 1'b0;
      descriptor_read_index <= 1'b0;
    end else begin
      descriptor_count <= descriptor_count + {1'b0, descriptor_take} - {1'b0, start_message};
      if (descriptor_take) begin
        descriptor_write_index <= !descriptor_write_index;
      end
      if (start_message) begin
        descriptor_read_index <= !descriptor_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      descriptor_buffer[descriptor_write_index] <= message_descriptor;
    end
  end

  // field issue
  logic        message_active;
  logic [7:0]  first_field;
  logic [7:0]  fields_m1;
  logic [15:0] extent;
  logic [13:0] repeat_base;
  logic [7:0]  fields_left;
  logic [15:0] repeats_left;
  logic        first_instance;
  logic [3:0]  message_tag;
  logic [3:0]  next_tag;
  logic [4:0]  messages_in_flight;
  logic        field_room;
  logic        issue;
  logic        read_granted;
  logic        last_field_instance;
  logic        message_aborted;
  logic        message_finish;
  logic [16:0] next_repeat_sum;
  logic        last_field;
  logic        last_repeat;

  assign issue = message_active && field_room && !message_aborted;
  assign table_read = issue;
  assign read_granted = issue && table_read_taken;
  assign last_field_instance = last_field && last_repeat;
  assign message_finish = message_active && ((read_granted && last_field_instance) || message_aborted);
  assign start_message = (descriptor_count != 2'd0) && (!message_active || message_finish)
                         && (messages_in_flight < 5'(MESSAGE_LIMIT))
                         && !(abort_active && (next_tag == aborted_tag));
  assign next_repeat_sum = {4'd0, repeat_base[12:0]} + {1'b0, extent};

  // An abort reaches the field issue one cycle late. Chunks issued in that cycle are dropped
  // further on by their tag.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      message_aborted <= 1'b0;
    end else begin
      message_aborted <= abort_active && message_active && !start_message && (message_tag == aborted_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      message_active <= 1'b0;
      next_tag <= 4'd0;
    end else if (start_message) begin
      message_active <= 1'b1;
      next_tag <= next_tag + 4'd1;
    end else if (message_finish) begin
      message_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_message) begin
      first_field <= descriptor[7:0];
      fields_m1 <= descriptor[15:8];
      extent <= descriptor[47:32];
      repeat_base <= {descriptor[63:61] != 3'd0, descriptor[60:48]};
      table_index <= descriptor[7:0];
      fields_left <= descriptor[15:8];
      repeats_left <= descriptor[31:16];
      last_field <= (descriptor[15:8] == 8'd0);
      last_repeat <= (descriptor[31:16] == 16'd0);
      first_instance <= 1'b1;
      message_tag <= next_tag;
    end else if (read_granted) begin
      first_instance <= 1'b0;
      if (last_field) begin
        table_index <= first_field;
        fields_left <= fields_m1;
        last_field <= (fields_m1 == 8'd0);
        repeats_left <= repeats_left - 16'd1;
        last_repeat <= (repeats_left == 16'd1);
        repeat_base <= {repeat_base[13] || (next_repeat_sum[16:13] != 4'd0), next_repeat_sum[12:0]};
      end else begin
        table_index <= table_index + 8'd1;
        fields_left <= fields_left - 8'd1;
        last_field <= (fields_left == 8'd1);
      end
    end
  end

  // table entry capture
  logic        read_pending;
  logic [13:0] pending_base;
  logic [3:0]  pending_tag;
  logic        pending_first;
  logic        pending_last;
  logic        entry_valid;
  logic [21:0] entry_low;
  logic [31:0] entry_high;
  logic [13:0] entry_base;
  logic [3:0]  entry_tag;
  logic        entry_first;
  logic        entry_last;
  logic        entry_dropped;
  logic        entry_capture_clock;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_pending <= read_granted;
      entry_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      pending_base <= repeat_base;
      pending_tag <= message_tag;
      pending_first <= first_instance;
      pending_last <= last_field_instance;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (entry_capture_clock)
  );

  always_ff @(posedge entry_capture_clock) begin
    entry_low <= table_entry[21:0];
    entry_high <= table_entry[63:32];
    entry_base <= pending_base;
    entry_tag <= pending_tag;
    entry_first <= pending_first;
    entry_last <= pending_last;
    entry_dropped <= abort_active && (pending_tag == aborted_tag);
  end

  // field preparation
  logic [16:0] field_address_sum;
  logic [4:0]  lane_position;
  logic [4:0]  field_lane;
  logic [4:0]  entry_count_low;
  logic [4:0]  entry_lane_step;
  logic        field_push;
  field_t      field_in;

  assign field_address_sum = {4'd0, entry_base[12:0]} + {1'b0, entry_low[15:0]};
  assign field_lane = entry_first ? 5'd0 : lane_position;
  assign entry_count_low = entry_high[4:0] + 5'd1;
  assign entry_lane_step = entry_count_low << entry_low[19:18];
  assign field_push = entry_valid && !entry_dropped;

  always_comb begin
    field_in.address = {entry_base[13] || (field_address_sum[16:13] != 4'd0), field_address_sum[12:0]};
    field_in.count_m1 = entry_high[15:0];
    field_in.source_code = entry_low[17:16];
    field_in.output_code = entry_low[19:18];
    field_in.signed_value = entry_low[20];
    field_in.swap = entry_low[21];
    field_in.stride = entry_high[31:16];
    field_in.contiguous = (entry_high[31:16] == (16'd1 << entry_low[17:16]));
    field_in.lane = field_lane;
    field_in.tag = entry_tag;
    field_in.message_first = entry_first;
    field_in.message_last = entry_last;
  end

  always_ff @(posedge clk) begin
    if (field_push) begin
      lane_position <= field_lane + entry_lane_step;
    end
  end

  // field queue
  field_t [FIELD_DEPTH-1:0] field_queue;
  logic [1:0]  field_write;
  logic [1:0]  field_read;
  logic [2:0]  field_count;
  logic        field_pop;
  field_t      field_head;
  logic        field_head_dropped;

  assign field_head = field_queue[field_read];
  assign field_head_dropped = abort_active && (field_head.tag == aborted_tag);
  assign field_room = ({1'b0, field_count} + {3'd0, read_pending} + {3'd0, entry_valid}) < 4'(FIELD_DEPTH);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      field_write <= 2'd0;
      field_read <= 2'd0;
      field_count <= 3'd0;
    end else begin
      field_count <= field_count + {2'd0, field_push} - {2'd0, field_pop};
      if (field_push) begin
        field_write <= field_write + 2'd1;
      end
      if (field_pop) begin
        field_read <= field_read + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < FIELD_DEPTH; k++) begin : g_field_entry
    logic field_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (field_push && (field_write == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge field_clock) begin
      field_queue[k] <= field_in;
    end
  end

  // The older walker adds up to two chunks a cycle. The younger one adds its first chunk
  // in the cycle in which the older one ends with a single chunk.
  logic [1:0]  walker_busy;
  logic [1:0]  walker_finishing;
  logic [1:0]  walker_second_ready;
  logic [1:0]  walker_second_finishing;
  logic [1:0]  walker_load;
  logic [1:0]  walker_emit;
  logic [1:0]  walker_emit_second;
  logic [1:0]  walker_drop;
  logic [3:0]  walker_tag [2];
  chunk_t      walker_chunk [2][2];
  logic        oldest;
  logic        younger;
  logic [2:0]  queue_count;
  logic        emit_older;
  logic        emit_second;
  logic        emit_younger;
  logic        older_done;
  logic        next_oldest;
  logic        next_older_free;
  logic        next_younger_free;
  logic        field_available;
  logic        load_older;
  logic        load_younger;
  logic [5:0]  walker_out [2][2];
  logic [5:0]  walker_low_out [2][2];
  logic [6:0]  walker_pair_out [2];
  logic [6:0]  walker_pair_low_out [2];

  for (genvar i = 0; i < 2; i++) begin : g_walker
    logic [1:0] walker_source_code;
    logic [1:0] walker_output_code;
    logic       walker_signed;
    logic       walker_swap;
    logic [2:0] walker_drop_length;
    logic [1:0] walker_first;
    logic [1:0] walker_last;
    logic [8:0] walker_line [2];
    logic [4:0] walker_offset [2];
    logic [1:0] walker_spans;
    logic [4:0] walker_end_offset [2];
    logic [5:0] walker_count [2];
    logic [5:0] walker_low_count [2];

    field_walker #(
      .WINDOW_BYTES(WINDOW_BYTES)
    ) u_walker (
      .clk(clk),
      .rst_n(unit_rst_n),
      .load(walker_load[i]),
      .load_address(field_head.address),
      .load_count_m1(field_head.count_m1),
      .load_source_code(field_head.source_code),
      .load_output_code(field_head.output_code),
      .load_signed(field_head.signed_value),
      .load_swap(field_head.swap),
      .load_stride(field_head.stride),
      .load_contiguous(field_head.contiguous),
      .load_lane(field_head.lane),
      .load_tag(field_head.tag),
      .load_message_first(field_head.message_first),
      .load_message_last(field_head.message_last),
      .emit(walker_emit[i]),
      .emit_second(walker_emit_second[i]),
      .drop(walker_drop[i]),
      .busy(walker_busy[i]),
      .finishing(walker_finishing[i]),
      .second_ready(walker_second_ready[i]),
      .second_finishing(walker_second_finishing[i]),
      .chunk_tag(walker_tag[i]),
      .chunk_source_code(walker_source_code),
      .chunk_output_code(walker_output_code),
      .chunk_signed(walker_signed),
      .chunk_swap(walker_swap),
      .chunk_drop_length(walker_drop_length),
      .chunk_first(walker_first),
      .chunk_last(walker_last),
      .chunk_line(walker_line),
      .chunk_offset(walker_offset),
      .chunk_spans(walker_spans),
      .chunk_end_offset(walker_end_offset),
      .chunk_count(walker_count),
      .chunk_low_count(walker_low_count),
      .chunk_out(walker_out[i]),
      .chunk_low_out(walker_low_out[i]),
      .pair_out(walker_pair_out[i]),
      .pair_low_out(walker_pair_low_out[i])
    );

    for (genvar c = 0; c < 2; c++) begin : g_chunk
      always_comb begin
        walker_chunk[i][c].tag = walker_tag[i];
        walker_chunk[i][c].first = walker_first[c];
        walker_chunk[i][c].last = walker_last[c];
        walker_chunk[i][c].line = walker_line[c];
        walker_chunk[i][c].offset = walker_offset[c];
        walker_chunk[i][c].spans = walker_spans[c];
        walker_chunk[i][c].end_offset = walker_end_offset[c];
        walker_chunk[i][c].count = walker_count[c];
        walker_chunk[i][c].low_count = walker_low_count[c];
        walker_chunk[i][c].out_end = 8'd0;
        walker_chunk[i][c].low_out_end = 8'd0;
        walker_chunk[i][c].source_code = walker_source_code;
        walker_chunk[i][c].output_code = walker_output_code;
        walker_chunk[i][c].signed_value = walker_signed;
        walker_chunk[i][c].swap = walker_swap;
        walker_chunk[i][c].drop_length = walker_drop_length;
      end
    end

    assign walker_drop[i] = walker_busy[i] && abort_active && (walker_tag[i] == aborted_tag);
  end

  assign younger = !oldest;
  assign emit_older = walker_busy[oldest] && !walker_drop[oldest] && (queue_count < 3'(CHUNK_DEPTH));
  assign emit_second = emit_older && !walker_finishing[oldest] && walker_second_ready[oldest]
                       && (queue_count < 3'(CHUNK_DEPTH - 1));
  assign emit_younger = emit_older && walker_finishing[oldest] && walker_busy[younger] && !walker_drop[younger]
                        && (queue_count < 3'(CHUNK_DEPTH - 1));
  assign older_done = walker_drop[oldest] || (emit_older && walker_finishing[oldest])
                      || (emit_second && walker_second_finishing[oldest]);
  assign next_oldest = older_done ? younger : oldest;
  assign next_older_free = older_done ? (!walker_busy[younger] || walker_drop[younger] || (emit_younger && walker_finishing[younger]))
                                      : !walker_busy[oldest];
  assign next_younger_free = older_done || !walker_busy[younger] || walker_drop[younger];
  assign field_available = (field_count != 3'd0) && !field_head_dropped;
  assign load_older = field_available && next_older_free;
  assign load_younger = field_available && !next_older_free && next_younger_free;
  assign field_pop = (field_count != 3'd0) && (field_head_dropped || load_older || load_younger);

  always_comb begin
    walker_emit = 2'b00;
    walker_emit[oldest] = emit_older;
    walker_emit[younger] = emit_younger;
    walker_emit_second = 2'b00;
    walker_emit_second[oldest] = emit_second;
    walker_load = 2'b00;
    walker_load[next_oldest] = load_older;
    walker_load[!next_oldest] = load_younger;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      oldest <= 1'b0;
    end else begin
      oldest <= next_oldest;
    end
  end

  // combiner slots and chunk queue
  chunk_t [CHUNK_DEPTH-1:0] chunk_queue;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [7:0]  pushed_end;
  chunk_t      push_chunk [2];
  logic [1:0]  push_count;
  chunk_t      slot [4];
  logic [2:0]  slot_count;
  chunk_t      combined [8];
  logic [4:0]  pop_select;
  logic [2:0]  slot_count_next [5];
  logic [1:0]  queue_read_next [5];
  logic [2:0]  queue_count_next [5];
  logic [2:0]  slot_count_picked;
  logic [1:0]  queue_read_picked;
  logic [2:0]  queue_count_picked;
  logic [7:0]  slice_start;
  logic [7:0]  slice_start_picked;
  logic        remainder_write;
  chunk_t      remainder;
  logic [7:0]  remainder_start;
  chunk_t      slot_next [4];

  assign push_count = {1'b0, emit_older} + {1'b0, emit_second || emit_younger};

  // Each chunk carries the running count of output bytes at its end, and at the
  // end of its low part, so that the combiner finds its prefix sums by one
  // difference each. The second chunk is the older walker's next one, or the
  // younger walker's first when the older one ends.
  logic [6:0] younger_out;
  logic [6:0] younger_low_out;

  assign younger_out = {1'b0, walker_out[oldest][0]} + {1'b0, walker_out[younger][0]};
  assign younger_low_out = {1'b0, walker_out[oldest][0]} + {1'b0, walker_low_out[younger][0]};

  always_comb begin
    push_chunk[0] = walker_chunk[oldest][0];
    push_chunk[0].out_end = pushed_end + {2'd0, walker_out[oldest][0]};
    push_chunk[0].low_out_end = pushed_end + {2'd0, walker_low_out[oldest][0]};
    if (walker_finishing[oldest]) begin
      push_chunk[1] = walker_chunk[younger][0];
      push_chunk[1].out_end = pushed_end + {1'b0, younger_out};
      push_chunk[1].low_out_end = pushed_end + {1'b0, younger_low_out};
    end else begin
      push_chunk[1] = walker_chunk[oldest][1];
      push_chunk[1].out_end = pushed_end + {1'b0, walker_pair_out[oldest]};
      push_chunk[1].low_out_end = pushed_end + {1'b0, walker_pair_low_out[oldest]};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (3'(i) < slot_count) begin
        combined[i] = slot[i % 4];
      end else begin
        combined[i] = chunk_queue[2'(queue_read + 2'(3'(i) - slot_count))];
      end
    end
  end

  // Counts and slots are prepared for every pop count and picked by the one-hot
  // pop select, which comes last in the cycle.
  always_comb begin
    slot_count_picked = 3'd0;
    queue_read_picked = 2'd0;
    queue_count_picked = 3'd0;
    for (int p = 0; p < 5; p++) begin
      logic [3:0] stored_chunks;
      logic [2:0] moved_count;
      stored_chunks = {1'b0, slot_count} + {1'b0, queue_count} - 4'(p);
      slot_count_next[p] = (stored_chunks > 4'd4) ? 3'd4 : stored_chunks[2:0];
      moved_count = slot_count_next[p] + 3'(p) - slot_count;
      queue_read_next[p] = queue_read + moved_count[1:0];
      queue_count_next[p] = queue_count + {1'b0, push_count} - moved_count;
      slot_count_picked = slot_count_picked | (pop_select[p] ? slot_count_next[p] : 3'd0);
      queue_read_picked = queue_read_picked | (pop_select[p] ? queue_read_next[p] : 2'd0);
      queue_count_picked = queue_count_picked | (pop_select[p] ? queue_count_next[p] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      slot_count <= 3'd0;
      pushed_end <= 8'd0;
      slice_start <= 8'd0;
    end else begin
      queue_write <= queue_write + push_count;
      if (emit_second || emit_younger) begin
        pushed_end <= push_chunk[1].out_end;
      end else if (emit_older) begin
        pushed_end <= push_chunk[0].out_end;
      end
      slice_start <= slice_start_picked;
      queue_read <= queue_read_picked;
      queue_count <= queue_count_picked;
      slot_count <= slot_count_picked;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_next[j] = '0;
      for (int p = 0; p < 5; p++) begin
        slot_next[j] = slot_next[j] | (pop_select[p] ? combined[j + p] : '0);
      end
    end
    slice_start_picked = pop_select[0] ? slice_start : 8'd0;
    for (int p = 1; p < 5; p++) begin
      slice_start_picked = slice_start_picked | (pop_select[p] ? combined[p - 1].out_end : 8'd0);
    end
    if (remainder_write) begin
      slice_start_picked = remainder_start;
      slot_next[0] = remainder;
    end
  end

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  // chunk queue entries
  for (genvar k = 0; k < CHUNK_DEPTH; k++) begin : g_chunk_entry
    logic older_here;
    logic younger_here;
    logic chunk_clock;

    assign older_here = emit_older && (queue_write == 2'(k));
    assign younger_here = (emit_second || emit_younger) && ((queue_write + 2'd1) == 2'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (older_here || younger_here),
      .test_enable (scan_en),
      .gated_clk   (chunk_clock)
    );

    always_ff @(posedge chunk_clock) begin
      chunk_queue[k] <= younger_here ? push_chunk[1] : push_chunk[0];
    end
  end

  // source line arrival
  logic [7:0]        arrive_slot;
  logic [7:0]        arrive_base;
  logic [8:0]        arrive_count;
  logic signed [4:0] arrival_lead;
  logic [7:0]        closed_base [CLOSED_DEPTH];
  logic [8:0]        closed_count [CLOSED_DEPTH];
  logic [2:0]        closed_write;
  logic [2:0]        closed_read;
  logic              closed_push;
  logic              closed_pop;
  logic [8:0]        closed_push_count;
  logic [7:0]        arrive_base_next;
  logic [8:0]        arrive_count_next;

  assign closed_push_count = arrive_count + {8'd0, line_stored};
  assign arrive_base_next = message_closed ? (arrive_slot + {7'd0, line_stored}) : arrive_base;
  assign arrive_count_next = message_closed ? 9'd0 : closed_push_count;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      arrive_slot <= 8'd0;
      arrive_base <= 8'd0;
      arrive_count <= 9'd0;
    end else begin
      if (line_stored) begin
        arrive_slot <= arrive_slot + 8'd1;
      end
      arrive_base <= arrive_base_next;
      arrive_count <= arrive_count_next;
    end
  end

  // The message in the combiner is the one arriving (lead 0), a closed one at the
  // head of the closed queue (lead above 0), or one not begun yet (lead below 0).
  // Its view is registered, and the next view is prepared for both outcomes of
  // message_end, which is known only late in the cycle.
  logic [7:0]        view_base;
  logic [8:0]        view_count;
  logic              view_arriving;
  logic              view_complete;
  logic              view_increment;
  logic              view_closed;
  logic              lead_above_one;
  logic signed [4:0] lead_kept;
  logic signed [4:0] lead_ended;
  logic [7:0]        head_base_kept;
  logic [8:0]        head_count_kept;
  logic [7:0]        head_base_ended;
  logic [8:0]        head_count_ended;
  logic [7:0]        view_base_kept;
  logic [8:0]        view_count_kept;
  logic [7:0]        view_base_ended;
  logic [8:0]        view_count_ended;

  assign view_increment = line_stored && view_arriving;
  assign view_closed = view_complete || (view_arriving && message_closed);
  assign closed_push = message_closed && (view_arriving || view_complete);
  assign closed_pop = message_end && view_closed;

  assign lead_above_one = (arrival_lead > 5'sd1);
  assign lead_kept = arrival_lead + (message_closed ? 5'sd1 : 5'sd0);
  assign lead_ended = lead_kept - 5'sd1;
  assign head_base_kept = view_complete ? closed_base[closed_read] : arrive_base;
  assign head_count_kept = view_complete ? closed_count[closed_read] : closed_push_count;
  assign head_base_ended = lead_above_one ? closed_base[closed_read + 3'd1] : arrive_base;
  assign head_count_ended = lead_above_one ? closed_count[closed_read + 3'd1] : closed_push_count;
  assign view_base_kept = (lead_kept > 5'sd0) ? head_base_kept : arrive_base_next;
  assign view_count_kept = (lead_kept > 5'sd0) ? head_count_kept : ((lead_kept == 5'sd0) ? arrive_count_next : 9'd0);
  assign view_base_ended = (lead_ended > 5'sd0) ? head_base_ended : arrive_base_next;
  assign view_count_ended = (lead_ended > 5'sd0) ? head_count_ended : ((lead_ended == 5'sd0) ? arrive_count_next : 9'd0);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      arrival_lead <= 5'sd0;
      closed_write <= 3'd0;
      closed_read <= 3'd0;
      view_base <= 8'd0;
      view_count <= 9'd0;
      view_arriving <= 1'b1;
      view_complete <= 1'b0;
    end else begin
      if (closed_push) begin
        closed_write <= closed_write + 3'd1;
      end
      if (closed_pop) begin
        closed_read <= closed_read + 3'd1;
      end
      if (message_end) begin
        arrival_lead <= lead_ended;
        view_base <= view_base_ended;
        view_count <= view_count_ended;
        view_arriving <= (lead_ended == 5'sd0);
        view_complete <= (lead_ended > 5'sd0);
      end else begin
        arrival_lead <= lead_kept;
        view_base <= view_base_kept;
        view_count <= view_count_kept;
        view_arriving <= (lead_kept == 5'sd0);
        view_complete <= (lead_kept > 5'sd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closed_push) begin
      closed_base[closed_write] <= arrive_base;
      closed_count[closed_write] <= closed_push_count;
    end
  end

  // The gather side holds at most eight closed messages, so the queue never overflows.
  closed_queue_kept: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    closed_push && !closed_pop |-> arrival_lead < 5'sd8);

  // window line status
  logic [8:0] window_line;
  logic [8:0] window_next_line;
  logic       stored_low;
  logic       stored_high;
  logic       beyond_low;
  logic       beyond_high;

  assign window_line = slot[0].line;
  assign window_next_line = {window_line[8] || (window_line[7:0] == 8'hff), window_line[7:0] + 8'd1};
  assign stored_low = (window_line < view_count) || (view_increment && (window_line == view_count));
  assign stored_high = (window_next_line < view_count) || (view_increment && (window_next_line == view_count));
  assign beyond_low = window_line[8] || (view_closed && !stored_low);
  assign beyond_high = window_next_line[8] || (view_closed && !stored_high);

  // combiner
  logic [3:0]  slot_valid;
  logic [3:0]  at_base;
  logic [3:0]  at_next;
  logic [3:0]  fits;
  logic [3:0]  end_stored;
  logic [3:0]  start_beyond;
  logic [3:0]  end_beyond;
  logic [3:0]  discard;
  logic [3:0]  narrow;
  logic [3:0]  key_ok;
  logic [3:0]  full_ok;
  logic [3:0]  split_ok;
  logic [3:0]  error_ok;
  logic [3:0]  full_take;
  logic [3:0]  candidate;
  logic [3:0]  partial_take;
  logic [3:0]  error_take;
  logic [3:0]  last_take;
  logic [3:0]  segment_take;
  logic [3:0]  first_key;
  logic [7:0]  prefix [5];
  logic [7:0]  split_prefix [4];
  logic [4:0]  full_count;
  logic [4:0]  discard_count;
  logic [5:0]  full_total;
  logic        any_partial;
  logic        any_error;
  logic        any_last;
  logic        taking;
  logic        discarding;
  logic        end_overflow;
  logic        line_room;
  logic        message_room;
  logic        can_issue;
  logic        slice_fire;
  logic [5:0]  partial_total;
  logic [5:0]  total;
  chunk_t      slot_remainder [4];

  // Each chunk carries its own line, so a remainder moved on by a split and the
  // chunks behind it are placed without reference to each other.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_valid[j] = (slot_count > 3'(j));
    end
    at_base[0] = 1'b1;
    at_next[0] = 1'b0;
    for (int j = 1; j < 4; j++) begin
      at_base[j] = (slot[j].line == window_line);
      at_next[j] = (slot[j].line == window_next_line);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic       high_fits;
    logic [5:0] moved;

    assign high_fits = (int'(slot[j].end_offset) + 32 < WINDOW_BYTES);
    assign fits[j] = at_base[j] ? (!slot[j].spans || high_fits) : (at_next[j] && !slot[j].spans && high_fits);
    assign end_stored[j] = (at_base[j] && !slot[j].spans) ? stored_low
                           : (((at_base[j] && slot[j].spans) || (at_next[j] && !slot[j].spans)) && stored_high);
    assign start_beyond[j] = at_base[j] ? beyond_low : (at_next[j] && beyond_high);
    assign end_beyond[j] = at_base[j] && slot[j].spans && beyond_high;
    assign discard[j] = slot_valid[j] && abort_active && (slot[j].tag == aborted_tag);
    assign narrow[j] = (slot[j].drop_length != 3'd0);
    assign key_ok[j] = !narrow[j] || ({slot[j].drop_length, slot[j].swap} == first_key);
    assign full_ok[j] = slot_valid[j] && fits[j] && end_stored[j] && key_ok[j] && (prefix[j + 1] <= 8'd32);
    assign split_ok[j] = slot_valid[j] && at_base[j] && slot[j].spans && stored_low && !stored_high
                         && (slot[j].low_count != 6'd0) && key_ok[j] && (split_prefix[j] <= 8'd32);
    assign error_ok[j] = slot_valid[j] && (start_beyond[j]
                         || (end_beyond[j] && stored_low && ((slot[j].low_count == 6'd0) || split_ok[j])));

    // chunk remainder after a split
    assign moved = {1'b0, slot[j].offset} + (slot[j].low_count << slot[j].source_code);

    always_comb begin
      slot_remainder[j] = slot[j];
      slot_remainder[j].first = 1'b0;
      slot_remainder[j].line = {slot[j].line[8] || (moved[5] && (slot[j].line[7:0] == 8'hff)),
                                slot[j].line[7:0] + {7'd0, moved[5]}};
      slot_remainder[j].offset = moved[4:0];
      slot_remainder[j].spans = !moved[5];
      slot_remainder[j].count = slot[j].count - slot[j].low_count;
      slot_remainder[j].low_count = moved[5] ? (slot[j].count - slot[j].low_count) : 6'd0;
      slot_remainder[j].low_out_end = moved[5] ? slot[j].out_end : slot[j].low_out_end;
    end
  end

  always_comb begin
    if (narrow[0]) begin
      first_key = {slot[0].drop_length, slot[0].swap};
    end else if (narrow[1]) begin
      first_key = {slot[1].drop_length, slot[1].swap};
    end else if (narrow[2]) begin
      first_key = {slot[2].drop_length, slot[2].swap};
    end else begin
      first_key = {slot[3].drop_length, slot[3].swap};
    end
  end

  // output bytes before each slot, and before the end of its low part
  always_comb begin
    prefix[0] = 8'd0;
    for (int j = 0; j < 4; j++) begin
      prefix[j + 1] = slot[j].out_end - slice_start;
      split_prefix[j] = slot[j].low_out_end - slice_start;
    end
  end

  assign full_take[0] = full_ok[0];
  assign candidate[0] = !full_ok[0];
  for (genvar j = 1; j < 4; j++) begin : g_chain
    assign full_take[j] = full_take[j - 1] && !slot[j - 1].last && full_ok[j];
    assign candidate[j] = full_take[j - 1] && !slot[j - 1].last && !full_ok[j];
  end

  assign partial_take = candidate & split_ok;
  assign error_take = candidate & error_ok;
  assign segment_take = full_take | partial_take;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      last_take[j] = full_take[j] && slot[j].last;
    end
  end

  // taken and discarded chunk counts, one-hot
  always_comb begin
    logic leading;
    full_count[0] = !full_take[0];
    for (int p = 1; p < 4; p++) begin
      full_count[p] = full_take[p - 1] && !full_take[p];
    end
    full_count[4] = full_take[3];
    leading = 1'b1;
    for (int p = 0; p < 4; p++) begin
      discard_count[p] = leading && !discard[p];
      leading = leading && discard[p];
    end
    discard_count[4] = leading;
  end

  // At most one chunk is split in a slice.
  always_comb begin
    partial_total = 6'd0;
    remainder = '0;
    remainder_start = 8'd0;
    for (int j = 0; j < 4; j++) begin
      partial_total = partial_total | (partial_take[j] ? split_prefix[j][5:0] : 6'd0);
      remainder = remainder | (partial_take[j] ? slot_remainder[j] : '0);
      remainder_start = remainder_start | (partial_take[j] ? slot[j].low_out_end : 8'd0);
    end
  end

  always_comb begin
    full_total = 6'd0;
    for (int p = 0; p < 5; p++) begin
      full_total = full_total | (full_count[p] ? prefix[p][5:0] : 6'd0);
    end
  end

  assign any_partial = (partial_take != 4'd0);
  assign any_error = (error_take != 4'd0);
  assign any_last = (last_take != 4'd0);
  assign taking = (segment_take != 4'd0);
  assign discarding = discard[0];
  assign can_issue = !end_overflow && !discarding && line_room && message_room && (arrival_lead > -5'sd8);
  assign slice_fire = can_issue && (taking || any_error);
  assign message_end = slice_fire && (any_last || any_error);
  assign total = any_partial ? partial_total : full_total;
  assign pop_select = slice_fire ? full_count : (discarding ? discard_count : 5'b00001);
  assign remainder_write = slice_fire && any_partial && !any_error;


  logic [4:0] flight_started;

  assign flight_started = messages_in_flight + {4'd0, start_message};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      messages_in_flight <= 5'd0;
      abort_active <= 1'b0;
      aborted_tag <= 4'd0;
    end else begin
      messages_in_flight <= message_end ? (flight_started - 5'd1) : flight_started;
      if (message_end && any_error) begin
        abort_active <= 1'b1;
        aborted_tag <= slot[0].tag;
      end else if (abort_active && slot_valid[0] && (slot[0].tag != aborted_tag)) begin
        abort_active <= 1'b0;
      end
    end
  end

  // window tracking
  logic [7:0] window_slot_reg;
  logic       window_low_valid;
  logic       window_high_valid;
  logic [7:0] base_slot;
  logic       same_window;
  logic       advance_window;

  assign base_slot = view_base + window_line[7:0];
  assign same_window = window_low_valid && (window_slot_reg == base_slot);
  assign advance_window = !same_window && window_high_valid && ((window_slot_reg + 8'd1) == base_slot);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      window_low_valid <= 1'b0;
      window_high_valid <= 1'b0;
      window_read_low <= 1'b0;
      window_read_high <= 1'b0;
      window_advance <= 1'b0;
      message_release <= 1'b0;
      range_error_pulse <= 1'b0;
    end else begin
      window_read_low <= slice_fire && taking && !same_window && !advance_window;
      window_read_high <= slice_fire && taking && stored_high && !(same_window && window_high_valid);
      window_advance <= slice_fire && taking && advance_window;
      if (message_end) begin
        window_low_valid <= 1'b0;
        window_high_valid <= 1'b0;
      end else if (slice_fire && taking) begin
        window_low_valid <= 1'b1;
        window_high_valid <= stored_high || (same_window && window_high_valid);
      end
      message_release <= message_end;
      range_error_pulse <= message_end && any_error;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_fire && taking) begin
      window_slot_reg <= base_slot;
      window_slot <= base_slot;
    end
  end

  // slice command
  logic       slice_valid;
  logic [5:0] slice_count;
  logic       slice_last;
  logic       slice_error;
  logic [2:0] slice_drop_length;
  logic       slice_drop_swap;
  logic [5:0] slice_bound [1:3];
  logic [5:0] lane_floor [4];
  logic [5:0] segment_offset [4];
  logic [1:0] segment_source_code [4];
  logic [1:0] segment_output_code [4];
  logic       segment_signed [4];
  logic       segment_swap [4];
  logic       segment_widen [4];
  logic [1:0] segment_shift [4];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= end_overflow || slice_fire;
    end
  end

  // A message end that would finish two packet lines in one cycle is sent alone in the next cycle.
  always_ff @(posedge clk) begin
    if (end_overflow) begin
      slice_count <= 6'd0;
      for (int j = 1; j < 4; j++) begin
        slice_bound[j] <= 6'd0;
      end
    end else begin
      slice_count <= total;
      slice_last <= any_last;
      slice_error <= any_error;
      slice_drop_length <= first_key[3:1];
      slice_drop_swap <= first_key[0];
      for (int j = 1; j < 4; j++) begin
        slice_bound[j] <= (!slot_valid[j - 1] || (prefix[j] >= 8'd32)) ? 6'd32 : prefix[j][5:0];
      end
      for (int j = 0; j < 4; j++) begin
        segment_offset[j] <= {at_next[j], slot[j].offset};
        segment_source_code[j] <= slot[j].source_code;
        segment_output_code[j] <= slot[j].output_code;
        segment_signed[j] <= slot[j].signed_value;
        segment_swap[j] <= slot[j].swap;
        segment_widen[j] <= slot[j].output_code > slot[j].source_code;
        segment_shift[j] <= (slot[j].output_code > slot[j].source_code) ? (slot[j].output_code - slot[j].source_code)
                                                                        : (slot[j].source_code - slot[j].output_code);
      end
    end
  end

  assign lane_floor[0] = 6'd0;
  assign lane_floor[1] = slice_bound[1];
  assign lane_floor[2] = slice_bound[2];
  assign lane_floor[3] = slice_bound[3];

  // output fill and credits
  logic [4:0] fill;
  logic [6:0] fill_sum;
  logic       slice_end;
  logic       end_delivered;
  logic [1:0] lines_used;
  logic [8:0] line_credits;
  logic [4:0] message_credits;
  logic [8:0] line_credits_next;
  logic [4:0] message_credits_next;
  logic [1:0] lines_used_reg;
  logic       end_used_reg;

  assign fill_sum = {2'd0, fill} + {1'b0, slice_count};
  assign slice_end = slice_valid && (slice_last || slice_error);
  assign end_overflow = slice_end && (slice_error ? (fill_sum >= 7'd32) : (fill_sum > 7'd32));
  assign end_delivered = slice_end && !end_overflow;
  assign lines_used = {1'b0, slice_valid && (slice_count != 6'd0) && (fill == 5'd0)}
                      + {1'b0, slice_valid && (fill_sum > 7'd32)}
                      + {1'b0, end_delivered && slice_error && (fill_sum == 7'd0)};
  assign line_credits_next = line_credits + {8'd0, line_credit} - {7'd0, lines_used_reg};
  assign message_credits_next = message_credits + {4'd0, message_credit} - {4'd0, end_used_reg};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fill <= 5'd0;
      line_credits <= 9'(LINE_CAPACITY);
      message_credits <= 5'(MESSAGE_CAPACITY);
      line_room <= 1'b0;
      message_room <= 1'b0;
      lines_used_reg <= 2'd0;
      end_used_reg <= 1'b0;
      sequencer_busy <= 1'b0;
    end else begin
      if (slice_valid) begin
        fill <= end_delivered ? 5'd0 : fill_sum[4:0];
      end
      line_credits <= line_credits_next;
      message_credits <= message_credits_next;
      lines_used_reg <= lines_used;
      end_used_reg <= end_delivered;
      line_room <= ((line_credits + {8'd0, line_credit}) >= 9'd12);
      message_room <= ((message_credits + {4'd0, message_credit}) >= 5'd4);
      sequencer_busy <= (messages_in_flight != 5'd0) || (descriptor_count != 2'd0)
                        || (line_credits != 9'(LINE_CAPACITY)) || (lines_used_reg != 2'd0) || slice_valid;
    end
  end

  // lane expansion, first stage
  logic       lane_stage_valid;
  logic [5:0] lane_stage_count;
  logic       lane_stage_last;
  logic       lane_stage_error;
  logic [2:0] lane_stage_drop_length;
  logic       lane_stage_drop_swap;
  logic [4:0] lane_relative [32];
  logic [5:0] lane_offset [32];
  logic [1:0] lane_source_code [32];
  logic [1:0] lane_output_code [32];
  logic       lane_signed [32];
  logic       lane_swap [32];
  logic [3:0] lane_member [32];
  logic [4:0] lane_relative_next [32];
  logic [5:0] lane_offset_next [32];
  logic [1:0] lane_source_code_next [32];
  logic [1:0] lane_output_code_next [32];
  logic       lane_signed_next [32];
  logic       lane_swap_next [32];
  logic       lane_widen [32];
  logic       lane_widen_next [32];
  logic [1:0] lane_shift [32];
  logic [1:0] lane_shift_next [32];
  logic [6:0] slice_limit [4];

  assign slice_limit[0] = {1'b0, slice_bound[1]};
  assign slice_limit[1] = {1'b0, slice_bound[2]};
  assign slice_limit[2] = {1'b0, slice_bound[3]};
  assign slice_limit[3] = 7'd64;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lane_relative_next[k] = 5'd0;
      lane_offset_next[k] = 6'd0;
      lane_source_code_next[k] = 2'd0;
      lane_output_code_next[k] = 2'd0;
      lane_signed_next[k] = 1'b0;
      lane_swap_next[k] = 1'b0;
      lane_widen_next[k] = 1'b0;
      lane_shift_next[k] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        lane_member[k][j] = (6'(k) >= lane_floor[j]) && (7'(k) < slice_limit[j]);
        if (lane_member[k][j]) begin
          lane_relative_next[k] = lane_relative_next[k] | 5'(6'(k) - lane_floor[j]);
          lane_offset_next[k] = lane_offset_next[k] | segment_offset[j];
          lane_source_code_next[k] = lane_source_code_next[k] | segment_source_code[j];
          lane_output_code_next[k] = lane_output_code_next[k] | segment_output_code[j];
          lane_signed_next[k] = lane_signed_next[k] | segment_signed[j];
          lane_swap_next[k] = lane_swap_next[k] | segment_swap[j];
          lane_widen_next[k] = lane_widen_next[k] | segment_widen[j];
          lane_shift_next[k] = lane_shift_next[k] | segment_shift[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lane_stage_valid <= 1'b0;
    end else begin
      lane_stage_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_stage_count <= slice_count;
    lane_stage_last <= end_delivered;
    lane_stage_error <= end_delivered && slice_error;
    lane_stage_drop_length <= slice_drop_length;
    lane_stage_drop_swap <= slice_drop_swap;
    lane_relative <= lane_relative_next;
    lane_offset <= lane_offset_next;
    lane_source_code <= lane_source_code_next;
    lane_output_code <= lane_output_code_next;
    lane_signed <= lane_signed_next;
    lane_swap <= lane_swap_next;
    lane_widen <= lane_widen_next;
    lane_shift <= lane_shift_next;
  end

  // lane expansion, second stage
  logic [2:0] lane_rank [32];
  logic [7:0] lane_element_base [32];
  logic [5:0] lane_element_start [32];
  logic [2:0] lane_source_mask [32];
  logic [2:0] lane_byte_index [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lane_rank[k] = lane_relative[k][2:0] & ~(3'b111 << lane_output_code[k]);
      lane_element_base[k] = {3'd0, lane_relative[k] & (5'b11111 << lane_output_code[k])};
      if (lane_widen[k]) begin
        lane_element_start[k] = 6'(lane_element_base[k] >> lane_shift[k]);
      end else begin
        lane_element_start[k] = 6'(lane_element_base[k] << lane_shift[k]);
      end
      lane_source_mask[k] = ~(3'b111 << lane_source_code[k]);
      lane_byte_index[k] = lane_swap[k] ? (lane_source_mask[k] - (lane_rank[k] & lane_source_mask[k]))
                                        : (lane_rank[k] & lane_source_mask[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= lane_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_count <= lane_stage_count;
    select_last <= lane_stage_last;
    select_error <= lane_stage_error;
    drop_length <= lane_stage_drop_length;
    drop_swap <= lane_stage_drop_swap;
    for (int k = 0; k < 32; k++) begin
      byte_select[k * 6 +: 6] <= lane_offset[k] + (lane_element_start[k] | {3'd0, lane_byte_index[k]});
      range_select[k * 6 +: 6] <= lane_offset[k]
                                  + (lane_element_start[k] | (lane_swap[k] ? 6'd0 : (6'd1 << lane_output_code[k])));
      lane_control[k * 8 +: 8] <= {lane_signed[k], lane_source_code[k], lane_output_code[k], lane_rank[k]};
    end
  end

endmodule
