module gather_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         gin_valid,
  input  logic         gin_last,
  input  logic [255:0] gin_data,
  input  logic [31:0]  gin_be,
  output logic         gin_ready,

  output logic         write_valid,
  output logic [7:0]   write_slot,
  output logic [255:0] write_data,
  input  logic         write_taken,

  output logic         line_stored,
  output logic         line_drop,
  output logic         message_closed,
  input  logic         message_release
);

  localparam int QUEUE_DEPTH = 3;
  localparam int CLOSED_DEPTH = 8;
  localparam int SLOTS = 256;

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // port registers
  logic         pin_valid;
  logic [255:0] pin_data;
  logic [31:0]  pin_be;
  logic         pin_last;
  logic         pin_load;
  logic [255:0] pin_masked;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pin_valid <= 1'b0;
    end else if (pin_load) begin
      pin_valid <= gin_valid && gin_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_load) begin
      pin_data <= gin_data;
      pin_be <= gin_be;
      pin_last <= gin_last;
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_mask
    assign pin_masked[k * 8 +: 8] = pin_be[k] ? pin_data[k * 8 +: 8] : 8'd0;
  end

  // gather queue
  logic [QUEUE_DEPTH-1:0][255:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [1:0]   queue_count;
  logic         head_from_queue;
  logic         head_valid;
  logic         head_last;
  logic         queue_push;
  logic         queue_pop;

  assign head_from_queue = (queue_count != 2'd0);
  assign head_valid = head_from_queue || pin_valid;
  assign head_last = head_from_queue ? queue_last[queue_read] : pin_last;
  assign write_data = head_from_queue ? queue_data[queue_read] : pin_masked;

  // line placement and message bookkeeping
  logic [8:0]        write_pointer;
  logic [8:0]        free_pointer;
  logic [8:0]        line_index;
  logic signed [4:0] release_lead;
  logic [8:0]        closed_end [CLOSED_DEPTH];
  logic [3:0]        closed_occupancy;
  logic              drop;
  logic              close_blocked;
  logic              leave;
  logic              stored;
  logic              closing;
  logic [8:0]        write_pointer_after;
  logic signed [4:0] lead_after_close;
  logic              closed_push;
  logic              closed_pop;
  logic              closed_shift;
  logic              closed_store;
  logic [8:0]        closed_head;
  logic              free_update;
  logic [8:0]        free_value;
  logic [8:0]        used_after;
  logic [2:0]        occupancy;
  logic [2:0]        occupancy_after;

  assign drop = (release_lead > 5'sd0) || line_index[8];
  assign close_blocked = head_last && (release_lead <= -5'sd8);
  assign write_valid = head_valid && !drop && !close_blocked;
  assign write_slot = write_pointer[7:0];
  assign leave = head_valid && !close_blocked && (drop || write_taken);
  assign stored = leave && !drop;
  assign line_drop = leave && drop;
  assign closing = leave && head_last;
  assign write_pointer_after = write_pointer + {8'd0, stored};
  assign lead_after_close = release_lead - (closing ? 5'sd1 : 5'sd0);
  assign closed_occupancy = (release_lead < 5'sd0) ? 4'(-release_lead) : 4'd0;
  assign closed_push = closing && (release_lead <= 5'sd0);
  assign closed_pop = message_release && (lead_after_close < 5'sd0);
  assign closed_shift = closed_pop && (closed_occupancy != 4'd0);
  assign closed_store = closed_push && !(closed_pop && (closed_occupancy == 4'd0));
  assign closed_head = (closed_occupancy == 4'd0) ? write_pointer_after : closed_end[0];
  assign free_update = message_release && (lead_after_close <= 5'sd0);
  assign free_value = closed_pop ? closed_head : write_pointer_after;

  // The port register and the queue data do not wait for the bank arbitration. The pin line is
  // copied into the next queue entry and counted there only if it did not leave at once.
  assign queue_pop = head_from_queue && leave;
  assign queue_push = pin_valid && (queue_count != 2'(QUEUE_DEPTH)) && !(!head_from_queue && leave);
  assign pin_load = !pin_valid || (queue_count != 2'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
    end
  end

  // queue entry gates
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid && (queue_count != 2'(QUEUE_DEPTH)) && (queue_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue_data[i] <= pin_masked;
      queue_last[i] <= pin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_pointer <= 9'd0;
      free_pointer <= 9'd0;
      line_index <= 9'd0;
      release_lead <= 5'sd0;
      line_stored <= 1'b0;
      message_closed <= 1'b0;
    end else begin
      write_pointer <= write_pointer_after;
      if (free_update) begin
        free_pointer <= free_value;
      end
      if (closing) begin
        line_index <= 9'd0;
      end else if (leave && !line_index[8]) begin
        line_index <= line_index + 9'd1;
      end
      release_lead <= lead_after_close + (message_release ? 5'sd1 : 5'sd0);
      line_stored <= stored;
      message_closed <= closing;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLOSED_DEPTH; i++) begin
      if (closed_shift && (i < CLOSED_DEPTH - 1)) begin
        closed_end[i] <= closed_end[(i + 1) % CLOSED_DEPTH];
      end
      if (closed_store && ((closed_occupancy - {3'd0, closed_shift}) == 4'(i))) begin
        closed_end[i] <= write_pointer_after;
      end
    end
  end

  // ready for two more lines
  assign occupancy = {2'd0, pin_valid} + {1'b0, queue_count};
  assign occupancy_after = occupancy + {2'd0, gin_ready} - {2'd0, leave};
  assign used_after = write_pointer_after - (free_update ? free_value : free_pointer);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      gin_ready <= 1'b0;
    end else begin
      gin_ready <= (occupancy_after <= 3'(QUEUE_DEPTH))
                   && ({1'b0, used_after} + {7'd0, occupancy_after} < 10'(SLOTS));
    end
  end

  gather_accept_has_room: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    gin_valid && gin_ready |-> pin_load);

  gather_queue_kept: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    queue_push |-> queue_count < 2'(QUEUE_DEPTH));

endmodule
