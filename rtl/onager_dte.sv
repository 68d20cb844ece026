module onager_dte #(
  parameter int WINDOW_BYTES = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         gin_valid,
  input  logic         gin_last,
  output logic         gin_ready,
  input  logic [255:0] gin_data,
  input  logic [31:0]  gin_be,

  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [63:0]  dsc_data,

  output logic         pkt_valid,
  output logic         pkt_last,
  input  logic         pkt_ready,
  output logic [255:0] pkt_data,
  output logic [31:0]  pkt_be,

  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq
);

  logic                      scan_clock_select;
  logic [3:0]                core_clock_group;
  logic                      fabric_clock;
  logic                      core_reset_n;
  logic                      fabric_reset_n;

  // gather to source staging
  logic                      write_valid;
  logic [7:0]                write_slot;
  logic [255:0]              write_data;
  logic                      write_taken;
  logic                      line_stored;
  logic                      line_drop;
  logic                      message_closed;
  logic                      message_release;

  // descriptor queue and table to sequencer
  logic                      message_valid;
  logic                      message_ready;
  logic [63:0]               message_descriptor;
  logic                      table_read;
  logic [7:0]                table_index;
  logic                      table_read_taken;
  logic [63:0]               table_entry;

  // window
  logic                      window_read_low;
  logic                      window_read_high;
  logic                      window_advance;
  logic [7:0]                window_slot;
  logic [WINDOW_BYTES*8-1:0] window_data;

  // sequencer to crossbar
  logic                      select_valid;
  logic [5:0]                select_count;
  logic                      select_last;
  logic                      select_error;
  logic [191:0]              byte_select;
  logic [191:0]              range_select;
  logic [2:0]                drop_length;
  logic                      drop_swap;
  logic [255:0]              lane_control;

  // crossbar to conversion
  logic                      cross_valid;
  logic [5:0]                cross_count;
  logic                      cross_last;
  logic                      cross_error;
  logic [255:0]              cross_data;
  logic [31:0]               lane_sign;
  logic [31:0]               lane_overflow;
  logic [255:0]              cross_control;

  // conversion to packer
  logic                      convert_valid;
  logic [5:0]                convert_count;
  logic                      convert_last;
  logic                      convert_error;
  logic [255:0]              convert_data;

  // packer to output staging
  logic                      pack_write_valid;
  logic [7:0]                pack_write_slot;
  logic [255:0]              pack_write_data;
  logic [5:0]                pack_write_count;
  logic                      pack_write_final;
  logic                      pack_write_last;
  logic                      pack_write_taken;

  // credits and status
  logic                      line_credit;
  logic                      message_credit;
  logic                      sequencer_busy;
  logic                      range_error_pulse;
  logic                      message_sent_pulse;
  logic                      datapath_busy;
  logic                      queue_busy;
  logic                      control_enable;

  // register access
  logic                      request_toggle;
  logic [9:0]                request_address;
  logic                      request_write;
  logic [31:0]               request_data;
  logic                      acknowledge_toggle;
  logic [31:0]               response_data;
  logic                      interrupt_level;
  logic                      core_reset_request;
  logic                      core_reset_acknowledge;
  logic                      fabric_reset_request;
  logic                      fabric_reset_acknowledge;
  logic                      table_access_start;
  logic                      table_access_write;
  logic                      table_access_high;
  logic [7:0]                table_access_index;
  logic [31:0]               table_access_data;
  logic                      table_access_done;
  logic [31:0]               table_access_read_data;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // clocks
  assign scan_clock_select = test_mode & scan_en;

  clock_mux u_core_clock_mux0 (
    .clock_a   (core_clk),
    .clock_b   (scan_clk0),
    .select    (scan_clock_select),
    .clock_out (core_clock_group[0])
  );

  clock_mux u_core_clock_mux1 (
    .clock_a   (core_clk),
    .clock_b   (scan_clk1),
    .select    (scan_clock_select),
    .clock_out (core_clock_group[1])
  );

  clock_mux u_core_clock_mux2 (
    .clock_a   (core_clk),
    .clock_b   (scan_clk2),
    .select    (scan_clock_select),
    .clock_out (core_clock_group[2])
  );

  clock_mux u_core_clock_mux3 (
    .clock_a   (core_clk),
    .clock_b   (scan_clk3),
    .select    (scan_clock_select),
    .clock_out (core_clock_group[3])
  );

  clock_mux u_fabric_clock_mux (
    .clock_a   (hclk),
    .clock_b   (scan_clk0),
    .select    (scan_clock_select),
    .clock_out (fabric_clock)
  );

  // resets
  reset_sync u_core_reset_sync (
    .clk         (core_clock_group[0]),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (fabric_clock),
    .reset_in_n  (hresetn),
    .reset_out_n (fabric_reset_n)
  );

  // fabric domain
  ahb_registers u_ahb_registers (
    .clk                      (fabric_clock),
    .rst_n                    (fabric_reset_n),
    .hsel                     (hsel),
    .haddr                    (haddr),
    .htrans                   (htrans),
    .hwrite                   (hwrite),
    .hsize                    (hsize),
    .hwdata                   (hwdata),
    .hready                   (hready),
    .hreadyout                (hreadyout),
    .hresp                    (hresp),
    .hrdata                   (hrdata),
    .irq                      (irq),
    .request_toggle           (request_toggle),
    .request_address          (request_address),
    .request_write            (request_write),
    .request_data             (request_data),
    .acknowledge_toggle       (acknowledge_toggle),
    .response_data            (response_data),
    .interrupt_level          (interrupt_level),
    .fabric_reset_request     (fabric_reset_request),
    .fabric_reset_acknowledge (fabric_reset_acknowledge),
    .core_reset_request       (core_reset_request),
    .core_reset_acknowledge   (core_reset_acknowledge)
  );

  // group 0
  register_block u_register_block (
    .clk                      (core_clock_group[0]),
    .rst_n                    (core_reset_n),
    .request_toggle           (request_toggle),
    .request_address          (request_address),
    .request_write            (request_write),
    .request_data             (request_data),
    .acknowledge_toggle       (acknowledge_toggle),
    .response_data            (response_data),
    .interrupt_level          (interrupt_level),
    .core_reset_request       (core_reset_request),
    .core_reset_acknowledge   (core_reset_acknowledge),
    .fabric_reset_request     (fabric_reset_request),
    .fabric_reset_acknowledge (fabric_reset_acknowledge),
    .control_enable           (control_enable),
    .range_error_pulse        (range_error_pulse),
    .message_sent_pulse       (message_sent_pulse),
    .datapath_busy            (datapath_busy),
    .queue_busy               (queue_busy),
    .table_access_start       (table_access_start),
    .table_access_write       (table_access_write),
    .table_access_high        (table_access_high),
    .table_access_index       (table_access_index),
    .table_access_data        (table_access_data),
    .table_access_done        (table_access_done),
    .table_access_read_data   (table_access_read_data)
  );

  descriptor_queue u_descriptor_queue (
    .clk                (core_clock_group[0]),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .dsc_valid          (dsc_valid),
    .dsc_ready          (dsc_ready),
    .dsc_data           (dsc_data),
    .control_enable     (control_enable),
    .queue_busy         (queue_busy),
    .message_valid      (message_valid),
    .message_ready      (message_ready),
    .message_descriptor (message_descriptor)
  );

  gather_input u_gather_input (
    .clk             (core_clock_group[0]),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .gin_valid       (gin_valid),
    .gin_last        (gin_last),
    .gin_data        (gin_data),
    .gin_be          (gin_be),
    .gin_ready       (gin_ready),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .write_taken     (write_taken),
    .line_stored     (line_stored),
    .line_drop       (line_drop),
    .message_closed  (message_closed),
    .message_release (message_release)
  );

  // group 1
  source_staging #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_source_staging (
    .clk              (core_clock_group[1]),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .write_taken      (write_taken),
    .window_read_low  (window_read_low),
    .window_read_high (window_read_high),
    .window_advance   (window_advance),
    .window_slot      (window_slot),
    .window_data      (window_data)
  );

  // group 2
  descriptor_sequencer #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_descriptor_sequencer (
    .clk                (core_clock_group[2]),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .message_valid      (message_valid),
    .message_ready      (message_ready),
    .message_descriptor (message_descriptor),
    .table_read         (table_read),
    .table_index        (table_index),
    .table_read_taken   (table_read_taken),
    .table_entry        (table_entry),
    .line_stored        (line_stored),
    .message_closed     (message_closed),
    .message_release    (message_release),
    .window_read_low    (window_read_low),
    .window_read_high   (window_read_high),
    .window_advance     (window_advance),
    .window_slot        (window_slot),
    .select_valid       (select_valid),
    .select_count       (select_count),
    .select_last        (select_last),
    .select_error       (select_error),
    .byte_select        (byte_select),
    .range_select       (range_select),
    .drop_length        (drop_length),
    .drop_swap          (drop_swap),
    .lane_control       (lane_control),
    .line_credit        (line_credit),
    .message_credit     (message_credit),
    .range_error_pulse  (range_error_pulse),
    .sequencer_busy     (sequencer_busy)
  );

  datatype_table u_datatype_table (
    .clk                    (core_clock_group[2]),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .table_read             (table_read),
    .table_index            (table_index),
    .table_read_taken       (table_read_taken),
    .table_entry            (table_entry),
    .table_access_start     (table_access_start),
    .table_access_write     (table_access_write),
    .table_access_high      (table_access_high),
    .table_access_index     (table_access_index),
    .table_access_data      (table_access_data),
    .table_access_done      (table_access_done),
    .table_access_read_data (table_access_read_data)
  );

  byte_crossbar #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_byte_crossbar (
    .clk           (core_clock_group[2]),
    .rst_n         (core_reset_n),
    .window_data   (window_data),
    .select_valid  (select_valid),
    .select_count  (select_count),
    .select_last   (select_last),
    .select_error  (select_error),
    .byte_select   (byte_select),
    .range_select  (range_select),
    .drop_length   (drop_length),
    .drop_swap     (drop_swap),
    .lane_control  (lane_control),
    .cross_valid   (cross_valid),
    .cross_count   (cross_count),
    .cross_last    (cross_last),
    .cross_error   (cross_error),
    .cross_data    (cross_data),
    .lane_sign     (lane_sign),
    .lane_overflow (lane_overflow),
    .cross_control (cross_control)
  );

  // group 3
  conversion_lanes u_conversion_lanes (
    .clk           (core_clock_group[3]),
    .rst_n         (core_reset_n),
    .cross_valid   (cross_valid),
    .cross_count   (cross_count),
    .cross_last    (cross_last),
    .cross_error   (cross_error),
    .cross_data    (cross_data),
    .lane_sign     (lane_sign),
    .lane_overflow (lane_overflow),
    .cross_control (cross_control),
    .convert_valid (convert_valid),
    .convert_count (convert_count),
    .convert_last  (convert_last),
    .convert_error (convert_error),
    .convert_data  (convert_data)
  );

  funnel_packer u_funnel_packer (
    .clk              (core_clock_group[3]),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .convert_valid    (convert_valid),
    .convert_count    (convert_count),
    .convert_last     (convert_last),
    .convert_error    (convert_error),
    .convert_data     (convert_data),
    .pack_write_valid (pack_write_valid),
    .pack_write_slot  (pack_write_slot),
    .pack_write_data  (pack_write_data),
    .pack_write_count (pack_write_count),
    .pack_write_final (pack_write_final),
    .pack_write_last  (pack_write_last),
    .pack_write_taken (pack_write_taken)
  );

  output_staging u_output_staging (
    .clk                (core_clock_group[3]),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .pack_write_valid   (pack_write_valid),
    .pack_write_slot    (pack_write_slot),
    .pack_write_data    (pack_write_data),
    .pack_write_count   (pack_write_count),
    .pack_write_final   (pack_write_final),
    .pack_write_last    (pack_write_last),
    .pack_write_taken   (pack_write_taken),
    .pkt_valid          (pkt_valid),
    .pkt_last           (pkt_last),
    .pkt_data           (pkt_data),
    .pkt_be             (pkt_be),
    .pkt_ready          (pkt_ready),
    .line_credit        (line_credit),
    .message_credit     (message_credit),
    .sequencer_busy     (sequencer_busy),
    .message_sent_pulse (message_sent_pulse),
    .datapath_busy      (datapath_busy)
  );

  // gather latency to output staging
  // Simulation check of Onager-DTE interface, Rate and latency. Nothing but assertions reads
  // these registers, so synthesis removes them.
  //
  // A slice waits for a line when it reads that line from source staging in the cycle after
  // line_stored shows it, so it could not be issued before the line was stored and issued in the
  // first cycle it could. Its dependency is the latest accepted line among those read by its
  // message so far. A slice issued in the next cycle with the same dependency, and no message end
  // between, continues the wait. Bytes of such slices are judged at their first write into output
  // staging, if pkt_ready was high in every cycle from the acceptance on. The bound grows by one
  // for each further packet line that the same gather line reaches, and by one for the bytes and
  // line of a message that ends with a range error. These rules rest on the sequencer issuing a
  // slice in the cycle that line_stored rises and registering its window read once.
  localparam int LATENCY_BOUND = 10;

  logic        latency_reset_n;
  logic        latency_enable;
  logic [31:0] latency_cycle;

  always_ff @(posedge core_clock_group[0]) begin
    latency_reset_n <= core_reset_n;
  end

  assign latency_enable = latency_reset_n && !test_mode;

  always_ff @(posedge core_clock_group[0]) begin
    if (!latency_enable) begin
      latency_cycle <= 32'd0;
    end else begin
      latency_cycle <= latency_cycle + 32'd1;
    end
  end

  // acceptance stamps by message and line
  logic [15:0] accept_message;
  logic [15:0] accept_line;
  logic [3:0]  accept_write;
  logic [15:0] accept_tag_message [16];
  logic [15:0] accept_tag_line [16];
  logic [31:0] accept_cycle [16];
  logic        accept_valid [16];

  always_ff @(posedge core_clock_group[0]) begin
    if (!latency_enable) begin
      accept_message <= 16'd0;
      accept_line <= 16'd0;
      accept_write <= 4'd0;
      for (int i = 0; i < 16; i++) begin
        accept_valid[i] <= 1'b0;
      end
    end else if (gin_valid && gin_ready) begin
      accept_valid[accept_write] <= 1'b1;
      accept_tag_message[accept_write] <= accept_message;
      accept_tag_line[accept_write] <= accept_line;
      accept_cycle[accept_write] <= latency_cycle;
      accept_write <= accept_write + 4'd1;
      if (gin_last) begin
        accept_message <= accept_message + 16'd1;
        accept_line <= 16'd0;
      end else begin
        accept_line <= accept_line + 16'd1;
      end
    end
  end

  // Stored lines are a prefix of the lines of their message, and the rest are dropped, so a
  // stored line is found by its message and its place among the stored lines.
  logic [15:0] store_message;
  logic [15:0] store_line;
  logic [7:0]  store_slot;
  logic        store_found;
  logic [31:0] store_cycle;
  logic [31:0] slot_accept_cycle [256];
  logic        slot_clear [256];
  logic [31:0] left_cycle;
  logic        line_dropped;
  logic        visible;
  logic [7:0]  visible_slot;
  logic        read_first_low;
  logic        read_first_high;
  logic [1:0]  hold_count;
  logic [1:0]  stored_holds;

  always_comb begin
    store_found = 1'b0;
    store_cycle = 32'd0;
    for (int i = 0; i < 16; i++) begin
      if (accept_valid[i] && (accept_tag_message[i] == store_message) && (accept_tag_line[i] == store_line)) begin
        store_found = 1'b1;
        store_cycle = accept_cycle[i];
      end
    end
  end

  always_ff @(posedge core_clock_group[0]) begin
    if (!latency_enable) begin
      store_message <= 16'd0;
      store_line <= 16'd0;
      store_slot <= 8'd0;
      visible <= 1'b0;
      left_cycle <= 32'd0;
      line_dropped <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      // a line is clear if the line before it, stored or dropped, left the gather queue by its acceptance
      if (line_stored) begin
        slot_accept_cycle[store_slot] <= store_cycle;
        slot_clear[store_slot] <= (left_cycle <= store_cycle + 32'd1) && (stored_holds <= 2'd1);
        store_slot <= store_slot + 8'd1;
      end
      if (line_stored || line_dropped) begin
        left_cycle <= latency_cycle;
      end
      line_dropped <= line_drop;
      if (message_closed) begin
        store_message <= store_message + 16'd1;
        store_line <= 16'd0;
      end else if (line_stored) begin
        store_line <= store_line + 16'd1;
      end
      visible <= line_stored;
      visible_slot <= store_slot;
      if (write_valid && write_taken) begin
        hold_count <= 2'd0;
        stored_holds <= hold_count;
      end else if (line_drop) begin
        hold_count <= 2'd0;
      end else if (write_valid && (hold_count != 2'd3)) begin
        hold_count <= hold_count + 2'd1;
      end
    end
  end

  // a waiting slice reads its line in the cycle after line_stored
  assign read_first_low = window_read_low && visible && (window_slot == visible_slot);
  assign read_first_high = window_read_high && visible && (8'(window_slot + 8'd1) == visible_slot);

  // window copy, loaded in the same cycles as the window registers
  logic        load_low;
  logic        load_high;
  logic        shift_low;
  logic [31:0] pending_low_cycle;
  logic [31:0] pending_high_cycle;
  logic        pending_low_waited;
  logic        pending_high_waited;
  logic [31:0] window_low_cycle;
  logic [31:0] window_high_cycle;
  logic        window_low_waited;
  logic        window_high_waited;

  always_ff @(posedge core_clock_group[1]) begin
    if (!latency_enable) begin
      load_low <= 1'b0;
      load_high <= 1'b0;
      shift_low <= 1'b0;
      window_low_waited <= 1'b0;
      window_high_waited <= 1'b0;
    end else begin
      load_low <= window_read_low;
      load_high <= window_read_high;
      shift_low <= window_advance;
      pending_low_cycle <= slot_accept_cycle[window_slot];
      pending_high_cycle <= slot_accept_cycle[8'(window_slot + 8'd1)];
      pending_low_waited <= read_first_low && slot_clear[window_slot];
      pending_high_waited <= read_first_high && slot_clear[8'(window_slot + 8'd1)];
      if (load_low) begin
        window_low_cycle <= pending_low_cycle;
        window_low_waited <= pending_low_waited;
      end else if (shift_low) begin
        window_low_cycle <= window_high_cycle;
        window_low_waited <= window_high_waited && !select_valid;
      end else if (select_valid) begin
        window_low_waited <= 1'b0;
      end
      if (load_high) begin
        window_high_cycle <= pending_high_cycle;
        window_high_waited <= pending_high_waited;
      end else if (select_valid) begin
        window_high_waited <= 1'b0;
      end
    end
  end

  // slice dependency and wait
  logic        slice_high;
  logic [31:0] slice_cycle;
  logic        slice_waited;
  logic        slice_continues;
  logic        slice_judged;
  logic [31:0] message_cycle;
  logic        previous_select;
  logic        previous_judged;
  logic        previous_end;
  logic        previous_full;
  logic [31:0] previous_cycle;

  always_comb begin
    slice_high = 1'b0;
    for (int k = 0; k < 32; k++) begin
      if (6'(k) < select_count) begin
        slice_high = slice_high || (byte_select[k * 6 +: 6] >= 6'd32)
                     || ((drop_length != 3'd0) && ((7'(range_select[k * 6 +: 6]) + 7'(drop_length)) >= 7'd32));
      end
    end
    slice_cycle = message_cycle;
    if ((select_count != 6'd0) && (window_low_cycle > slice_cycle)) begin
      slice_cycle = window_low_cycle;
    end
    if (slice_high && (window_high_cycle > slice_cycle)) begin
      slice_cycle = window_high_cycle;
    end
  end

  assign slice_waited = (select_count != 6'd0)
                        && ((window_low_waited && (window_low_cycle == slice_cycle))
                            || (slice_high && window_high_waited && (window_high_cycle == slice_cycle)));
  assign slice_continues = previous_select && previous_judged && previous_full && !previous_end
                           && (previous_cycle == slice_cycle);
  assign slice_judged = slice_waited || slice_continues;

  always_ff @(posedge core_clock_group[2]) begin
    if (!latency_enable) begin
      message_cycle <= 32'd0;
      previous_select <= 1'b0;
      previous_judged <= 1'b0;
      previous_end <= 1'b0;
      previous_full <= 1'b0;
      previous_cycle <= 32'd0;
    end else begin
      previous_select <= select_valid;
      if (select_valid) begin
        message_cycle <= (select_last || select_error) ? 32'd0 : slice_cycle;
        previous_judged <= slice_judged;
        previous_end <= select_last || select_error;
        previous_full <= (select_count == 6'd32);
        previous_cycle <= slice_cycle;
      end
    end
  end

  // slices in order through the crossbar and the lanes
  logic [1:0]  flight_write;
  logic [1:0]  flight_read;
  logic [2:0]  flight_count;
  logic        flight_judged [4];
  logic [31:0] flight_cycle [4];

  always_ff @(posedge core_clock_group[3]) begin
    if (!latency_enable) begin
      flight_write <= 2'd0;
      flight_read <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      if (select_valid) begin
        flight_judged[flight_write] <= slice_judged;
        flight_cycle[flight_write] <= slice_cycle;
        flight_write <= flight_write + 2'd1;
      end
      if (convert_valid) begin
        flight_read <= flight_read + 2'd1;
      end
      flight_count <= flight_count + {2'd0, select_valid} - {2'd0, convert_valid};
    end
  end

  // bytes waiting in the packer's two line buffers
  logic [4:0]  pack_fill;
  logic [7:0]  pack_line;
  logic [6:0]  pack_total;
  logic [31:0] run_cycle;
  logic [7:0]  run_line;
  logic [31:0] arrive_base;
  logic [7:0]  arrive_first_line;
  logic        unwritten [2];
  logic [31:0] unwritten_cycle [2];
  logic [31:0] unwritten_base [2];
  logic        written;
  logic        written_judged;
  logic [31:0] written_latency;
  logic [31:0] written_accept_cycle;
  logic [31:0] latency_worst;
  logic [31:0] ready_low_cycle;
  logic        arrive_judged;

  assign pack_total = {2'd0, pack_fill} + {1'b0, convert_count};
  assign arrive_judged = convert_valid && flight_judged[flight_read] && (convert_count != 6'd0);
  assign arrive_first_line = (flight_cycle[flight_read] == run_cycle) ? run_line : pack_line;
  assign arrive_base = flight_cycle[flight_read] + {31'd0, convert_error};
  assign written = pack_write_valid && pack_write_taken;
  assign written_judged = written && unwritten[pack_write_slot[0]]
                          && (ready_low_cycle < unwritten_cycle[pack_write_slot[0]]);
  assign written_latency = latency_cycle - unwritten_base[pack_write_slot[0]];
  assign written_accept_cycle = unwritten_cycle[pack_write_slot[0]];

  always_ff @(posedge core_clock_group[3]) begin
    if (!latency_enable) begin
      pack_fill <= 5'd0;
      pack_line <= 8'd0;
      run_cycle <= 32'd0;
      run_line <= 8'd0;
      unwritten[0] <= 1'b0;
      unwritten[1] <= 1'b0;
      latency_worst <= 32'd0;
      ready_low_cycle <= latency_cycle;
    end else begin
      if (!pkt_ready) begin
        ready_low_cycle <= latency_cycle;
      end
      if (written_judged && (written_latency > latency_worst)) begin
        latency_worst <= written_latency;
      end
      if (written) begin
        unwritten[pack_write_slot[0]] <= 1'b0;
      end
      if (convert_valid) begin
        if (pack_total >= 7'd32) begin
          pack_fill <= pack_total[4:0];
        end else if (convert_last) begin
          pack_fill <= 5'd0;
        end else begin
          pack_fill <= pack_total[4:0];
        end
        if ((pack_total >= 7'd32) || convert_last) begin
          pack_line <= pack_line + 8'd1;
        end
      end
      // line counts wrap at 256, so their difference is taken at 8 bits
      if (arrive_judged) begin
        run_cycle <= flight_cycle[flight_read];
        run_line <= arrive_first_line;
        if (!unwritten[pack_line[0]] || (written && (pack_write_slot[0] == pack_line[0]))
            || (arrive_base + 32'(8'(pack_line - arrive_first_line)) < unwritten_base[pack_line[0]])) begin
          unwritten[pack_line[0]] <= 1'b1;
          unwritten_cycle[pack_line[0]] <= flight_cycle[flight_read];
          unwritten_base[pack_line[0]] <= arrive_base + 32'(8'(pack_line - arrive_first_line));
        end
        if (pack_total > 7'd32) begin
          unwritten[!pack_line[0]] <= 1'b1;
          unwritten_cycle[!pack_line[0]] <= flight_cycle[flight_read];
          unwritten_base[!pack_line[0]] <= arrive_base + 32'(8'(pack_line - arrive_first_line)) + 32'd1;
        end
      end else if (convert_valid && convert_error && unwritten[pack_line[0]]
                   && !(written && (pack_write_slot[0] == pack_line[0]))) begin
        unwritten_base[pack_line[0]] <= unwritten_base[pack_line[0]] + 32'd1;
      end
    end
  end

  latency_line_stamped: assert property (@(posedge core_clock_group[0]) disable iff (latency_enable !== 1'b1)
    line_stored |-> store_found)
    else $error("latency check: line stored in slot %0d has no acceptance stamp", $sampled(store_slot));

  latency_slices_in_order: assert property (@(posedge core_clock_group[3]) disable iff (latency_enable !== 1'b1)
    convert_valid |-> flight_count != 3'd0)
    else $error("latency check: a converted slice without a selected one");

  latency_packer_line: assert property (@(posedge core_clock_group[3]) disable iff (latency_enable !== 1'b1)
    pack_write_valid && !pack_write_final |-> pack_write_slot == pack_line)
    else $error("latency check: partial write of slot %0d while the packer fills line %0d", $sampled(pack_write_slot),
                $sampled(pack_line));

  latency_to_staging: assert property (@(posedge core_clock_group[3]) disable iff (latency_enable !== 1'b1)
    written_judged |-> written_latency <= 32'(LATENCY_BOUND))
    else $error("latency check: output staging slot %0d written %0d cycles after the gather line accepted in cycle %0d, bound %0d",
                $sampled(pack_write_slot), $sampled(written_latency), $sampled(written_accept_cycle), LATENCY_BOUND);

  // each new worst figure is printed for the run record
  always_ff @(posedge core_clock_group[3]) begin
    if ((latency_enable === 1'b1) && written_judged && (written_latency > latency_worst)) begin
      latency_worst_report: assert (written_latency <= 32'(LATENCY_BOUND))
        $display("latency check: worst %0d cycles from a gather line to output staging, bound %0d",
                 written_latency, LATENCY_BOUND);
    end
  end

endmodule
