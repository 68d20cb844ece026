#!/usr/bin/env python3
"""Prove that the byte count passed from the sequencer to the packer never exceeds 32."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

SOURCES = ["descriptor_sequencer.sv", "field_walker.sv", "byte_crossbar.sv", "conversion_lanes.sv"]

# the gate model passes its enable on the clock net, and the gated registers take it as an enable
GATED_PROCESSES = {
    "descriptor_sequencer.sv": [
        ("always_ff @(posedge entry_capture_clock) begin", "always_ff @(posedge clk) if (entry_capture_clock) begin"),
        ("always_ff @(posedge field_clock) begin", "always_ff @(posedge clk) if (field_clock) begin"),
        ("always_ff @(posedge chunk_clock) begin", "always_ff @(posedge clk) if (chunk_clock) begin"),
    ],
}

# The units' own assertions are taken out. They hold only from reset, and the reader
# does not take their implication operator.
UNIT_ASSERTION = re.compile(r"^[ \t]*\w+:\s*assert property\b.*?;[ \t]*\n", re.MULTILINE | re.DOTALL)

GATE_MODEL = """module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable || test_enable;

endmodule
"""

# Every input is free and every register of the units starts at an arbitrary value.
# Without a held reset each stage is checked from the first edge at which the stage
# before can have written it. A reset held from the start reaches the registers at
# the second edge, through the units' reset flop, so the checks then start two edges later.
CHECKER = """module count_check #(
  parameter int WINDOW_BYTES = {window},
  parameter int BOUND = 32,
  parameter int RESET_CYCLES = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      message_valid,
  input  logic [63:0]               message_descriptor,
  input  logic                      table_read_taken,
  input  logic [63:0]               table_entry,
  input  logic                      line_stored,
  input  logic                      message_closed,
  input  logic                      line_credit,
  input  logic                      message_credit,
  input  logic [WINDOW_BYTES*8-1:0] window_data
);

  localparam int FIRST = (RESET_CYCLES > 0) ? 3 : 1;

  logic [3:0] cycle = 4'd0;
  logic       reset_n;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign reset_n = (RESET_CYCLES > 0) ? (int'(cycle) >= RESET_CYCLES) : rst_n;

  logic         select_valid;
  logic [5:0]   select_count;
  logic         select_last;
  logic         select_error;
  logic [191:0] byte_select;
  logic [191:0] range_select;
  logic [2:0]   drop_length;
  logic         drop_swap;
  logic [255:0] lane_control;
  logic         cross_valid;
  logic [5:0]   cross_count;
  logic         cross_last;
  logic         cross_error;
  logic [255:0] cross_data;
  logic [31:0]  lane_sign;
  logic [31:0]  lane_overflow;
  logic [255:0] cross_control;
  logic         convert_valid;
  logic [5:0]   convert_count;
  logic         convert_last;
  logic         convert_error;
  logic [255:0] convert_data;

  descriptor_sequencer #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_descriptor_sequencer (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .message_valid      (message_valid),
    .message_ready      (),
    .message_descriptor (message_descriptor),
    .table_read         (),
    .table_index        (),
    .table_read_taken   (table_read_taken),
    .table_entry        (table_entry),
    .line_stored        (line_stored),
    .message_closed     (message_closed),
    .message_release    (),
    .window_read_low    (),
    .window_read_high   (),
    .window_advance     (),
    .window_slot        (),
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
    .range_error_pulse  (),
    .sequencer_busy     ()
  );

  byte_crossbar #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_byte_crossbar (
    .clk           (clk),
    .rst_n         (reset_n),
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

  conversion_lanes u_conversion_lanes (
    .clk           (clk),
    .rst_n         (reset_n),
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

  always_comb begin
    if (cycle >= 4'(FIRST)) begin
      slice_count_bound: assert (u_descriptor_sequencer.slice_count <= 6'(BOUND));
    end
    if (cycle >= 4'(FIRST + 1)) begin
      lane_stage_count_bound: assert (u_descriptor_sequencer.lane_stage_count <= 6'(BOUND));
    end
    if (cycle >= 4'(FIRST + 2)) begin
      select_count_bound: assert (select_count <= 6'(BOUND));
    end
    if (cycle >= 4'(FIRST + 3)) begin
      cross_count_bound: assert (cross_count <= 6'(BOUND));
    end
    if (cycle >= 4'(FIRST + 4)) begin
      convert_count_bound: assert (convert_count <= 6'(BOUND));
    end
  end

endmodule
"""

JOB = """[options]
mode {mode}
depth {depth}

[engines]
{engine}

[script]
read_slang -j 1 --top count_check -G BOUND={bound} -G RESET_CYCLES={reset_cycles} {sources}
hierarchy -top count_check
proc
memory_map
flatten
chformal -remove count_check/u_*
opt_clean

[files]
{files}
"""

ENGINES = {
    "pdr": ("prove", "abc pdr"),
    "induction": ("prove", "smtbmc yices"),
    "bmc": ("bmc", "abc bmc3"),
}


class ProofError(Exception):
    pass


def substitute(text, old, new, count):
    found = text.count(old)
    if found != count:
        raise ProofError(f"'{old}' found {found} times in the RTL, expected {count}")
    return text.replace(old, new)


def window_bytes(rtl):
    match = re.search(r"parameter\s+int\s+WINDOW_BYTES\s*=\s*(\d+)", open(os.path.join(rtl, "onager_dte.sv")).read())
    if not match:
        raise ProofError("WINDOW_BYTES not found in onager_dte.sv")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--limit", type=int, default=1200, help="seconds for the proof")
    parser.add_argument("--bound", type=int, default=32, help="largest count allowed")
    parser.add_argument("--reset-cycles", type=int, default=0,
                        help="cycles of reset from the start, never repeated; 0 leaves reset free throughout")
    parser.add_argument("--engine", choices=ENGINES, default="pdr")
    parser.add_argument("--depth", type=int, default=20, help="steps for bmc and induction")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    label = f"count bound {arguments.bound}"
    folder = os.path.abspath(arguments.folder)
    start = time.time()

    try:
        if not 0 <= arguments.bound <= 63:
            raise ProofError("bound must lie in 0 to 63")
        if not 0 <= arguments.reset_cycles <= 7:
            raise ProofError("reset cycles must lie in 0 to 7")

        # copies with the gates as enables
        copies = {}
        assertions = 0
        for name in SOURCES:
            text = open(os.path.join(arguments.rtl, name)).read()
            for old, new in GATED_PROCESSES.get(name, []):
                text = substitute(text, old, new, 1)
            text, removed = UNIT_ASSERTION.subn("", text)
            assertions += removed
            if re.search(r"posedge (?!clk\b)", text):
                raise ProofError(f"{name} has a clock other than clk")
            copies[name] = text
        copies["clock_gate.sv"] = GATE_MODEL
        copies["count_check.sv"] = CHECKER.replace("{window}", str(window_bytes(arguments.rtl)))

        os.makedirs(folder, exist_ok=True)
        for name, text in copies.items():
            with open(os.path.join(folder, name), "w") as output:
                output.write(text)

        mode, engine = ENGINES[arguments.engine]
        with open(os.path.join(folder, "count_bound.sby"), "w") as output:
            output.write(JOB.format(mode=mode, depth=arguments.depth, engine=engine, bound=arguments.bound,
                                    reset_cycles=arguments.reset_cycles, sources=" ".join(copies),
                                    files="\n".join(os.path.join(folder, name) for name in copies)))

        # proof
        command = ["sby", "-f", "--prefix", os.path.join(folder, "job"), os.path.join(folder, "count_bound.sby")]
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
        except FileNotFoundError:
            raise ProofError("sby not found")
        try:
            log = process.communicate(timeout=arguments.limit)[0]
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise ProofError(f"sby ran past {arguments.limit} s")
        with open(os.path.join(folder, "sby.log"), "w") as output:
            output.write(log)
        seconds = round(time.time() - start)

        status = re.search(r"DONE \((\w+), rc=(\d+)\)", log)
        failed = re.findall(r"failed assertion count_check\.(\w+) at \S+ step (\d+)", log)
        trace = re.search(r"counterexample trace: (\S+)", log)
        if status and status.group(1) == "PASS" and mode == "prove":
            print(f"unit assertions left out: {assertions}")
            print(f"PASS {label}: slice, lane stage, select, crossbar and converter counts proved for every cycle ({seconds} s)")
            return 0
        if status and status.group(1) == "PASS":
            print(f"FAIL {label}: no counterexample in {arguments.depth} steps, which is not a proof ({seconds} s)")
            return 1
        if status and status.group(1) == "FAIL":
            names = ", ".join(f"{name} at step {step}" for name, step in failed) or "an assertion"
            path = f", trace {trace.group(1)}" if trace else ""
            print(f"FAIL {label}: counterexample to {names}{path} ({seconds} s)")
            return 1
        answer = status.group(1) if status else f"sby exit {process.returncode}"
        print(f"FAIL {label}: no answer ({answer}), see {os.path.join(folder, 'sby.log')} ({seconds} s)")
        return 1

    except Exception as error:
        print(f"FAIL {label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
