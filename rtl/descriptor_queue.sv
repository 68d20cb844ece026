module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [63:0] dsc_data,

  input  logic        control_enable,
  output logic        queue_busy,

  output logic        message_valid,
  input  logic        message_ready,
  output logic [63:0] message_descriptor
);

  localparam int DEPTH = 4;

  logic        unit_reset;
  logic        input_valid;
  logic [63:0] input_descriptor;
  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  entry_count;
  logic [2:0]  entry_count_next;
  logic        accept;
  logic        push;
  logic        pop;

  always_ff @(posedge clk) begin
    unit_reset <= ~rst_n;
  end

  // port register, so the pins do not fan out to every entry
  assign accept = dsc_valid & dsc_ready;

  always_ff @(posedge clk) begin
    input_descriptor <= dsc_data;
  end

  assign push = input_valid;
  assign pop = message_valid & message_ready;

  always_comb begin
    entry_count_next = entry_count;
    if (push && !pop) begin
      entry_count_next = entry_count + 1'b1;
    end else if (pop && !push) begin
      entry_count_next = entry_count - 1'b1;
    end
  end

  // entry gates
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[k] <= input_descriptor;
    end
  end

  // Ready counts the descriptor in the port register too, and it allows for no pop,
  // so the four entries never overflow.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      input_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      dsc_ready <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      input_valid <= accept;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      entry_count <= entry_count_next;
      dsc_ready <= control_enable & ((entry_count_next + {2'd0, accept}) < 3'(DEPTH));
      message_valid <= entry_count_next != 3'd0;
    end
  end

  assign message_descriptor = entry[read_pointer];
  assign queue_busy = input_valid | message_valid;

  descriptor_push_has_room: assert property (@(posedge clk) disable iff (unit_reset)
    push |-> entry_count < 3'(DEPTH));

endmodule
