module field_walker #(
  parameter int WINDOW_BYTES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [13:0] load_address,
  input  logic [15:0] load_count_m1,
  input  logic [1:0]  load_source_code,
  input  logic [1:0]  load_output_code,
  input  logic        load_signed,
  input  logic        load_swap,
  input  logic [15:0] load_stride,
  input  logic        load_contiguous,
  input  logic [4:0]  load_lane,
  input  logic [3:0]  load_tag,
  input  logic        load_message_first,
  input  logic        load_message_last,

  input  logic        emit,
  input  logic        emit_second,
  input  logic        drop,

  output logic        busy,
  output logic        finishing,
  output logic        second_ready,
  output logic        second_finishing,
  output logic [3:0]  chunk_tag,
  output logic [1:0]  chunk_source_code,
  output logic [1:0]  chunk_output_code,
  output logic        chunk_signed,
  output logic        chunk_swap,
  output logic [2:0]  chunk_drop_length,

  // the next chunk and the one after it
  output logic [1:0]  chunk_first,
  output logic [1:0]  chunk_last,
  output logic [8:0]  chunk_line [2],
  output logic [4:0]  chunk_offset [2],
  output logic [1:0]  chunk_spans,
  output logic [4:0]  chunk_end_offset [2],
  output logic [5:0]  chunk_count [2],
  output logic [5:0]  chunk_low_count [2],
  output logic [5:0]  chunk_out [2],
  output logic [5:0]  chunk_low_out [2],
  output logic [6:0]  pair_out,
  output logic [6:0]  pair_low_out
);

  typedef struct packed {
    logic [13:0] address;
    logic [15:0] remaining;
    logic [4:0]  lane;
    logic [5:0]  limit;
  } walk_t;

  logic        field_active;
  logic [3:0]  field_tag;
  logic        field_message_first;
  logic        field_message_last;
  logic [1:0]  source_code;
  logic [1:0]  output_code;
  logic        signed_field;
  logic        swap_field;
  logic [15:0] stride;
  logic        contiguous;
  walk_t       current;
  walk_t       second;
  logic        second_valid;

  // A chunk ends at the end of an output line or after 32 source bytes.
  function automatic logic [5:0] chunk_limit(input logic [4:0] lane_value, input logic [5:0] span_value,
                                             input logic [1:0] source_value, input logic [1:0] output_value,
                                             input logic contiguous_value);
    logic [5:0] room;
    logic [5:0] by_lane;
    logic [5:0] by_source;
    room = 6'd32 - {1'b0, lane_value};
    by_lane = ((room >> output_value) != 6'd0) ? (room >> output_value) : (6'd32 >> output_value);
    by_source = contiguous_value ? (span_value >> source_value) : 6'd1;
    chunk_limit = (contiguous_value && (by_lane < by_source)) ? by_lane : by_source;
  endfunction

  // chunk span limit, the window's reach below 64
  function automatic logic [5:0] span_limit(input logic [4:0] offset_value);
    if (WINDOW_BYTES >= 63) begin
      span_limit = 6'd32;
    end else begin
      span_limit = (offset_value <= 5'(WINDOW_BYTES - 32)) ? 6'd32 : 6'(WINDOW_BYTES) - {1'b0, offset_value};
    end
  endfunction

  // walk one chunk on, saturating beyond byte 8191
  function automatic walk_t advance(input walk_t state, input logic [15:0] stride_value,
                                    input logic contiguous_value, input logic [1:0] source_value,
                                    input logic [1:0] output_value);
    logic [16:0] next_sum;
    walk_t       result;
    next_sum = {4'd0, state.address[12:0]}
               + (contiguous_value ? {11'd0, state.limit << source_value} : {1'b0, stride_value});
    result.address = {state.address[13] || (next_sum[16:13] != 4'd0), next_sum[12:0]};
    result.remaining = state.remaining - {10'd0, state.limit};
    result.lane = state.lane + 5'(state.limit << output_value);
    result.limit = chunk_limit(result.lane, span_limit(result.address[4:0]), source_value, output_value,
                               contiguous_value);
    advance = result;
  endfunction

  // chunk shapes
  walk_t      shape_state [2];
  logic [1:0] take_all;

  assign shape_state[0] = current;
  assign shape_state[1] = second;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [4:0] offset;
      logic [5:0] count;
      logic [5:0] span;
      logic [5:0] last_byte;
      offset = shape_state[i].address[4:0];
      take_all[i] = (shape_state[i].remaining[15:6] == 10'd0) && (shape_state[i].remaining[5:0] < shape_state[i].limit);
      count = take_all[i] ? (shape_state[i].remaining[5:0] + 6'd1) : shape_state[i].limit;
      span = contiguous ? (count << source_code) : (6'd1 << source_code);
      last_byte = {1'b0, offset} + span - 6'd1;
      chunk_line[i] = shape_state[i].address[13:5];
      chunk_offset[i] = offset;
      chunk_spans[i] = last_byte[5];
      chunk_end_offset[i] = last_byte[4:0];
      chunk_count[i] = count;
      chunk_low_count[i] = last_byte[5] ? ((6'd32 - {1'b0, offset}) >> source_code) : count;
      chunk_out[i] = count << output_code;
      chunk_low_out[i] = chunk_low_count[i] << output_code;
    end
  end

  assign busy = field_active;
  assign finishing = field_active && take_all[0];
  assign second_ready = second_valid;
  assign second_finishing = field_active && take_all[1];
  assign chunk_tag = field_tag;
  assign chunk_first = {1'b0, field_message_first};
  assign chunk_last = {field_message_last && take_all[1], field_message_last && take_all[0]};
  assign pair_out = {1'b0, chunk_out[0]} + {1'b0, chunk_out[1]};
  assign pair_low_out = {1'b0, chunk_out[0]} + {1'b0, chunk_low_out[1]};
  assign chunk_source_code = source_code;
  assign chunk_output_code = output_code;
  assign chunk_signed = signed_field;
  assign chunk_swap = swap_field;
  assign chunk_drop_length = (source_code > output_code) ? 3'((4'd1 << source_code) - (4'd1 << output_code)) : 3'd0;

  // next state
  // The chunk after a newly loaded one is walked in the cycle after the load, to keep
  // the field queue's read off the walk.
  walk_t loaded;
  walk_t following;
  walk_t following_next;
  walk_t third;
  walk_t fourth;

  always_comb begin
    loaded.address = load_address;
    loaded.remaining = load_count_m1;
    loaded.lane = load_lane;
    loaded.limit = chunk_limit(load_lane, span_limit(load_address[4:0]), load_source_code, load_output_code,
                               load_contiguous);
    following = advance(current, stride, contiguous, source_code, output_code);
    following_next = advance(following, stride, contiguous, source_code, output_code);
    third = advance(second, stride, contiguous, source_code, output_code);
    fourth = advance(third, stride, contiguous, source_code, output_code);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_active <= 1'b0;
    end else if (load) begin
      field_active <= 1'b1;
    end else if (drop || (emit && take_all[0]) || (emit_second && take_all[1])) begin
      field_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      field_tag <= load_tag;
      field_message_first <= load_message_first;
      field_message_last <= load_message_last;
      source_code <= load_source_code;
      output_code <= load_output_code;
      signed_field <= load_signed;
      swap_field <= load_swap;
      stride <= load_stride;
      contiguous <= load_contiguous;
      current <= loaded;
    end else if (emit) begin
      field_message_first <= 1'b0;
      if (!second_valid) begin
        current <= following;
        second <= following_next;
      end else begin
        current <= emit_second ? third : second;
        second <= emit_second ? fourth : third;
      end
    end else if (!second_valid) begin
      second <= following;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= !load;
    end
  end

endmodule
