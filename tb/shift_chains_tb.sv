`timescale 1ns/1ps

module shift_chains_tb;
  import shift_chain_map::*;

  localparam real PERIOD = 5.0;
  localparam real STAGGER = 1.25;
  localparam real FIRST_EDGE = 5.0;
  localparam int MARGIN = 16;
  localparam int SHIFTS = 2 * LONGEST + MARGIN;
  localparam int RECORDED_CYCLE = LONGEST + MARGIN / 2;
  localparam int REPORTED_ERRORS = 10;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic hclk = 0;
  logic hresetn = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [3:0] scan_clocks = '0;
  wire scan_clk0 = scan_clocks[0];
  wire scan_clk1 = scan_clocks[1];
  wire scan_clk2 = scan_clocks[2];
  wire scan_clk3 = scan_clocks[3];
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
  logic pkt_ready = 0;
  wire [255:0] pkt_data;
  wire [31:0] pkt_be;
  wire pkt_last;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  onager_dte dut (.*);

  wire [GROUP_REGISTERS[0]-1:0] group0;
  wire [GROUP_REGISTERS[1]-1:0] group1;
  wire [GROUP_REGISTERS[2]-1:0] group2;
  wire [GROUP_REGISTERS[3]-1:0] group3;

  shift_group_state group_state (.*);

  // The SRAM wrappers gate both enables with scan_en, which is what lets the
  // shift constraints drop hold into the macros' data and address pins.
  wire [MACRO_ENABLES-1:0] enables;
  shift_macro_enables macro_enables (.enables(enables));
  int enable_samples;

  function automatic void check_enables();
    enable_samples++;
    if (enables !== '0) error($sformatf("a macro enable is %b in shift", enables));
  endfunction

  // shift data and results

  bit chain_bits [CHAINS][SHIFTS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors;
  longint bits_checked;

  function automatic void error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) $display("SHIFT ERROR %s (at %0.3f ns)", message, $realtime);
  endfunction

  // A bit driven before edge k leaves the chain after edge k + length - 1.
  // Until the first bit arrives the chain still holds its unknown start state.
  task automatic check_output(int chain, int cycle);
    int first = cycle - CHAIN_LENGTH[chain] + 1;
    logic expected;

    if (first < 0) begin
      if (scan_out[chain] !== 1'bx)
        error($sformatf("scan_out[%0d] shows %b after %0d shifts, before its first bit could arrive",
                        chain, scan_out[chain], cycle + 1));
      return;
    end
    expected = chain_bits[chain][first] ^ CHAIN_INVERTS[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      error($sformatf("scan_out[%0d] bit %0d: expected %b, got %b", chain, first, expected, scan_out[chain]));
    end
  endtask

  task automatic shift_group(int group);
    #(FIRST_EDGE + STAGGER * group);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      scan_clocks[group] = 1;
      #(PERIOD / 2);
      check_enables();
      scan_clocks[group] = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_GROUP[chain] != group) continue;
        check_output(chain, cycle);
        if (cycle + 1 < SHIFTS) scan_in[chain] = chain_bits[chain][cycle + 1];
      end
      #(PERIOD / 2);
    end
  endtask

  // group edges
  // Every change of a group's registers in one shift cycle is stamped with
  // its time. Changes in later delta cycles of one time step count once.

  realtime window_start = FIRST_EDGE + RECORDED_CYCLE * PERIOD;
  realtime window_end = FIRST_EDGE + (RECORDED_CYCLE + 1) * PERIOD;
  realtime change_times [GROUPS][$];
  int changed_registers [GROUPS];

  function automatic void note_change(int group);
    if ($realtime < window_start || $realtime >= window_end) return;
    if (change_times[group].size() == 0 || change_times[group][$] != $realtime)
      change_times[group].push_back($realtime);
  endfunction

  always @(group0) note_change(0);
  always @(group1) note_change(1);
  always @(group2) note_change(2);
  always @(group3) note_change(3);

  task automatic record_group_edges();
    logic [GROUP_REGISTERS[0]-1:0] before0;
    logic [GROUP_REGISTERS[1]-1:0] before1;
    logic [GROUP_REGISTERS[2]-1:0] before2;
    logic [GROUP_REGISTERS[3]-1:0] before3;

    #(window_start - $realtime - PERIOD / 10);
    if ($isunknown({group0, group1, group2, group3}))
      error("a register still holds an unknown value after a full load");
    {before0, before1, before2, before3} = {group0, group1, group2, group3};
    #(window_end - $realtime);
    changed_registers[0] = $countones(before0 ^ group0);
    changed_registers[1] = $countones(before1 ^ group1);
    changed_registers[2] = $countones(before2 ^ group2);
    changed_registers[3] = $countones(before3 ^ group3);

    $display("group edges in shift cycle %0d, from %0.3f ns", RECORDED_CYCLE, window_start);
    $display("%5s %9s %9s %9s %9s", "group", "registers", "changed", "edge ns", "change ns");
    for (int group = 0; group < GROUPS; group++) begin
      realtime clock_edge = window_start + STAGGER * group;
      $display("%5d %9d %9d %9.3f %9s", group, GROUP_REGISTERS[group], changed_registers[group],
               clock_edge - window_start, change_times[group].size() == 1 ?
               $sformatf("%0.3f", change_times[group][0] - window_start) : $sformatf("%0d times", change_times[group].size()));
      if (change_times[group].size() != 1) begin
        error($sformatf("group %0d changed at %0d times in one shift cycle", group, change_times[group].size()));
        continue;
      end
      if (change_times[group][0] != clock_edge)
        error($sformatf("group %0d changed at %0.3f ns, its scan_clk%0d edge is at %0.3f ns",
                        group, change_times[group][0], group, clock_edge));
      if (group > 0 && change_times[group - 1].size() == 1 && change_times[group][0] <= change_times[group - 1][0])
        error($sformatf("group %0d changed no later than group %0d", group, group - 1));
    end
  endtask

  // run

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < SHIFTS; cycle++)
        chain_bits[chain][cycle] = 1'($urandom());
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = chain_bits[chain][0];
  end

  initial begin
    #(FIRST_EDGE + (SHIFTS + 2) * PERIOD);
    $display("SHIFT FAIL watchdog: shifting still running at %0.3f ns", $realtime);
    $fatal(1, "SHIFT FAIL");
  end

  initial begin
    if (CHAINS != 16 || GROUPS != 4) begin
      $display("SHIFT FAIL the chain map has %0d chains in %0d groups, the bench drives 16 in 4", CHAINS, GROUPS);
      $fatal(1, "SHIFT FAIL");
    end
    fork
      shift_group(0);
      shift_group(1);
      shift_group(2);
      shift_group(3);
      record_group_edges();
    join

    $display("%5s %5s %6s %7s %8s %10s", "chain", "group", "length", "inverts", "checked", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %5d %6d %7d %8d %10d", chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               checked[chain], mismatches[chain]);
      bits_checked += checked[chain];
      if (checked[chain] < CHAIN_LENGTH[chain])
        error($sformatf("chain %0d: only %0d bits checked, fewer than its length", chain, checked[chain]));
    end
    $display("macro enables: %0d pins sampled after %0d scan clock edges", MACRO_ENABLES, enable_samples);
    if (errors == 0) begin
      $display("SHIFT PASS %0d chains, %0d shifts of %0.1f ns, %0d bits checked", CHAINS, SHIFTS, PERIOD, bits_checked);
      $finish;
    end
    $display("SHIFT FAIL %0d errors, %0d bits checked", errors, bits_checked);
    $fatal(1, "SHIFT FAIL");
  end

endmodule
