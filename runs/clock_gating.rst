Clock gating of the wide banks
==============================

Onager-DTE architecture plans clock gates behind the ``clock_gate`` wrapper,
with ``scan_en`` as their test enable, and keeps each gate with its registers
in one shift group. The RTL of the first freeze (3e26e83) instantiated none,
so every register with an enable held its value through a multiplexer in
front of D and was clocked on every cycle. Commit 5ab9fba gates the wide
load-enable banks with 20 gates over 2,646 of the 8,037 registers (Onager-DTE
architecture, Scan, lists them). Port registers, synchronizers, registers with
a reset and the fabric-clock registers stay ungated.

RTL and synthesis
-----------------

The bench passed all twelve runs unchanged. A side-by-side run of the frozen
and the gated RTL through every bench run, in a scratch wrapper that is not
kept in the project, showed no difference at any output on any clock edge. Coverage stayed at 100% of lines and 99.75% of
branches. Synthesis gave 44,381 cells (8,037 registers) against 47,827, since
the hold multiplexers are gone, and the equivalence check proved the placed
netlist equal to the RTL in 33 seconds.

The mutant check caught 27 of 30 in the draw and 20 of 20 in control logic.
The three survivors were set aside or proved harmless on the frozen RTL. On
the gated RTL the mutant prover reads the gated arrays, written from several
gated clocks, as a memory that it cannot model, so it settles none of them.
No test can catch any of the three:

* the ready comparison of the descriptor queue with bit 1 of its sum held at
  zero, since a 3-bit value is below 4 exactly when bit 2 is clear;
* the packer's empty-line test with bit 4 of the fill held at zero, in the
  copy of that test that feeds byte 30 alone, which is zero above the fill
  whenever the fill is 16;
* the chip enable of output staging bank 3 left open while ``scan_en`` is
  high, which only lets the macro read in shift, where its write enable
  stays closed by ``scan_en``.

A fault that zeroes the first 16 bytes of a half-full line, as the second
survivor would in every byte, fails 10 of the 12 runs.

``make mutant-proof`` proves the second survivor equal to the RTL at every
output of the packer, in about 10 seconds, with a sequential proof of the
packer alone. The proof starts both copies from the same arbitrary register
state, holds ``rst_n`` low in the first cycle and ``convert_valid`` low in
the first two, and leaves every input free after that, except that
``convert_count`` is at most 32, as the crossbar sends it (Onager-DTE
architecture, Throughput), and ``scan_en`` is low. The clock gates are taken
as plain enables. Without either limit the mutant differs from the RTL: a
count of 31 followed by 49 leaves a spilled byte 30 at a fill of 16, and
``scan_en`` high loads bytes while the fill stands. The same mutation in
every byte's copy of the test gives a counterexample in cycle 4 (``make
mutant-proof-case``).

``make count-bound`` supplies the first limit. It proves, in about 12
seconds with ABC's PDR through SymbiYosys, that the count from the sequencer
through the crossbar and the conversion lanes to the packer never exceeds 32,
from any start state of those units and with reset and every input free.
The combiner takes or splits a chunk only when its output prefix is at most
32, and the later stages copy the count unchanged, so the bound holds in
every state. A bound of 31 is refused with a counterexample in which a
contiguous byte field fills a 32-byte slice (``make count-bound-case``). The
clock gates are taken as enables here too, and shift and capture are not
covered. The second limit holds in func mode, where ``scan_en`` is low. The
mutant is therefore equal to the RTL in functional operation, where the
testbench checks every transfer.

Sign-off's register comparison (rtl) could not read the same arrays either,
and failed to run in the first sign-off run of the gated layout::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Commit c67c4d0 therefore declares the gated queues and buffers as packed
arrays. The registers, their function and the 44,381 cells are unchanged, and
the rtl check then passed (6 of 6). On the packed RTL the mutant check of sign-off
run 7 caught 30 of 30 and 20 of 20 in control logic. It proved the descriptor
queue's comparison equivalent, and set aside the other two by its rule for
reads that no output uses and for scan mode, and drew others in their place.

Layout
------

Run 14 of the run table, the first layout of the gated netlist, failed the
project's floorplan check twice. The sweep that forms the shift groups moved
each gated bank whole, up to 257 registers at once, so the groups held 24% to
26% of the registers and the chains 482 to 522 (7.7% apart, limit 5%). The
groups now take each gated bank by the sweep and then fill every group to its
exact share with the registers that are clocked on their own, which gives
chains of 502 and 503. The smaller core also put both table macros 2.16 um
below the core, because the column placement had started to reserve room for
the rail raise at the top of the core. A column now starts one grid step
lower only where the raise would carry it past the core's top edge.

Sign-off's slack check on run 15 found 19 clock gate enables short of hold in
shift at FF, worst -31 ps, all in the descriptor queue, whose write pointer
drives the entry gates through one AND gate under the scan clocks' 150 ps of
uncertainty::

    fail hold/shift/FF: -0.031229 ns (at least 0), u_descriptor_queue.write_pointer[1]$_DFFE_PP_/QN
        to u_descriptor_queue.g_entry[0].u_gate.u_cell/ENA; 19 of 9334 endpoints miss

In shift ``scan_en`` holds every gate open, so the gate's latch takes a
constant and ENA captures nothing. The shift constraints drop the hold check
there, as they already do at the D pins and the macro inputs, and the shift
simulation of the routed netlist shifts every gated register on every edge
of its group clock.

=======================================  ================  ================
Figure                                   Run 13 (3e26e83)  Run 15 (gated)
=======================================  ================  ================
Synthesized cells                        47,827            44,381
Placed cells, without taps and fill      87,119            85,528
Area, macros included                    24,587 um2        24,381 um2
Die                                      302.45 x 153.36   299.70 x 152.28
Scan hold cells                          31,067            31,044
Func setup at SS, extracted (flow)       +17.8 ps          +9.6 ps
Func hold at FF, extracted (flow)        +13.5 ps          +11.1 ps
Core clock insertion at SS, latest       303.0 ps          322.8 ps
Core clock skew at SS                    36.9 ps           41.4 ps
M6 over the busiest staging column       41.9% of clear    37.9% of clear
=======================================  ================  ================

The flow figures are from the ECO stage's report on the extracted routes,
the clock figures from ``make clock-report``, and M6 from the route stage.
The worst func paths at SS are still those from ``pkt_ready`` into the
packet queue and from ``scan_in`` into the padded chain heads. The gates are
clocked 100 to 150 ps ahead of their registers at SS, and none of the 25
paths of the ECO stage's report ends at a gate enable. Sign-off's figures for
the gated layout are in Sign-off runs.
