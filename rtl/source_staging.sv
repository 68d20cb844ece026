module source_staging #(
  parameter int WINDOW_BYTES = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic [7:0]                  write_slot,
  input  logic [255:0]                write_data,
  output logic                        write_taken,

  input  logic                        window_read_low,
  input  logic                        window_read_high,
  input  logic                        window_advance,
  input  logic [7:0]                  window_slot,

  output logic [WINDOW_BYTES*8-1:0]   window_data
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // window reads win their banks
  logic [7:0]   high_slot;
  logic [1:0]   low_bank;
  logic [1:0]   high_bank;
  logic [1:0]   write_bank;
  logic [3:0]   bank_read_low;
  logic [3:0]   bank_read_high;
  logic [3:0]   bank_write;
  logic [3:0]   bank_enable;
  logic [5:0]   bank_address [4];
  logic [255:0] bank_rdata [4];

  assign high_slot = window_slot + 8'd1;
  assign low_bank = window_slot[1:0];
  assign high_bank = high_slot[1:0];
  assign write_bank = write_slot[1:0];
  assign write_taken = write_valid && !(window_read_low && (low_bank == write_bank))
                                   && !(window_read_high && (high_bank == write_bank));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_low[b] = window_read_low && (low_bank == 2'(b));
      bank_read_high[b] = window_read_high && (high_bank == 2'(b));
      bank_write[b] = write_taken && (write_bank == 2'(b));
      bank_enable[b] = bank_read_low[b] || bank_read_high[b] || bank_write[b];
      if (bank_read_low[b]) begin
        bank_address[b] = window_slot[7:2];
      end else if (bank_read_high[b]) begin
        bank_address[b] = high_slot[7:2];
      end else begin
        bank_address[b] = write_slot[7:2];
      end
    end
  end

  sram_64x256 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_enable[0]),
    .we(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(write_data),
    .rdata(bank_rdata[0])
  );

  sram_64x256 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_enable[1]),
    .we(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(write_data),
    .rdata(bank_rdata[1])
  );

  sram_64x256 u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_enable[2]),
    .we(bank_write[2]),
    .addr(bank_address[2]),
    .wdata(write_data),
    .rdata(bank_rdata[2])
  );

  sram_64x256 u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_enable[3]),
    .we(bank_write[3]),
    .addr(bank_address[3]),
    .wdata(write_data),
    .rdata(bank_rdata[3])
  );

  // window registers
  logic                 load_low;
  logic                 load_high;
  logic                 shift_low;
  logic [1:0]           load_low_bank;
  logic [1:0]           load_high_bank;
  logic [255:0]         window_low;
  logic [255:0]         window_high;
  logic                 window_low_clock;
  logic                 window_high_clock;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      load_low <= 1'b0;
      load_high <= 1'b0;
      shift_low <= 1'b0;
    end else begin
      load_low <= window_read_low;
      load_high <= window_read_high;
      shift_low <= window_advance;
    end
  end

  always_ff @(posedge clk) begin
    load_low_bank <= low_bank;
    load_high_bank <= high_bank;
  end

  clock_gate u_window_low_gate (
    .clk         (clk),
    .enable      (load_low || shift_low),
    .test_enable (scan_en),
    .gated_clk   (window_low_clock)
  );

  clock_gate u_window_high_gate (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (window_high_clock)
  );

  // The macro output holds a line for one cycle only, so it is captured then.
  always_ff @(posedge window_low_clock) begin
    window_low <= load_low ? bank_rdata[load_low_bank] : window_high;
  end

  always_ff @(posedge window_high_clock) begin
    window_high <= bank_rdata[load_high_bank];
  end

  assign window_data = {window_high[(WINDOW_BYTES - 32) * 8 - 1:0], window_low};

endmodule
