#!/usr/bin/env python3
"""Prove a mutant of funnel_packer equal to the RTL at every output from reset."""

import argparse
import os
import re
import subprocess
import sys
import time

EMPTY_TEST = "end else if (fill == 5'd0) begin"
MUTATIONS = {
    f"fill_test_byte{byte}": f"end else if ((i == {byte}) ? (fill[3:0] == 4'd0) : (fill == 5'd0)) begin"
    for byte in range(32)
}
MUTATIONS["fill_test_every_byte"] = "end else if (fill[3:0] == 4'd0) begin"

# the gate model passes its enable on the clock net, and the buffer registers take it as an enable
GATED_PROCESS = "always_ff @(posedge buffer_clock) begin"
ENABLED_PROCESS = "always_ff @(posedge clk) if (buffer_clock) begin"
GATE_MODEL = """module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable || test_enable;

endmodule
"""

# The converter sends nothing in the first two cycles and at most 32 bytes a cycle.
# scan_en is held low, because it opens both gates and the shift itself is not in the RTL.
MITER = """module packer_miter (
  input  logic         rst_n,
  input  logic         convert_valid,
  input  logic [5:0]   convert_count,
  input  logic         convert_last,
  input  logic         convert_error,
  input  logic [255:0] convert_data,
  input  logic         pack_write_taken,
  input  logic         clk,
  output logic         differ
);

  logic [1:0] cycle = 2'd0;
  logic       reset_n;
  logic       valid;
  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign reset_n = rst_n && (cycle != 2'd0);
  assign valid = convert_valid && (cycle == 2'd2);
  assign count = (convert_count > 6'd32) ? 6'd32 : convert_count;

  logic [272:0] original;
  logic [272:0] mutant;

  funnel_packer u_original (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .convert_valid    (valid),
    .convert_count    (count),
    .convert_last     (convert_last),
    .convert_error    (convert_error),
    .convert_data     (convert_data),
    .pack_write_valid (original[0]),
    .pack_write_slot  (original[8:1]),
    .pack_write_data  (original[264:9]),
    .pack_write_count (original[270:265]),
    .pack_write_final (original[271]),
    .pack_write_last  (original[272]),
    .pack_write_taken (pack_write_taken)
  );

  funnel_packer_mutant u_mutant (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .convert_valid    (valid),
    .convert_count    (count),
    .convert_last     (convert_last),
    .convert_error    (convert_error),
    .convert_data     (convert_data),
    .pack_write_valid (mutant[0]),
    .pack_write_slot  (mutant[8:1]),
    .pack_write_data  (mutant[264:9]),
    .pack_write_count (mutant[270:265]),
    .pack_write_final (mutant[271]),
    .pack_write_last  (mutant[272]),
    .pack_write_taken (pack_write_taken)
  );

  assign differ = (original != mutant);

endmodule
"""

SYNTHESIS = """read_slang -j 1 --top packer_miter --ignore-assertions funnel_packer.sv funnel_packer_mutant.sv clock_gate.sv packer_miter.sv
proc
flatten
opt -fast
techmap
opt -fast
dfflegalize -cell $_DFF_P_ 01
aigmap
setundef -undriven -zero
opt_clean -purge
write_aiger -zinit -miter -ascii -map miter.map miter.aag
"""


class ProofError(Exception):
    pass


def substitute(text, old, new, count):
    found = text.count(old)
    if found != count:
        raise ProofError(f"'{old}' found {found} times in the RTL, expected {count}")
    return text.replace(old, new)


def run(command, folder, log, limit):
    with open(os.path.join(folder, log), "w") as output:
        try:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=limit, env=dict(os.environ, TMPDIR="/tmp"))
        except FileNotFoundError:
            raise ProofError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise ProofError(f"{command[0]} ran past {limit} s")
    if result.returncode != 0:
        raise ProofError(f"{command[0]} exited with {result.returncode}, see {log}")
    return open(os.path.join(folder, log)).read()


