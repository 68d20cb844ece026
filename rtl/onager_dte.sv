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

endmodule
