`timescale 1ns/1ps

module reset_state_tb;

  localparam real CORE_PERIOD = 0.888;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real FABRIC_OFFSET = 0.3;
  localparam int CORE_CYCLES = 256;
  localparam int FABRIC_CYCLES = 128;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic hclk = 0;
  logic hresetn = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic scan_clk0 = 0;
  logic scan_clk1 = 0;
  logic scan_clk2 = 0;
  logic scan_clk3 = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic gin_valid = 0;
  wire gin_ready;
  logic [255:0] gin_data = '0;
  logic [31:0] gin_be = '0;
  logic gin_last = 0;
  logic dsc_valid = 0;
  wire dsc_ready;
  logic [63:0] dsc_data = '0;
  wire pkt_valid;
  logic pkt_ready = 1;
  wire [255:0] pkt_data;
  wire [31:0] pkt_be;
  wire pkt_last;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  onager_dte dut (.*);

  // judged outputs
  // Every valid, ready, response and interrupt output. Names, clocks and bits
  // share one index, and bit 0 is gin_ready. The other outputs carry data.
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"gin_ready", "dsc_ready", "pkt_valid", "hreadyout", "hresp", "irq"};
  localparam bit ON_FABRIC_CLOCK [CONTROLS] = '{0, 0, 0, 1, 1, 1};
  wire [CONTROLS-1:0] controls = {irq, hresp, hreadyout, pkt_valid, dsc_ready, gin_ready};

  // clocks

  initial forever begin
    #(CORE_PERIOD / 2) core_clk = 1;
    #(CORE_PERIOD / 2) core_clk = 0;
  end

  initial begin
    #FABRIC_OFFSET;
    forever begin
      #(FABRIC_PERIOD / 2) hclk = 1;
      #(FABRIC_PERIOD / 2) hclk = 0;
    end
  end

  // resets and sampling
  // The power-up reset holds both resets for POWER_UP_EDGES edges of each clock, as
  // Onager-DTE interface, Resets, requires. Each reset is then asserted alone for the
  // shortest time allowed, with the other domain running, and the outputs are judged
  // after every release. +power_up_edges=N changes the power-up length.

  localparam int SHORT_EDGES = 4;
  int power_up_edges = 16;
  int bad_samples [CONTROLS];
  int first_bad [CONTROLS];
  logic final_value [CONTROLS];
  int errors;

  task automatic hold_reset(bit fabric, int edges);
    if (fabric) hresetn = 0;
    else core_rst_n = 0;
    repeat (edges) begin
      if (fabric) @(posedge hclk);
      else @(posedge core_clk);
    end
    if (fabric) @(negedge hclk);
    else @(negedge core_clk);
    if (fabric) hresetn = 1;
    else core_rst_n = 1;
    $display("%s released at %0.3f ns, after %0d rising edges of %s", fabric ? "hresetn" : "core_rst_n",
             $realtime, edges, fabric ? "hclk" : "core_clk");
  endtask

  task automatic sample_domain(bit fabric);
    int cycles = fabric ? FABRIC_CYCLES : CORE_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) @(negedge hclk);
      else @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (ON_FABRIC_CLOCK[index] != fabric) continue;
        final_value[index] = controls[index];
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (bad_samples[index] == 0) first_bad[index] = cycle;
          bad_samples[index]++;
        end
      end
    end
  endtask

  task automatic judge(string phase);
    int phase_errors = 0;
    $display("after %s", phase);
    $display("%10s %9s %8s %8s %10s %6s", "output", "clock", "samples", "unknown", "first bad", "final");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%10s %9s %8d %8d %10s %6s", CONTROL_NAMES[index], ON_FABRIC_CLOCK[index] ? "hclk" : "core_clk",
               ON_FABRIC_CLOCK[index] ? FABRIC_CYCLES : CORE_CYCLES, bad_samples[index],
               bad_samples[index] ? $sformatf("cycle %0d", first_bad[index]) : "-", $sformatf("%b", final_value[index]));
      if (bad_samples[index]) begin
        phase_errors++;
        $display("RESET X ERROR %s is unknown or floating in %0d samples after %s", CONTROL_NAMES[index],
                 bad_samples[index], phase);
      end
      bad_samples[index] = 0;
    end
    errors += phase_errors;
  endtask

  initial begin
    #((power_up_edges + 2 * SHORT_EDGES + 3 * (FABRIC_CYCLES + 8)) * FABRIC_PERIOD + 100);
    $display("RESET X FAIL watchdog at %0.3f ns", $realtime);
    $fatal(1, "RESET X FAIL");
  end

  initial begin
    void'($value$plusargs("power_up_edges=%d", power_up_edges));
    fork
      begin
        hold_reset(0, power_up_edges);
        sample_domain(0);
      end
      begin
        hold_reset(1, power_up_edges);
        sample_domain(1);
      end
    join
    judge($sformatf("the power-up reset of %0d edges", power_up_edges));

    fork
      begin
        hold_reset(0, SHORT_EDGES);
        sample_domain(0);
      end
      sample_domain(1);
    join
    judge("a core reset alone");

    fork
      sample_domain(0);
      begin
        hold_reset(1, SHORT_EDGES);
        sample_domain(1);
      end
    join
    judge("a fabric reset alone");

    $display("data outputs at the end, not judged: pkt_data %0d, pkt_be %0d, pkt_last %0d, hrdata %0d, scan_out %0d unknown bits",
             unknown_bits(pkt_data), unknown_bits(pkt_be), unknown_bits(pkt_last), unknown_bits(hrdata),
             unknown_bits(scan_out));
    if (errors == 0) begin
      $display("RESET X PASS %0d control outputs known after each of three resets", CONTROLS);
      $finish;
    end
    $display("RESET X FAIL %0d unknown control outputs after the three resets", errors);
    $fatal(1, "RESET X FAIL");
  end

  function automatic int unknown_bits(logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      if ($isunknown(value[bit_index])) count++;
    return count;
  endfunction

endmodule
