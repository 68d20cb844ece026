Onager-DTE layout runs
======================

Each row is one run of the layout flow. The netlist changed between runs as
the RTL was closed (A, B and C in order), so figures of different netlists
compare only roughly. Setup is func at SS and hold func at FF, from extracted
wires where the run reached the GDS and from the stage's own estimate
otherwise. Cells are the placed standard cells without taps and fill, and
area is all instances but fill, macros included.

===  =======  ======================================  ===========  ========  ========  =======  ========  ===  ======  ======
Run  Netlist  Change                                  Reached      WNS (ps)  TNS (ns)  Hold     Overflow  DRC  Cells   Area
                                                                                       (ps)                              (um2)
===  =======  ======================================  ===========  ========  ========  =======  ========  ===  ======  ======
1    A        floorplan as planned                    placement    -79.8 i   -28.6 i   -        147 d     -    56,696  21,841
2    B        macro rails off the M6 tracks, macros   detailed     -83.9 g   -36.7 g   15.0 g   0         4    -       24,971
              0.048 um apart                          route
3    B        macros of a column abutted              detailed     -43.8 g   -9.8 g    15.1 g   0         8    -       24,968
                                                      route
4    B        macros 0.096 um apart                   GDS          -31.1     -3.0      15.8     0         0    -       24,968
5    B        scan padding after the func repair,     GDS          -35.1     -5.3      12.2     0         0    90,902  25,030
              topped up on global routes
6    C        chain heads on SLVT buffers, 40 ps      GDS          -48.0     -6.9      15.0     0         0    90,448  25,017
              margin
7    C        trunk rule of double spacing alone      GDS          -52.8     -7.6      15.2     0         0    90,490  25,019
8    C        chain-head margin 25 ps                 GDS          -52.4     -7.1      15.0     0         0    -       25,037
9    C        last top-up on extracted routes, then   GDS          -52.4     -7.1      15.0     0         0    90,612  25,037
              a second detailed route
10   D        sequencer credit, lane and crossbar     GDS          11.5      0.0       15.4     0         0    -       -
              flag paths shortened in the RTL
11   D        a buffer on every port that switches    GDS          -2.5      -0.0      10.1     0         0    -       -
12   D        chain-head margin 15 ps before routing  GDS          17.8      0.0       13.5     0         0    87,119  24,587
13   D        scan port buffers named without bus     GDS          17.8      0.0       13.5     0         0    87,119  24,587
              indices
14   E        wide banks clock-gated in the RTL       GDS          5.4 e     0.0       16.1     0         0    84,951  24,297
15   E        gated banks whole in the shift groups,  GDS          9.6       0.0       11.1     0         0    85,528  24,381
              table macros back on the core
16   E        constraints read after the parasitics   GDS          21.1      0.0       4.9 e    0         0    85,707  24,395
              on extracted wires
17   F        gated arrays declared packed            GDS          9.7       0.0       12.5     0         0    84,998  24,295
18   F        ECO repairs slew and capacitance        GDS          9.7       0.0       13.6 e   0         0    85,092  24,302
19   F        scan links padded with high-Vt delay    GDS          5.0 e     0.0       13.0 e   0         0    78,910  23,659
              cells
20   F        macros clocked ahead of their group,    GDS          15.4      0.0       15.8 e   0         0    77,586  23,623
              groups balanced finer, links padded
              before the func repair
21   G        mended sequencer                        finish       12.1 e    0.0       15.2 e   0         0    -       -
22   G        port nets dont-touch                    GDS          8.9 e     0.0       14.6 e   0         0    -       -
23   G        core of the freeze                      clock tree   -         -         -        -         -    -       -
24   G        macro clock taps up to 90 um away       GDS          6.9 e     0.0       15.0 e   0         0    81,889  24,099
25   H        latency check in the RTL                GDS          5.2 e     0.0       5.1 e    0         0    -       -
26   H        ECO slew and capacitance margin of 5%   GDS          5.2 e     0.0       5.1 e    0         0    82,233  24,074
===  =======  ======================================  ===========  ========  ========  =======  ========  ===  ======  ======

Release run 21 rebuilt run 26 byte for byte from the RTL with the mended
latency check, whose netlist is the same, so it has no row of its own.

i: ideal clocks. g: global-route estimate. e: after the ECO stage's repair
(setup -17.8 ps before it in run 14, hold 0.3 ps in run 16, two slew misses in
run 18, setup -16.1 ps in run 19, hold 12.5 ps and two slew misses in run 20). d: with the platform's 25% capacity
derate; the router's own model found no overflow (M6 over the staging columns).

