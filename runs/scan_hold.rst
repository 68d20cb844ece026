Scan link hold in shift
=======================

In shift at FF the scan clocks carry 150 ps of hold uncertainty, and a chain
link from SDFH QN to the next SI misses hold by about that much (Onager-DTE
architecture, Scan). ``flow/scan_hold.tcl`` pads each link on its own branch:
it inserts delay cells between the net of the previous register's output,
which also feeds logic, and the SI pin, and marks them dont_touch. It reads
``constraints/shift.sdc`` at FF, counts the cells from each link's hold
slack, and repeats until every link keeps its margin (15 ps) or three rounds
have passed. The last link of each chain ends at the scan_en gate in front of
its scan_out port, and that gate input is padded the same way.

Order of the repairs
--------------------

Padded right after the tree, before the func repair, the links lost their
margin again. The func setup repair at SS buffers the long scan_in nets and
moves the SI branches of shared output nets, because the chain heads are also
timed from scan_in in func. After routing and extraction, 22 links missed hold
in shift at FF, the worst by 104 ps (run 4 of the run table), when no later
pass topped the padding up. The padding then moved behind the func repair of
the tree stage, a second pass was added to top it up after the func repair on
the global routes, and a third to read the extracted detailed routes. The
third pass moves only its own new cells, takes the wires off the nets they
join, and the router then routes those nets again around the rest. The ECO
stage later added a fourth, after its own func repair.

Behind the func repair, the links took func hold buffers first: an SI pin is
timed in func as well, against the core clock's 10 ps of hold uncertainty,
and a link from one register to the next in a group with 30 ps of skew fails
it. On the layout of run 19 some 1,650 of the 5,095 func hold buffers sat on
scan links, and every one of those links then took its full shift padding on
top. With the three top-up passes in place, run 20 pads the links right after
the tree again, before the first func repair. The func repair then finds the
links met, and the passes after it restore what it takes away.

Estimated and routed wires differ by up to 25 ps on the long chain-head nets.
With the second pass alone, one link and one scan output of the routed layout
missed hold by 7.8 and 1.3 ps (run 8 of the run table).

Chain heads
-----------

A chain head is timed twice from its scan_in port: for setup in func at SS,
against the port budget of 355 ps, and for hold in shift at FF. The window is
narrow. A head that needs 186 ps of delay at FF has about 430 ps at SS, a
ratio of 2.3, and with the 5% derates HB4xp67 takes 2.4 times its FF delay at
SS. The heads take SLVT BUFx2 cells instead (1.8 times). With LVT BUFx2 and a
15 ps margin, two heads of the routed layout missed hold in shift by 10 and
21 ps, and two others missed func setup by 5 and 10 ps. With a margin of 40 ps
every head met hold by at least 19 ps, and seven missed func setup by up to
19 ps. Hold at the near heads came out as estimated and at the far heads about
20 ps lower, so a margin between 22 and 29 ps meets both on that layout, and
25 ps is used before routing. On extracted wires the margin is 5 ps for every
link.

Results
-------

The tree stage added 27,524 HB4xp67 cells and 248 SLVT buffers on 7,274 links
(16 of them chain heads), the top-up on global routes 107 and the one on
extracted routes 3, for 27,882 cells and 2,837 um2 in all. The routed layout
meets hold in shift at FF on every link (``build/pnr/final_shift_timing.rpt``),
and every chain head meets func setup at SS, the worst by 7.5 ps.

=====================  =====  ========  =======
Endpoints, shift, FF   Count  Worst ps  Failing
=====================  =====  ========  =======
Scan links (SI)         7258       6.0        0
Scan outputs              16       9.3        0
Register data pins      7258    -130.6     1276
=====================  =====  ========  =======

The data pins that fail are those behind the functional input ports (pkt_ready,
gin_data, dsc_data, hwdata and the rest), which the shift constraints drive
with the scan ports' timing against group 0 or group 3, and a further 327
functional outputs fail the same way. These paths were not padded: in func the
same inputs have the port budgets of 355 to 445 ps, and 130 ps of padding at
FF would cost about 300 ps at SS on them. They stay open for the constraints.