def share_initial_state(folder):
    """Give each register of the mutant the free initial value of its twin in the original."""
    lines = open(os.path.join(folder, "miter.aag")).read().split("\n")
    header = lines[0].split()
    inputs, latches, outputs, ands = (int(word) for word in header[2:6])
    if len(header) > 7:
        raise ProofError("miter.aag has constraint or fairness sections")
    bad = int(header[6]) if len(header) > 6 else 0
    literals = [int(line) for line in lines[1:1 + inputs]]

    initial = {}
    for line in open(os.path.join(folder, "miter.map")):
        words = line.split()
        if words[0] == "init":
            initial[(words[3], int(words[2]))] = int(words[1])
    twins = {}
    for (name, bit), index in initial.items():
        original = (name.replace("u_mutant.", "u_original.", 1), bit)
        if name.startswith("u_mutant.") and original in initial:
            twins[literals[index]] = literals[initial[original]]
    if not twins:
        raise ProofError("no register pairs found in miter.map")

    def rename(literal):
        literal = int(literal)
        return str(twins.get(literal & ~1, literal & ~1) | (literal & 1))

    # the bad state becomes a plain output, which dprove takes as the miter
    merged = [f"aag {header[1]} {inputs} {latches} {outputs + bad} {ands}"]
    merged += lines[1:1 + inputs]
    for line in lines[1 + inputs:1 + inputs + latches + outputs + bad + ands]:
        words = line.split()
        first = 1 if len(words) > 1 else 0
        merged.append(" ".join(words[:first] + [rename(word) for word in words[first:]]))
    merged += lines[1 + inputs + latches + outputs + bad + ands:]
    open(os.path.join(folder, "shared.aag"), "w").write("\n".join(merged))
    return len(twins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/funnel_packer.sv")
    parser.add_argument("--limit", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("mutation", help=", ".join(MUTATIONS))
    parser.add_argument("folder")
    arguments = parser.parse_args()
    name = arguments.mutation
    folder = arguments.folder
    start = time.time()

    try:
        # mutated copy
        if name not in MUTATIONS:
            raise ProofError(f"no mutation named {name}")
        text = open(arguments.rtl).read()
        original = substitute(text, GATED_PROCESS, ENABLED_PROCESS, 1)
        mutant = substitute(original, EMPTY_TEST, MUTATIONS[name], 1)
        mutant = substitute(mutant, "module funnel_packer (", "module funnel_packer_mutant (", 1)

        os.makedirs(folder, exist_ok=True)
        sources = {
            "funnel_packer.sv": original,
            "funnel_packer_mutant.sv": mutant,
            "clock_gate.sv": GATE_MODEL,
            "packer_miter.sv": MITER,
            "miter.ys": SYNTHESIS,
        }
        for file_name, content in sources.items():
            with open(os.path.join(folder, file_name), "w") as output:
                output.write(content)

        # miter with a shared start state
        run(["yosys", "-q", "-s", "miter.ys"], folder, "miter.log", arguments.limit)
        pairs = share_initial_state(folder)
        run(["yosys", "-q", "-p", "read_aiger -module_name miter shared.aag; write_aiger shared.aig"],
            folder, "shared.log", arguments.limit)

        # proof
        log = run(["yosys-abc", "-c", "read_aiger shared.aig; strash; print_stats; dprove -v"],
                  folder, "proof.log", arguments.limit)
        seconds = round(time.time() - start)
        frame = re.search(r"asserted in frame (\d+)", log)
        verdict = re.search(r"Networks are (not )?equivalent", log, re.IGNORECASE)
        if verdict and not verdict.group(1):
            print(f"register bits with a shared free start value: {pairs}")
            print(f"PASS mutant {name} equal to the RTL ({seconds} s)")
            return 0
        if verdict and frame:
            print(f"FAIL mutant {name}: counterexample at step {frame.group(1)}")
            return 1
        if verdict:
            print(f"FAIL mutant {name}: differs, with no trace")
            return 1
        print(f"FAIL mutant {name}: no answer")
        return 1

    except Exception as error:
        print(f"FAIL mutant {name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