Runs 1 to 4 decided the macro stacking, runs 5 to 9 the order and margins of
the scan hold padding, and run 7 the trunk rule. Netlist D is the frozen RTL
of commit 3e26e83 (RTL freeze). Runs 10 to 13 were made by the flow as
committed at 3e26e83, 0b67523, c9ebbfa and da45ac2, and repeat exactly: run
12 built from a clean clone gave the same DEF. Run 13 changed names only. Shift hold at FF on the scan
links, from extracted wires:

===  ===================================================================
Run  Scan links in shift at FF
===  ===================================================================
4    22 links miss hold, worst by 104 ps (padding before the func repair)
5    2 chain heads miss hold, by 10 and 21 ps, and 2 miss func setup
6    every link meets hold (worst 1.2 ps), func setup at the heads not read
7    every link meets hold (worst 11.2 ps), 7 chain heads miss func setup
     by up to 19 ps
8    1 link and 1 scan output miss hold, by 7.8 and 1.3 ps
9    every link meets hold (worst 6.0 ps), and every chain head meets
     func setup (worst 7.5 ps)
11   every link meets hold, and one chain head misses func setup by 2.5
     ps, behind a chain-head padding 25 to 31 ps over its margin
12   every link meets hold (worst 9.8 ps, a chain head), and every chain
     head meets func setup (worst 17.8 ps)
14   a chain head misses func setup by 17.8 ps before the ECO stage, which
     repairs it, and every link meets hold after it
15   every link meets hold (worst 5.4 ps), and every chain head meets func
     setup (worst 10.1 ps), as the flow read them; sign-off found three
     chain heads short by up to 8.5 ps
16   every link meets hold (worst 5.8 ps), with the reference registers
     picked on the extracted wires
17   every link meets hold (worst 7.0 ps), and every scan output (worst
     5.7 ps)
19   every link meets hold (worst 5.6 ps), and every scan output (worst
     8.5 ps), with 24,149 delay cells instead of 31,157
20   every link meets hold (worst 6.7 ps), and every scan output (worst
     8.5 ps), with 25,776 delay cells, which now include what the func
     repair had put on the links before
===  ===================================================================

Netlist E is the RTL of commit 5ab9fba, whose wide load-enable banks are
clock-gated (Clock gating of the wide banks). Run 14 failed the floorplan
check on chain balance (7.7%) and on the table macros, which lay below the
core, and run 15 passed it. Netlist F is the same RTL with the gated queues
and buffers declared as packed arrays (commit c67c4d0), which synthesis maps
to the same 44,381 cells under other register names. Run 17 went through
sign-off run 6, whose electrical check found two hold buffers over the slew
limit, and run 18 is the same layout after the ECO stage repaired them.

The records are Window size, M6 over the staging columns, Core and fabric
clock trees, Scan link hold in shift, RTL freeze, Clock gating of the wide
banks, ECO on the routed layout, Sign-off runs, Testbench regression and
Sequencer mend after the freeze. Runs 1 to 11 did not go
through sign-off. Run 12 went through sign-off's slack and electrical checks,
and run 13 through the full sign-off (Sign-off runs).

After run 13 the flow gained an ECO stage between routing and finish, which
repairs func timing and then tops up the scan link padding for shift. On the
layout of run 13 it found setup 17.8 ps and hold 13.5 ps, above its margins,
and every scan link above its own, and changed nothing, so the flow still
builds the DEF of run 13 (ECO on the routed layout).

Netlist G is the RTL with the mended descriptor sequencer (commits 1c17a00
and 79a2a03), 47,891 cells. Runs 21 to 24 are described in Sequencer mend
after the freeze: run 21 lost the port buffer of ``pkt_ready``, run 22 grew
the die, run 23 clocked a source staging bank 16.6 ps late, and run 24 went
through the sign-off command's checks. Netlist H is the same RTL with the
simulation check of the latency to output staging in ``rtl/onager_dte.sv``.
Synthesis removes the check, but maps the rest to 47,967 cells instead of
47,891. Run 25 met setup and hold, but sign-off found one hold buffer 0.8 ps
over the slew limit, and run 26, with the ECO stage's margin, is the layout of
release run 20.

Run 20 changed the clock tree and the order of the scan padding only
(Core and fabric clock trees, Scan link hold in shift): it went through the
sign-off command's slack and electrical checks before it was committed, and
then through the full sign-off run 10, with the same DEF rebuilt by
``make signoff`` at commit e41536b.