Reference registers on extracted wires
--------------------------------------

The constraints time the scan ports against a register of the group that
sits near the mean clock arrival, and that register is picked when the
constraints are read. The flow's routed stages read them before the
parasitics, so they picked on other arrivals than sign-off, which reads the
parasitics first. On the clock-gated layout (run 15 of the layout runs) the
flow saw every link at least 5.4 ps above hold in shift at FF, and sign-off's
run found three chain heads short, the worst by 8.5 ps::

    fail hold/shift/FF: -0.008485 ns (at least 0), scan_in[4] to u_descriptor_sequencer.entry_base[4]$_DFF_P_/SI;
        3 of 9314 endpoints miss, by 0.01783 ns in all

On the same layout and extraction the router's timer read 5.5 ps for that
head with the constraints read first and -7.1 ps with the parasitics read
first. The top-up on extracted routes, the ECO stage and the finish stage's
reports now read the constraints after the parasitics. On run 16 the last
top-ups added 17 cells to the heads and the links, the ECO stage repaired
func hold at FF from 0.3 ps to 4.9 ps with 175 cells, its shift pass added 3
SLVT buffers, and the finished layout keeps 5.8 ps on the links.

High-Vt delay cells
-------------------

The padding was first built from RVT HB4xp67, about 37 ps at FF and its own
load, and took 31,157 cells on the layout of run 18: four cells on 6,915
links and three on 1,030. The kit's high-Vt flavour (the ``_SRAM`` cells,
with the same footprint and pins) gives HB4xp67 about 46 ps there. Swapped in place on the
routed layout of run 18, those cells raised the median link's hold slack in
shift at FF from 40.2 to 75.2 ps, 8.8 ps a cell, and the links' slack then
called for about 23,500 cells. On that swapped copy sign-off's placement,
structure, equiv, lvs, corners and gatesim checks passed, so the command
reads the flavour.

The flow now loads the flavour's physical views and its INVBUF Liberty, and
keeps ``*_ASAP7_75t_SRAM`` on every repair's don't-use list, so that only the
padding step places it, at 47 ps a cell. Run 19 padded the 8,037 links with
23,876 high-Vt cells and 273 SLVT chain-head buffers:

=========================  ===========  ===========  ===========
Layout                     Run 18       Run 19       Run 20
=========================  ===========  ===========  ===========
HB4xp67 cells              30,898 R     23,876 SRAM  25,476 SRAM
SLVT chain-head buffers    259          273          300
Func hold buffers          -            5,095        2,161
Placed cells               85,092       78,910       77,586
Cell area (um2)            10,975       10,332       10,296
Routed utilization         55.6%        54.1%        54.1%
Hold in shift, FF          +7.2 ps      +5.5 ps      +6.5 ps
Setup in func, SS          +12.9 ps     +2.5 ps      +14.7 ps
Shift workload power       26.5 mW      26.1 mW      25.9 mW
=========================  ===========  ===========  ===========

Slack and power are sign-off's (runs 7, 8 and 10). In run 19 the ECO stage
found func setup at -16.1 ps on the extracted routes, against +9.7 ps in run 18, from
the gather queue's count to the source staging macros and on a chain head,
and repaired it to +5.0 ps with 333 cells. Sign-off read +2.5 ps on the same
chain head. The count is still above the 20,000 planned, because the design
has 8,037 registers, not the 5,400 to 6,500 estimated.

The functional hold repair uses RVT and LVT buffers, 5,095 of them on the
layout of run 19, some 1,650 of which sat on scan links and about 2,200 on
the macros' write data. Run 20 pads the links before the func repair and
clocks the macros ahead of their groups (Core and fabric clock trees), and
places 2,161. Its padding is 1,627 cells larger, because the links no longer
take func buffers first, and the placed cells are 1,324 fewer. A trial that
freed the high-Vt delay cells for the tree stage's hold repair as well
inserted 2,312 hold buffers there instead of 2,910 (run 19's flow), and the
finish stage then found 284 ports without a buffer of their own, so it was
not kept.
