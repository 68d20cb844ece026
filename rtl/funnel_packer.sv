module funnel_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         convert_valid,
  input  logic [5:0]   convert_count,
  input  logic         convert_last,
  input  logic         convert_error,
  input  logic [255:0] convert_data,

  output logic         pack_write_valid,
  output logic [7:0]   pack_write_slot,
  output logic [255:0] pack_write_data,
  output logic [5:0]   pack_write_count,
  output logic         pack_write_final,
  output logic         pack_write_last,
  input  logic         pack_write_taken
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // line buffers by slot parity
  logic [1:0][255:0] line_buffer;
  logic [7:0]   line_slot;
  logic [4:0]   fill;
  logic         dirty;
  logic         final_pending;
  logic [7:0]   final_slot;
  logic [5:0]   final_count;
  logic         final_last;

  logic [511:0] rotated;
  logic [63:0]  arriving;
  logic [6:0]   total;
  logic         complete;
  logic         spill;
  logic         line_end;
  logic [255:0] current_next;
  logic [255:0] spill_next;
  logic         write_current;

  assign rotated = {256'd0, convert_data} << {fill, 3'b000};
  assign total = {2'd0, fill} + {1'b0, convert_count};
  assign complete = convert_valid && (total >= 7'd32);
  assign spill = convert_valid && (total > 7'd32);
  assign line_end = convert_valid && convert_last;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      arriving[i] = (7'(i) >= {2'd0, fill}) && (7'(i) < total);
    end
    for (int i = 0; i < 32; i++) begin
      if (arriving[i]) begin
        current_next[i * 8 +: 8] = rotated[i * 8 +: 8];
      end else if (fill == 5'd0) begin
        current_next[i * 8 +: 8] = 8'd0;
      end else begin
        current_next[i * 8 +: 8] = line_buffer[line_slot[0]][i * 8 +: 8];
      end
      spill_next[i * 8 +: 8] = arriving[i + 32] ? rotated[(i + 32) * 8 +: 8] : 8'd0;
    end
  end

  // line buffer gates
  for (genvar s = 0; s < 2; s++) begin : g_buffer
    logic buffer_current;
    logic buffer_clock;

    assign buffer_current = (line_slot[0] == 1'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((convert_valid && buffer_current) || (spill && !buffer_current)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      line_buffer[s] <= buffer_current ? current_next : spill_next;
    end
  end

  // finished line first
  assign write_current = !final_pending && dirty;
  assign pack_write_valid = final_pending || dirty;
  assign pack_write_slot = final_pending ? final_slot : line_slot;
  assign pack_write_data = line_buffer[pack_write_slot[0]];
  assign pack_write_count = final_pending ? final_count : {1'b0, fill};
  assign pack_write_final = final_pending;
  assign pack_write_last = final_pending && final_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      line_slot <= 8'd0;
      fill <= 5'd0;
      dirty <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      if (complete || line_end) begin
        final_pending <= 1'b1;
        line_slot <= line_slot + 8'd1;
      end else if (pack_write_taken) begin
        final_pending <= 1'b0;
      end
      if (complete) begin
        fill <= total[4:0];
        dirty <= spill;
      end else if (line_end) begin
        fill <= 5'd0;
        dirty <= 1'b0;
      end else if (convert_valid && (convert_count != 6'd0)) begin
        fill <= total[4:0];
        dirty <= 1'b1;
      end else if (write_current && pack_write_taken) begin
        dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete || line_end) begin
      final_slot <= line_slot;
      final_count <= complete ? 6'd32 : total[5:0];
      final_last <= line_end && (total <= 7'd32);
    end
  end

  // Bytes of a partial line wait at most one extra cycle, behind a finished line or a read.
  logic [1:0] waiting_cycles;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      waiting_cycles <= 2'd0;
    end else if (!dirty || complete || line_end || (write_current && pack_write_taken)) begin
      waiting_cycles <= 2'd0;
    end else if (waiting_cycles != 2'd3) begin
      waiting_cycles <= waiting_cycles + 2'd1;
    end
  end

  packer_final_written: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    final_pending |-> pack_write_taken);

  packer_bytes_written: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    waiting_cycles <= 2'd1);

  packer_one_line_per_slice: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    convert_valid && convert_last |-> total <= 7'd32);

  packer_empty_line_on_error: assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
    convert_valid && convert_last && (total == 7'd0) |-> convert_error);

endmodule
