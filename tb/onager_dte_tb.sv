`timescale 1ns/1ps

module onager_dte_tb;
  import onager_dte_tb_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic scan_clk0;
  logic scan_clk1;
  logic scan_clk2;
  logic scan_clk3;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic gin_valid;
  wire gin_ready;
  line_t gin_data;
  enables_t gin_be;
  logic gin_last;

  logic dsc_valid;
  wire dsc_ready;
  logic [63:0] dsc_data;

  wire pkt_valid;
  logic pkt_ready;
  wire [255:0] pkt_data;
  wire [31:0] pkt_be;
  wire pkt_last;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  // single slave on the bus
  assign hready = hreadyout;

  onager_dte dut (.*);

  // run settings

  string test_name;
  int seed;
  string case_filter;
  real core_period = 0.888;
  real fabric_period = 2.0;
  real scan_period = 5.0;
  real scan_stagger = 1.25;
  realtime watchdog_ns;
  bit core_clock_on = 1;
  bit fabric_clock_on = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever begin
      #(core_period / 2);
      core_clk = core_clock_on;
      #(core_period / 2);
      core_clk = 0;
    end
  end

  // the fabric clock starts out of phase with the core clock
  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    hclk = 0;
    #0.3;
    forever begin
      hclk = fabric_clock_on;
      #(fabric_period / 2);
      hclk = 0;
      #(fabric_period / 2);
    end
  end

  longint core_edges;
  longint fabric_edges;
  always @(posedge core_clk) core_edges++;
  realtime fabric_edge_time;
  always @(posedge hclk) begin
    fabric_edges++;
    fabric_edge_time = $realtime;
  end

  // the case in progress, named in every failure
  string case_name;

  function automatic void fail(string reason);
    if (case_name != "") $display("BENCH FAIL %s: %s (at %0.3f ns)", case_name, reason, $realtime);
    else $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  endtask

  // gather driver

  typedef struct {
    line_t data;
    enables_t enables;
    bit last;
    int gap;
  } gather_item_t;

  gather_item_t gather_queue[$];
  bit gather_presenting;
  bit gather_taken;
  bit gather_flush;
  int gather_idle_percent;
  random_source gather_random = new(0);
  longint gather_accepted_total;

  always @(negedge core_clk) begin
    if (gather_taken) begin
      void'(gather_queue.pop_front());
      gather_presenting = 0;
      gather_taken = 0;
    end
    if (gather_flush) begin
      gather_queue.delete();
      gather_presenting = 0;
      gather_flush = 0;
    end
    if (!gather_presenting && gather_queue.size() > 0) begin
      if (gather_queue[0].gap > 0) gather_queue[0].gap--;
      else if (!gather_random.chance(gather_idle_percent)) gather_presenting = 1;
    end
    gin_valid = gather_presenting;
    if (gather_presenting) begin
      // disabled lanes carry noise, which the design must store as zero
      gin_data = gather_queue[0].data;
      for (int k = 0; k < LINE_BYTES; k++) begin
        if (!gather_queue[0].enables[k]) gin_data[8*k +: 8] = 8'(gather_random.next());
      end
      gin_be = gather_queue[0].enables;
      gin_last = gather_queue[0].last;
    end else begin
      gin_data = gather_random.line();
      gin_be = gather_random.next();
      gin_last = gather_random.next() & 1;
    end
  end

  // descriptor driver

  typedef struct {
    logic [63:0] data;
    int gap;
    longint after_lines;
  } descriptor_item_t;

  descriptor_item_t descriptor_queue[$];
  bit descriptor_presenting;
  bit descriptor_taken;
  bit descriptor_flush;
  int descriptor_idle_percent;
  random_source descriptor_random = new(0);

  always @(negedge core_clk) begin
    if (descriptor_taken) begin
      void'(descriptor_queue.pop_front());
      descriptor_presenting = 0;
      descriptor_taken = 0;
    end
    if (descriptor_flush) begin
      descriptor_queue.delete();
      descriptor_presenting = 0;
      descriptor_flush = 0;
    end
    if (!descriptor_presenting && descriptor_queue.size() > 0
        && gather_accepted_total >= descriptor_queue[0].after_lines) begin
      if (descriptor_queue[0].gap > 0) descriptor_queue[0].gap--;
      else if (!descriptor_random.chance(descriptor_idle_percent)) descriptor_presenting = 1;
    end
    dsc_valid = descriptor_presenting;
    if (descriptor_presenting) dsc_data = descriptor_queue[0].data;
    else begin
      dsc_data[31:0] = descriptor_random.next();
      dsc_data[63:32] = descriptor_random.next();
    end
  end

  // packet port back-pressure

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_SHORT_LOWS, READY_LOW} ready_mode_t;

  ready_mode_t ready_mode;
  int ready_percent;
  int ready_run;
  bit ready_level;
  random_source ready_random = new(0);

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: pkt_ready = 1;
      READY_RANDOM: pkt_ready = ready_random.chance(ready_percent);
      READY_SHORT_LOWS: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          if (ready_level) ready_run = ready_random.range(1, 6);
          else if (ready_random.chance(85)) ready_run = ready_random.range(1, 2);
          else ready_run = ready_random.range(3, 7);
        end
        ready_run--;
        pkt_ready = ready_level;
      end
      READY_LOW: pkt_ready = 0;
      default: pkt_ready = 1;
    endcase
  end

  // scoreboard

  message_record messages[int];
  message_record epoch_log[$];
  int gather_index;
  int descriptor_index;
  int packet_index;
  int epoch;
  int message_count;
  realtime epoch_start;

  int messages_checked;
  int packet_lines_checked;
  int walks_old;
  int walks_new;
  byte_t references[int][$];
  longint packed_bytes;
  longint first_packet_edge;
  longint last_packet_edge;
  realtime first_packet_time;
  realtime last_packet_time;
  bit latency_check;
  int latency_limit;
  int latency_worst;

  // table, holding register and control register as software last left them. An entry
  // has more than one value when a write may or may not have been carried out.
  logic [63:0] table_options[256][$];
  logic [63:0] table_pending[256][$];
  logic [31:0] holding_options[$];
  logic [1:0] ctrl_value;
  bit ctrl_known;
  realtime dsc_blocked_from;

  typedef struct {
    realtime start;
    realtime finish;
  } clear_event_t;

  clear_event_t clear_events[$];
  bit range_error_known;

  // a flood of one-line messages is checked line by line against expected lines made when
  // it is queued, because a record for each of its messages would take gigabytes
  typedef struct {
    line_t data;
    enables_t enables;
    bit range_error;
  } flood_line_t;

  // lines that a core reset dropped before they were taken, never to be presented again
  typedef struct {
    line_t data;
    enables_t enables;
    bit last;
  } dropped_line_t;

  dropped_line_t dropped_lines[$];

  bit flood_active;
  flood_line_t flood_expected[$];
  int flood_messages;
  int flood_errors;
  realtime flood_start_time;
  realtime flood_end_time;
  realtime flood_last_error_time;

  function automatic message_record message_at(int index);
    if (!messages.exists(index)) begin
      messages[index] = new(message_count, epoch);
      message_count++;
      epoch_log.push_back(messages[index]);
    end
    return messages[index];
  endfunction

  function automatic void scoreboard_gather(line_t data, enables_t enables, bit last, longint accept_edge);
    message_record record = message_at(gather_index);
    record.add_line(data, enables, last, accept_edge, $realtime);
    if (record.complete) record.release_data();
    if (last) begin
      if (record.complete) messages.delete(gather_index);
      gather_index++;
    end
  endfunction

  function automatic void scoreboard_descriptor(logic [63:0] data);
    message_record record = message_at(descriptor_index);
    int entry;
    record.has_descriptor = 1;
    record.descriptor = data;
    record.descriptor_time = $realtime;
    if (references.exists(descriptor_index)) begin
      record.reference = references[descriptor_index];
      record.has_reference = 1;
    end
    for (int f = 0; f <= int'(record.descriptor.fields_m1); f++) begin
      entry = (int'(record.descriptor.first_field) + f) % 256;
      if (table_options[entry].size() == 0)
        fail($sformatf("message %0d uses table entry %0d, which the bench never wrote", record.number, entry));
      record.entry_options[f] = table_options[entry];
      for (int v = 0; v < table_pending[entry].size(); v++) add_option(record, f, table_pending[entry][v]);
    end
    descriptor_index++;
  endfunction

  function automatic void add_option(message_record record, int f, logic [63:0] value);
    for (int o = 0; o < record.entry_options[f].size(); o++) if (record.entry_options[f][o] === value) return;
    record.entry_options[f].push_back(value);
  endfunction

  function automatic string line_text(line_t data, enables_t enables, bit last);
    return $sformatf("be %08h last %0d data %064h", enables, last, data);
  endfunction

  // the first byte lane in which two lines differ
  function automatic string line_difference(line_t data, enables_t enables, line_t expected_data,
                                            enables_t expected_enables);
    for (int k = 0; k < LINE_BYTES; k++) begin
      if (enables[k] !== expected_enables[k] || data[8*k +: 8] !== expected_data[8*k +: 8])
        return $sformatf("byte %0d is %02h (be %b), expected %02h (be %b); ", k, data[8*k +: 8], enables[k],
                         expected_data[8*k +: 8], expected_enables[k]);
    end
    return "";
  endfunction

  // compares the observed lines whose expected contents are settled
  function automatic void check_known_lines(message_record record, bit final_check);
    line_t data;
    enables_t enables;
    bit last;
    bit known;
    record.walk();
    for (int j = record.packets_checked; j < record.packet_data.size(); j++) begin
      record.expected_packet(j, data, enables, last, known);
      if (!known && !final_check) return;
      if (record.expected_status != WALK_WAITING && j >= record.expected_lines())
        fail($sformatf("message %0d: packet line %0d is beyond the %0d expected lines (%s)", record.number, j,
                       record.expected_lines(),
                       line_text(record.packet_data[j], record.packet_enables[j], record.packet_last[j])));
      if (record.packet_data[j] !== data || record.packet_enables[j] !== enables || record.packet_last[j] !== last)
        fail($sformatf("message %0d packet line %0d: %sgot %s, expected %s", record.number, j,
                       line_difference(record.packet_data[j], record.packet_enables[j], data, enables),
                       line_text(record.packet_data[j], record.packet_enables[j], record.packet_last[j]),
                       line_text(data, enables, last)));
      record.packets_checked = j + 1;
      packet_lines_checked++;
    end
  endfunction

  function automatic void check_reference(message_record record);
    byte_t observed[$];
    record.observed_bytes(observed);
    if (observed.size() != record.reference.size())
      fail($sformatf("message %0d: %0d output bytes, the case file expects %0d", record.number, observed.size(),
                     record.reference.size()));
    foreach (observed[k]) begin
      if (observed[k] !== record.reference[k])
        fail($sformatf("message %0d output byte %0d is %02h, the case file expects %02h", record.number, k,
                       observed[k], record.reference[k]));
    end
  endfunction

  function automatic void check_latency(message_record record);
    int dependency;
    longint latency;
    for (int j = 0; j < record.packet_data.size(); j++) begin
      dependency = record.packet_dependency(j);
      if (dependency < 0) continue;
      latency = record.packet_edge[j] - record.line_edge[dependency];
      if (latency > latency_worst) latency_worst = int'(latency);
      if (latency > latency_limit)
        fail($sformatf("message %0d packet line %0d presented %0d cycles after gather line %0d, limit %0d",
                       record.number, j, latency, dependency, latency_limit));
    end
  endfunction

  function automatic void finish_message(message_record record);
    byte_t observed[$];
    string reason;
    if (record.has_options()) begin
      record.observed_bytes(observed);
      if (!record.walk_matching(observed, reason)) fail($sformatf("message %0d: %s", record.number, reason));
      record.packets_checked = 0;
    end else begin
      record.walk();
    end
    if (record.expected_status == WALK_WAITING)
      fail($sformatf("message %0d ended after %0d of its source lines, before the data it needs", record.number,
                     record.lines_received));
    check_known_lines(record, 1);
    if (record.packet_data.size() != record.expected_lines())
      fail($sformatf("message %0d ended after %0d packet lines, expected %0d", record.number,
                     record.packet_data.size(), record.expected_lines()));
    if (record.has_reference) check_reference(record);
    if (latency_check) check_latency(record);
    walks_old += record.walks_first_option;
    walks_new += record.walks_other_option;
    record.complete = 1;
    record.complete_time = $realtime;
    record.range_error = (record.expected_status == WALK_RANGE_ERROR);
    messages_checked++;
    record.release_data();
    if (record.last_seen) messages.delete(packet_index);
  endfunction

  function automatic void scoreboard_packet(line_t data, enables_t enables, bit last, longint present_edge,
                                            longint take_edge);
    message_record record = message_at(packet_index);
    if (!record.has_descriptor)
      fail($sformatf("packet line for message %0d before its descriptor was accepted", record.number));
    record.packet_data.push_back(data);
    record.packet_enables.push_back(enables);
    record.packet_last.push_back(last);
    record.packet_edge.push_back(present_edge);
    packed_bytes += $countones(enables);
    if (first_packet_edge < 0) begin
      first_packet_edge = take_edge;
      first_packet_time = $realtime;
    end
    last_packet_edge = take_edge;
    last_packet_time = $realtime;
    if (!record.has_options()) check_known_lines(record, 0);
    if (last) begin
      finish_message(record);
      packet_index++;
      evaluate_reads(0);
    end
  endfunction

  function automatic void flood_packet(line_t data, enables_t enables, bit last);
    flood_line_t expected;
    if (flood_expected.size() == 0)
      fail($sformatf("flood: packet line after all %0d messages (%s)", flood_messages, line_text(data, enables, last)));
    expected = flood_expected.pop_front();
    if (data !== expected.data || enables !== expected.enables || last !== 1'b1)
      fail($sformatf("flood message %0d: got %s, expected %s", flood_messages, line_text(data, enables, last),
                     line_text(expected.data, expected.enables, 1'b1)));
    flood_messages++;
    if (expected.range_error) begin
      flood_errors++;
      flood_last_error_time = $realtime;
    end
    if (flood_expected.size() == 0) flood_end_time = $realtime;
  endfunction

  // messages of the current epoch whose pkt_last line has been taken
  function automatic int completed_messages(bit range_errors_only);
    int count = range_errors_only ? flood_errors : flood_messages;
    foreach (epoch_log[i]) begin
      if (epoch_log[i].complete && (epoch_log[i].range_error || !range_errors_only)) count++;
    end
    return count;
  endfunction

  // a core reset ends every message: lines already taken must still be a true prefix
  function automatic void scoreboard_flush();
    message_record record;
    foreach (messages[i]) begin
      record = messages[i];
      if (record.has_descriptor && !record.has_options() && record.packet_data.size() > 0)
        check_known_lines(record, 0);
      if (record.has_descriptor && !record.has_options()) keep_dropped_lines(record);
    end
    evaluate_reads(1);
    messages.delete();
    epoch_log.delete();
    gather_index = 0;
    descriptor_index = 0;
    packet_index = 0;
    epoch++;
    epoch_start = $realtime;
    flood_expected.delete();
    flood_messages = 0;
    flood_errors = 0;
    clear_events.delete();
    range_error_known = 1;
    ctrl_value = 0;
    ctrl_known = 1;
    dsc_blocked_from = $realtime;
    holding_options.delete();
    holding_options.push_back(0);
    for (int entry = 0; entry < 256; entry++) begin
      for (int v = 0; v < table_pending[entry].size(); v++) add_table_option(entry, table_pending[entry][v]);
    end
  endfunction

  // the lines of a message that had not been taken, as far as its data settles them
  function automatic void keep_dropped_lines(message_record record);
    dropped_line_t line;
    bit known;
    record.walk();
    for (int j = record.packet_data.size(); j < record.expected_lines(); j++) begin
      record.expected_packet(j, line.data, line.enables, line.last, known);
      if (known && line.enables != '0) dropped_lines.push_back(line);
    end
  endfunction

  // Saturated and short lines can repeat by chance, so a line that the scoreboard expects
  // next is let through.
  function automatic void check_not_dropped(line_t data, enables_t enables, bit last);
    message_record record;
    line_t expected_data;
    enables_t expected_enables;
    bit expected_last;
    bit known;
    if (dropped_lines.size() == 0) return;
    if (messages.exists(packet_index)) begin
      record = messages[packet_index];
      if (record.has_descriptor && !record.has_options()) begin
        record.walk();
        record.expected_packet(record.packet_data.size(), expected_data, expected_enables, expected_last, known);
        if (data === expected_data && enables === expected_enables && last === expected_last) return;
      end
    end
    foreach (dropped_lines[i]) begin
      if (data === dropped_lines[i].data && enables === dropped_lines[i].enables && last === dropped_lines[i].last)
        fail($sformatf("core reset: a packet line dropped by an earlier core reset is presented again (%s)",
                       line_text(data, enables, last)));
    end
  endfunction

  function automatic void add_table_option(int entry, logic [63:0] value);
    for (int o = 0; o < table_options[entry].size(); o++) if (table_options[entry][o] === value) return;
    table_options[entry].push_back(value);
  endfunction

  function automatic bit engine_idle();
    return gather_queue.size() == 0 && !gather_presenting && descriptor_queue.size() == 0 && !descriptor_presenting
           && messages.size() == 0 && gather_index == descriptor_index && packet_index == descriptor_index;
  endfunction

  // core monitor

  // a reset reaches the port registers at the fourth edge of its domain's clock
  localparam int RESET_EFFECT_EDGES = 4;

  bit core_judging;
  bit core_reset_active;
  int core_reset_count;
  longint core_reset_first_edge;
  longint core_release_edge;
  bit core_reset_flushed;
  realtime core_reset_assert_time;
  realtime core_release_time;
  bit gather_ready_seen;
  longint descriptor_accept_edge;
  bit packet_holding;
  line_t packet_held_data;
  enables_t packet_held_enables;
  bit packet_held_last;
  longint packet_present_edge;

  always begin
    @(negedge core_clk);
    #(core_period / 4);
    core_sample();
  end

  // outputs come from registers, so what is seen just after the rising edge must still hold
  // after the inputs have changed
  logic [292:0] core_outputs_early;
  logic [34:0] fabric_outputs_early;

  always @(posedge core_clk) begin
    #(core_period / 8);
    core_outputs_early = {gin_ready, dsc_ready, pkt_valid, pkt_last, pkt_be, pkt_data};
  end

  always @(posedge hclk) begin
    #(fabric_period / 8);
    fabric_outputs_early = {hreadyout, hresp, irq, hrdata};
  end

  function automatic void core_sample();
    longint k = core_edges;
    bit in_reset;

    // in test mode the functional clock reaches no register, so the reset is counted from
    // the cycle after test mode ends
    if (test_mode !== 1'b0) return;

    // the first reset is asserted from time zero, so the first rising edge already sees it
    if (core_rst_n !== 1'b1 && !core_reset_active) begin
      core_reset_active = 1;
      core_reset_first_edge = core_reset_count == 0 ? 1 : k + 1;
      core_reset_flushed = 0;
      core_reset_assert_time = $realtime;
      core_reset_count++;
    end else if (core_rst_n === 1'b1 && core_reset_active) begin
      core_reset_active = 0;
      core_release_edge = k + 1;
      core_release_time = $realtime;
      gather_ready_seen = 0;
    end

    // assertion takes effect within three cycles, and the ports stay closed until the
    // release has been synchronized
    in_reset = core_reset_count > 0 && k >= core_reset_first_edge + RESET_EFFECT_EDGES - 1
               && (core_reset_active || k <= core_release_edge);
    if (in_reset) begin
      if (gin_ready !== 1'b0 || dsc_ready !== 1'b0 || pkt_valid !== 1'b0)
        fail($sformatf("core reset: gin_ready %b dsc_ready %b pkt_valid %b after edge %0d of the reset, all must be low",
                       gin_ready, dsc_ready, pkt_valid, k - core_reset_first_edge + 1));
      if (!core_reset_flushed) begin
        scoreboard_flush();
        core_reset_flushed = 1;
        core_judging = 1;
      end
      packet_holding = 0;
      return;
    end
    if (!core_judging) return;

    if (!core_reset_active) begin
      if (core_outputs_early !== {gin_ready, dsc_ready, pkt_valid, pkt_last, pkt_be, pkt_data})
        fail("a core output changed between clock edges");
      if ($isunknown({gin_ready, dsc_ready, pkt_valid}))
        fail($sformatf("unknown control output: gin_ready %b dsc_ready %b pkt_valid %b", gin_ready, dsc_ready,
                       pkt_valid));
      if (scan_en === 1'b0 && scan_out !== 16'h0000) fail($sformatf("scan_out %h while scan_en is low", scan_out));
      if (gin_ready === 1'b1) gather_ready_seen = 1;
      if (!gather_ready_seen && k >= core_release_edge + 6)
        fail("gin_ready still low 8 cycles after the core reset ended");
    end

    if (dsc_ready === 1'b1 && $realtime >= dsc_blocked_from)
      fail("dsc_ready high while CTRL.ENABLE is clear");

    if (gin_valid === 1'b1 && gin_ready === 1'b1) begin
      if (!flood_active) scoreboard_gather(gin_data, gin_be, gin_last, k + 1);
      gather_taken = 1;
      gather_accepted_total++;
    end

    if (dsc_valid === 1'b1 && dsc_ready === 1'b1) begin
      if (!flood_active) scoreboard_descriptor(dsc_data);
      descriptor_accept_edge = k + 1;
      descriptor_taken = 1;
    end

    // a reset that has not yet taken effect may already drop pkt_valid
    if (core_reset_active) packet_holding = 0;
    if (pkt_valid === 1'b1) begin
      if (packet_holding) begin
        if (pkt_data !== packet_held_data || pkt_be !== packet_held_enables || pkt_last !== packet_held_last)
          fail("packet line changed while pkt_valid was high and pkt_ready low");
      end else begin
        packet_present_edge = k;
        check_not_dropped(pkt_data, pkt_be, pkt_last);
      end
      if ($isunknown({pkt_last, pkt_be})) fail("pkt_last or pkt_be unknown while pkt_valid is high");
      if (pkt_ready === 1'b1) begin
        if (flood_active) flood_packet(pkt_data, pkt_be, pkt_last);
        else scoreboard_packet(pkt_data, pkt_be, pkt_last, packet_present_edge, k + 1);
        packet_holding = 0;
      end else begin
        packet_holding = 1;
        packet_held_data = pkt_data;
        packet_held_enables = pkt_be;
        packet_held_last = pkt_last;
      end
    end else begin
      if (packet_holding) fail("pkt_valid fell before the line was taken");
      packet_holding = 0;
    end
  endfunction

  // AHB master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    bit error;
    bit aborted;
    bit in_reset;
    bit spans_reset;
    logic [31:0] rdata;
    realtime start;
    realtime finish;
    longint address_edge;
    longint cycles;
  } ahb_result_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    realtime start;
    realtime finish;
    bit range_error_known;
  } register_read_t;

  register_read_t pending_reads[$];
  bit ahb_busy;
  random_source ahb_random = new(0);
  int ahb_carried_out;
  int ahb_bound;
  int ahb_worst;

  bit fabric_judging;
  bit fabric_reset_active;
  int fabric_reset_count;
  longint fabric_reset_first_edge;
  longint fabric_release_edge;
  realtime fabric_reset_assert_time;
  realtime fabric_release_time;

  function automatic bit word_access(ahb_result_t result);
    return result.size == 3'd2 && result.address[1:0] == 2'b00;
  endfunction

  function automatic bit is_table(logic [11:0] address);
    return address[11];
  endfunction

  function automatic int table_entry(logic [11:0] address);
    return int'(address[10:3]);
  endfunction

  // a reset of either domain that overlaps the access leaves its outcome open
  function automatic bit overlaps_reset(realtime start, realtime finish);
    if (core_reset_active || fabric_reset_active) return 1;
    if (core_reset_count > 0 && core_reset_assert_time >= start - core_period && core_reset_assert_time <= finish)
      return 1;
    if (fabric_reset_count > 0 && fabric_reset_assert_time >= start - fabric_period
        && fabric_reset_assert_time <= finish)
      return 1;
    return 0;
  endfunction

  // the link must be up once both domains have been out of reset for a while
  function automatic bit link_expected(ahb_result_t result);
    if (result.spans_reset) return 0;
    if (fabric_reset_count > 0 && result.address_edge < fabric_release_edge + 8) return 0;
    if (core_reset_count > 0 && result.start < core_release_time + 8 * core_period + 8 * fabric_period) return 0;
    return 1;
  endfunction

  // one server process carries out every transfer, so its code exists once. A request made
  // at a fabric tick with now set is driven in that same tick.
  typedef struct {
    int kind;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    bit now;
  } ahb_request_t;

  localparam int REQUEST_SINGLE = 0;
  localparam int REQUEST_IDLE = 1;
  localparam int REQUEST_BURST = 2;

  ahb_request_t ahb_requests[$];
  ahb_result_t ahb_results[$];
  event ahb_request_event;
  event ahb_done_event;
  int ahb_done_count;
  int ahb_ticket_count;

  initial begin
    ahb_request_t request;
    ahb_result_t result;
    forever begin
      if (ahb_requests.size() == 0) @(ahb_request_event);
      request = ahb_requests.pop_front();
      case (request.kind)
        REQUEST_IDLE: ahb_serve_idle(request.address[1:0]);
        REQUEST_BURST: ahb_serve_burst(request.address);
        default: ahb_serve_single(request, result);
      endcase
      ahb_results.push_back(result);
      ahb_done_count++;
      ->ahb_done_event;
    end
  end

  task automatic ahb_serve_single(ahb_request_t request, output ahb_result_t result);
    bit error_cycle;
    bit done;

    ahb_busy = 1;
    if (!request.now) begin
      @(negedge hclk);
      #(fabric_period / 8);
    end
    result = '{default: '0};
    result.write = request.write;
    result.address = request.address;
    result.wdata = request.wdata;
    result.size = request.size;

    hsel = 1;
    htrans = 2'b10;
    haddr = request.address;
    hwrite = request.write;
    hsize = request.size;
    hburst = 3'(ahb_random.range(0, 7));
    hprot = 4'(ahb_random.next());
    #(fabric_period / 8);
    while (hreadyout !== 1'b1 && hresetn === 1'b1) begin
      @(negedge hclk);
      #(fabric_period / 4);
    end
    result.address_edge = fabric_edges + 1;
    result.start = $realtime + fabric_period / 4;
    result.in_reset = hresetn !== 1'b1;
    if (request.write && is_table(request.address) && request.address[2] && word_access(result))
      table_write_begin(table_entry(request.address), request.wdata);
    if (request.write && request.address == ADDRESS_CTRL && request.size == 3'd2 && request.wdata[0])
      dsc_blocked_from = 1.0e12;

    @(negedge hclk);
    #(fabric_period / 8);
    hsel = 0;
    htrans = 2'b00;
    haddr = 12'(ahb_random.next());
    hwrite = ahb_random.next() & 1;
    hwdata = request.write ? request.wdata : ahb_random.next();
    error_cycle = 0;
    done = 0;
    while (!done) begin
      #(fabric_period / 8);
      if (hresetn !== 1'b1) begin
        result.aborted = 1;
        done = 1;
      end else if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_cycle)
          fail($sformatf("ERROR response to %h without its first cycle", request.address));
        if (hresp !== 1'b1 && error_cycle)
          fail($sformatf("ERROR response to %h lost its second cycle", request.address));
        result.error = hresp;
        result.rdata = hrdata;
        done = 1;
      end else if (hreadyout === 1'b0) begin
        if (error_cycle) fail($sformatf("ERROR response to %h longer than two cycles", request.address));
        if (hresp === 1'b1) error_cycle = 1;
        else if (hresp !== 1'b0) fail("hresp unknown during a wait state");
      end else begin
        fail("hreadyout unknown in a data phase");
      end
      result.finish = $realtime + fabric_period / 4;
      result.cycles = fabric_edges + 1 - result.address_edge;
      if (!done) begin
        @(negedge hclk);
        #(fabric_period / 8);
      end
    end
    hwdata = ahb_random.next();
    result.spans_reset = result.aborted || overlaps_reset(result.start, result.finish);
    if (!result.spans_reset && result.cycles > ahb_worst) ahb_worst = int'(result.cycles);
    if (!result.spans_reset && result.cycles > ahb_bound)
      fail($sformatf("AHB access to %h took %0d hclk cycles, limit %0d", request.address, result.cycles,
                     ahb_bound));
    ahb_busy = 0;
    register_effect(result);
  endtask

  task automatic ahb_serve_idle(logic [1:0] transfer);
    ahb_busy = 1;
    @(negedge hclk);
    #(fabric_period / 8);
    hsel = 1;
    htrans = transfer;
    haddr = 12'(ahb_random.next());
    hwrite = ahb_random.next() & 1;
    hsize = 3'd2;
    #(fabric_period / 8);
    if (hreadyout !== 1'b1) fail("hreadyout low before an IDLE or BUSY transfer");
    @(negedge hclk);
    #(fabric_period / 8);
    hsel = 0;
    htrans = 2'b00;
    #(fabric_period / 8);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("htrans %b not given a zero-wait OKAY (hreadyout %b hresp %b)", transfer, hreadyout, hresp));
    ahb_busy = 0;
  endtask

  // two-beat INCR read: the second address waits on the bus through the first data phase
  task automatic ahb_serve_burst(logic [11:0] address);
    ahb_result_t beat[2];
    bit done;
    ahb_busy = 1;
    @(negedge hclk);
    #(fabric_period / 8);
    for (int b = 0; b < 2; b++) begin
      beat[b] = '{default: '0};
      beat[b].address = address + 12'(4 * b);
      beat[b].size = 3'd2;
    end
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'b001;
    #(fabric_period / 8);
    if (hreadyout !== 1'b1) fail("hreadyout low before a burst");
    beat[0].address_edge = fabric_edges + 1;
    beat[0].start = $realtime + fabric_period / 4;

    @(negedge hclk);
    #(fabric_period / 8);
    htrans = 2'b11;
    haddr = address + 12'd4;
    done = 0;
    while (!done) begin
      #(fabric_period / 8);
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0) fail("ERROR response in a burst with the link up");
        beat[0].rdata = hrdata;
        beat[0].finish = $realtime + fabric_period / 4;
        beat[0].cycles = fabric_edges + 1 - beat[0].address_edge;
        beat[1].address_edge = fabric_edges + 1;
        beat[1].start = beat[0].finish;
        done = 1;
      end else if (hresp !== 1'b0) begin
        fail("ERROR response in a burst with the link up");
      end
      @(negedge hclk);
      #(fabric_period / 8);
    end

    hsel = 0;
    htrans = 2'b00;
    done = 0;
    while (!done) begin
      #(fabric_period / 8);
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0) fail("ERROR response in a burst with the link up");
        beat[1].rdata = hrdata;
        beat[1].finish = $realtime + fabric_period / 4;
        beat[1].cycles = fabric_edges + 1 - beat[1].address_edge;
        done = 1;
      end else begin
        @(negedge hclk);
        #(fabric_period / 8);
      end
    end
    ahb_busy = 0;
    for (int b = 0; b < 2; b++) begin
      beat[b].spans_reset = overlaps_reset(beat[b].start, beat[b].finish);
      if (!beat[b].spans_reset && beat[b].cycles > ahb_bound)
        fail($sformatf("burst beat %0d took %0d hclk cycles", b, beat[b].cycles));
      register_effect(beat[b]);
    end
  endtask

  function automatic void table_write_begin(int entry, logic [31:0] high);
    message_record record;
    logic [63:0] value;
    table_pending[entry].delete();
    foreach (holding_options[h]) begin
      value = {high, holding_options[h]};
      table_pending[entry].push_back(value);
      foreach (messages[i]) begin
        record = messages[i];
        if (!record.has_descriptor || record.complete) continue;
        for (int f = 0; f <= int'(record.descriptor.fields_m1); f++) begin
          if ((int'(record.descriptor.first_field) + f) % 256 == entry) add_option(record, f, value);
        end
      end
    end
  endfunction

  function automatic void register_effect(ahb_result_t result);
    int entry;
    bit carried_out;
    bit open_outcome;

    if (!word_access(result)) begin
      if (!result.error && !result.aborted)
        fail($sformatf("transfer of size %0d at %h not answered with ERROR", result.size, result.address));
      return;
    end
    if (result.error && link_expected(result))
      fail($sformatf("ERROR response to %h with both domains out of reset", result.address));

    // a transfer made while hresetn is low is never carried out
    open_outcome = result.spans_reset && !result.in_reset;
    carried_out = !result.error && !result.spans_reset;
    if (carried_out) ahb_carried_out++;
    entry = table_entry(result.address);

    if (result.write) begin
      if (is_table(result.address) && result.address[2]) begin
        if (carried_out) table_options[entry] = table_pending[entry];
        else if (open_outcome)
          for (int v = 0; v < table_pending[entry].size(); v++) add_table_option(entry, table_pending[entry][v]);
        table_pending[entry].delete();
      end else if (is_table(result.address)) begin
        if (carried_out) holding_options.delete();
        if (carried_out || open_outcome) holding_options.push_back(result.wdata);
      end else if (result.address == ADDRESS_CTRL) begin
        if (carried_out) begin
          ctrl_value = result.wdata[1:0];
          ctrl_known = 1;
        end else if (open_outcome) begin
          ctrl_known = 0;
        end
        if (carried_out && !result.wdata[0]) dsc_blocked_from = result.finish + 4 * core_period;
      end else if (result.address == ADDRESS_STATUS && result.wdata[1]) begin
        if (carried_out) begin
          clear_events.push_back('{start: result.start, finish: result.finish});
          range_error_known = 1;
        end else if (open_outcome) begin
          range_error_known = 0;
        end
      end
      return;
    end

    if (!carried_out) return;
    if (is_table(result.address)) begin
      if (table_options[entry].size() == 0) return;
      for (int o = 0; o < table_options[entry].size(); o++) begin
        if ((result.address[2] ? table_options[entry][o][63:32] : table_options[entry][o][31:0]) === result.rdata)
          return;
      end
      fail($sformatf("table entry %0d %s word read %h, expected %h", entry, result.address[2] ? "high" : "low",
                     result.rdata, result.address[2] ? table_options[entry][0][63:32] : table_options[entry][0][31:0]));
    end
    case (result.address)
      ADDRESS_ID:
        if (result.rdata !== ID_VALUE) fail($sformatf("ID read %h, expected %h", result.rdata, ID_VALUE));
      ADDRESS_CTRL:
        if (ctrl_known && result.rdata !== {30'd0, ctrl_value})
          fail($sformatf("CTRL read %h, expected %h", result.rdata, ctrl_value));
      ADDRESS_STATUS, ADDRESS_MESSAGES, ADDRESS_ERRORS:
        pending_reads.push_back('{address: result.address, data: result.rdata, start: result.start,
                                  finish: result.finish, range_error_known: range_error_known});
      default:
        if (result.rdata !== 32'd0) fail($sformatf("unused address %h read %h", result.address, result.rdata));
    endcase
    evaluate_reads(0);
  endfunction

  // counters and status depend on how the messages around the read ended, so a read is
  // judged once every message accepted before it has finished
  function automatic void evaluate_reads(bit final_check);
    register_read_t read;
    realtime lag;
    bit settled;
    int low;
    int high;
    bit must_set;
    bit must_clear;
    bit must_busy;
    bit must_idle;
    clear_event_t last_clear;
    realtime busy_from;
    realtime busy_until;
    message_record record;

    lag = 4 * core_period;
    while (pending_reads.size() > 0) begin
      read = pending_reads[0];
      settled = 1;
      foreach (epoch_log[i]) begin
        if (epoch_log[i].has_descriptor && !epoch_log[i].complete && epoch_log[i].descriptor_time <= read.finish)
          settled = 0;
      end
      if (!settled && !final_check) return;
      void'(pending_reads.pop_front());
      if (read.finish >= flood_start_time && read.start <= flood_end_time)
        fail($sformatf("bench: read of %h overlaps the message flood", read.address));

      case (read.address)
        ADDRESS_MESSAGES: begin
          low = 0;
          high = 0;
          foreach (epoch_log[i]) begin
            record = epoch_log[i];
            if (record.complete && record.complete_time <= read.start - lag) low++;
            if (record.complete && record.complete_time <= read.finish) high++;
          end
          if (flood_end_time <= read.start - lag) low += flood_messages;
          if (flood_end_time <= read.finish) high += flood_messages;
          if (int'(read.data) < low || int'(read.data) > high)
            fail($sformatf("MESSAGES read %0d, expected %0d to %0d", read.data, low, high));
        end
        ADDRESS_ERRORS: begin
          low = 0;
          high = 0;
          foreach (epoch_log[i]) begin
            record = epoch_log[i];
            if (record.complete && record.range_error && record.complete_time <= read.start - lag) low++;
            if (record.has_descriptor && record.descriptor_time <= read.finish
                && (!record.complete || record.range_error))
              high++;
          end
          if (flood_end_time <= read.start - lag) low += flood_errors;
          if (flood_end_time <= read.finish) high += flood_errors;
          if (int'(read.data) < low || int'(read.data) > high)
            fail($sformatf("ERRORS read %0d, expected %0d to %0d", read.data, low, high));
        end
        ADDRESS_STATUS: begin
          if (read.data[31:2] !== '0) fail($sformatf("STATUS read %h, bits 31:2 must be zero", read.data));
          last_clear = '{start: epoch_start, finish: epoch_start};
          foreach (clear_events[c]) if (clear_events[c].finish <= read.start) last_clear = clear_events[c];
          must_set = 0;
          must_clear = 1;
          must_busy = 0;
          must_idle = 1;
          foreach (epoch_log[i]) begin
            record = epoch_log[i];
            if (record.complete && record.range_error && record.descriptor_time >= last_clear.finish
                && record.complete_time + lag <= read.start)
              must_set = 1;
            if (record.has_descriptor && (!record.complete || record.range_error)
                && !(record.complete && record.complete_time + lag < last_clear.start)
                && record.descriptor_time <= read.finish)
              must_clear = 0;
            if (record.has_descriptor && record.descriptor_time <= read.start - lag
                && (!record.complete || record.complete_time > read.finish))
              must_busy = 1;
            busy_from = record.has_descriptor ? record.descriptor_time : 1.0e12;
            if (record.has_lines && record.first_line_time < busy_from) busy_from = record.first_line_time;
            // lines still arriving for a finished message leave BUSY open
            busy_until = record.complete && record.last_seen ? record.complete_time + lag : 1.0e12;
            if (record.complete && record.last_seen && record.last_line_time + lag > busy_until)
              busy_until = record.last_line_time + lag;
            if (busy_from - lag <= read.finish && busy_until >= read.start) must_idle = 0;
          end
          if (flood_errors > 0 && flood_start_time >= last_clear.finish && flood_last_error_time + lag <= read.start)
            must_set = 1;
          if (flood_errors > 0 && flood_last_error_time + lag >= last_clear.start && flood_start_time <= read.finish)
            must_clear = 0;
          if (flood_start_time - lag <= read.finish && flood_end_time + lag >= read.start) must_idle = 0;
          if (read.range_error_known && must_set && read.data[1] !== 1'b1)
            fail($sformatf("STATUS read %h, RANGE_ERROR must be set", read.data));
          if (read.range_error_known && must_clear && read.data[1] !== 1'b0)
            fail($sformatf("STATUS read %h, RANGE_ERROR must be clear", read.data));
          if (must_busy && read.data[0] !== 1'b1) fail($sformatf("STATUS read %h, BUSY must be set", read.data));
          if (must_idle && read.data[0] !== 1'b0) fail($sformatf("STATUS read %h, BUSY must be clear", read.data));
        end
        default: ;
      endcase
    end
  endfunction

  // fabric monitor

  always begin
    @(negedge hclk);
    #(fabric_period / 4);
    fabric_sample();
  end

  bit reset_transfer_seen;

  function automatic void fabric_sample();
    longint k = fabric_edges;
    bit reset_at_edge;

    if (test_mode !== 1'b0) return;

    // the outputs after edge k show the reset when that edge saw hresetn low. After the
    // release they already answer a transfer made in the first cycle.
    reset_at_edge = fabric_reset_active && k >= fabric_reset_first_edge + RESET_EFFECT_EDGES - 1;
    // a transfer presented during the reset is answered with ERROR instead
    if (fabric_reset_active && ahb_busy) reset_transfer_seen = 1;
    if (reset_at_edge) begin
      if (irq !== 1'b0 || (!reset_transfer_seen && (hreadyout !== 1'b1 || hresp !== 1'b0)))
        fail($sformatf("fabric reset: hreadyout %b hresp %b irq %b after edge %0d of the reset, expected 1 0 0",
                       hreadyout, hresp, irq, k - fabric_reset_first_edge + 1));
      fabric_judging = 1;
    end

    if (hresetn !== 1'b1 && !fabric_reset_active) begin
      fabric_reset_active = 1;
      reset_transfer_seen = 0;
      fabric_reset_first_edge = fabric_reset_count == 0 ? 1 : k + 1;
      fabric_reset_assert_time = $realtime;
      fabric_reset_count++;
    end else if (hresetn === 1'b1 && fabric_reset_active) begin
      fabric_reset_active = 0;
      fabric_release_edge = k + 1;
      fabric_release_time = $realtime;
    end

    if (!fabric_judging || fabric_reset_active || reset_at_edge) return;
    if ($isunknown({hreadyout, hresp, irq}))
      fail($sformatf("unknown AHB output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
    if (fabric_outputs_early !== {hreadyout, hresp, irq, hrdata}) fail("an AHB output changed between clock edges");
    if (hsel !== 1'b1 && hreadyout !== 1'b1 && !ahb_busy) fail("hreadyout low with no transfer in progress");
  endfunction

  `include "onager_dte_tb_tests.svh"

endmodule
