ECO on the routed layout
========================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between routing and
finish. It extracts the routed layout and reads the parasitics for SS and FF.
Where func setup at SS or func hold at FF is below 5 ps on those wires, it
repairs setup and then hold, lets only the new and resized cells move, takes
the wires off every net whose pins changed or moved, and has the router
route those nets again. It extracts once more, makes a second round of the
same where setup or hold is still negative, and stops with an error if either
is negative after it or the router leaves a violation. The repair may use
SLVT cells. Slew and capacitance misses on the extracted routes start a
repair too, and are repaired first. A layout
that meets both margins is written out as it was routed. The 5 ps margins
cover the difference between the router's extraction and sign-off's, which
read hold at FF 2 ps lower on run 13.

The func repair can take hold slack from the scan links, since it buffers
and resizes cells on nets that also feed an SI pin. The stage therefore reads
the repaired layout again in shift at FF, in a session of its own, and pads
every link below 5 ps on its own branch as the last top-up of the route stage
does (Scan link hold in shift). If it adds cells, the router routes the
touched nets again. A layout whose links all keep the margin is written out
as the func repair left it.

Main layout
-----------

On the layout of run 13 of the run table the stage found setup 17.8 ps and
hold 13.5 ps and changed nothing. The shift pass found every one of the 8,053
links (SI pins and scan output gates) at or above its margin and added nothing.
The final DEF built through the stage is byte for byte the DEF of sign-off
runs 1 to 4.

Cases
-----

``make eco-case`` runs the stage on the same routed layout with two sets of
constraints from ``tests/cases/``. The first widens the core clock's
uncertainty to 50 ps for setup and 25 ps for hold, so that the layout misses
both, and the scan clocks' hold uncertainty from 150 to 157 ps, so that the
links nearest their margin miss it. The second sets 180 ps of setup
uncertainty, which no repair of a routed layout can make up, and the stage
must fail.

=============  ======  ======  =====  =======  ======  ===  ======  ======
Case           Setup   Hold    Cells  Cells    Nets    DRC  Setup   Hold
               before  before  added  resized  routed       after   after
               (ps)    (ps)                    again        (ps)    (ps)
=============  ======  ======  =====  =======  ======  ===  ======  ======
wider margin   -5.2    -1.5    748    29       462     0    1.3     4.1
out of reach   -135.2  13.5    156    31       68      0    -126.1  15.4
=============  ======  ======  =====  =======  ======  ===  ======  ======

The worst setup path before the repair in the first case ran from
``scan_in[8]`` to a chain head (``u_register_block.access_data[23]``, SI) and
the worst hold path from ``gin_data[18]`` to its port register. The repair
added 748 hold buffers for 143 endpoints below the hold margin.

In shift the first case then had 15 links below the 5 ps margin, the worst at
-0.4 ps against 157 ps of uncertainty. The shift pass added one cell to each,
10 SLVT buffers on chain heads and 5 HB4xp67, and the router routed the
touched nets with no violation. On the finished layout, with the case's shift
constraints, the links' worst hold slack at FF is 5.5 ps and the scan outputs'
11.7 ps (``final_shift_timing.rpt``). The target, both cases with the
fill and GDS of the first, takes about 90 seconds on eight threads.

The target then fills the repaired layout of the first case and streams its
GDS. Sign-off's routing, lvs, slack and electrical checks, run on it with the
project's own constraints (``--only``, ``-D layout=build/eco_case/margin``),
passed at commit 1d4757f, before the shift pass, and again at commit e5d7541,
with it::

    PASS  lvs          7 of 7 items passed, 392 s
    PASS  electrical   19 of 19 items passed, 621 s
    PASS  slack        54 of 54 items passed, 623 s
    PASS  routing      5 of 5 items passed, 772 s
    figures: wire_length_um=6.2817e+05 period_ns=0.888 setup_slack_ns=0.022123 hold_slack_ns=0.009357

==========================  ===========  ============  ============
Figure                      Main layout  ECO case,     ECO case,
                                         1d4757f       e5d7541
==========================  ===========  ============  ============
Setup, func at SS           +29.1 ps     +35.6 ps      +22.1 ps
Hold, func at FF            +11.5 ps     +15.2 ps      +15.2 ps
Hold, shift at FF           +5.7 ps      +5.9 ps       +9.4 ps
==========================  ===========  ============  ============

The shift pass's buffers on ten chain heads cost func setup there, because a
chain head is also timed from its scan_in port in func (Scan link hold in
shift). The worst func path of the case at e5d7541 runs from ``scan_in[11]``
to the SI pin of ``u_byte_crossbar.cross_data[67]``. The stage does not time
func again after the shift pass. The finish stage's report does, and read
22.3 ps for setup and 15.4 ps for hold on the case. The main layout's
figures are those of sign-off run 4. The other checks of sign-off, drc among
them, were not run on the case layout.

Gated layout
------------

On the layout of the clock-gated netlist (run 15 of the layout runs) the main
flow's ECO stage again found both margins met and changed nothing. The
wider-margin case started further out, at -13.4 ps of setup (``pkt_ready``
into the packet queue) and -3.9 ps of hold (``gin_data[52]`` into its port
register), and one round of repair without SLVT cells left -3.7 ps. The
stage now lets the repair use SLVT cells, which the earlier stages keep for
the chain heads, and repairs a second time on the extracted routes of the
first round where a miss is left.

=============  ======  ======  =====  =======  ======  ===  ======  ======
Case, round    Setup   Hold    Cells  Cells    Nets    DRC  Setup   Hold
               before  before  added  resized  routed       after   after
               (ps)    (ps)                    again        (ps)    (ps)
=============  ======  ======  =====  =======  ======  ===  ======  ======
wider, 1       -13.4   -3.9    1016   72       625     0    -0.5    4.6
wider, 2       -0.5    4.6     40     9        39      0    0.9     5.0
out of reach   -143.4  11.1    140    59       144     0    -129.2  14.1
=============  ======  ======  =====  =======  ======  ===  ======  ======

The out-of-reach row sums both rounds, and the stage failed as the case asks.
The shift pass of the wider case added 12 SLVT buffers on chain heads and 4
HB4xp67, and the finished case layout keeps 5.1 ps of hold on the links and
7.5 ps on the scan outputs in shift at FF. Sign-off was not run on the case
layout of the gated netlist.

Slew and capacitance
--------------------

Sign-off's electrical check on run 17 of the layout runs found two hold
buffers over the 320 ps slew limit at SS::

    fail slew/func/SS: 2 pins over; worst hold42201/Y 0.3672 ns (at most 0.32), hold42215/Y 0.3201 ns (at most 0.32)

The route stage had put them in on estimated wires, each on one bit of the
source staging write data, which runs to the same pin of all four banks. The
stage now also counts slew and capacitance misses on the extracted routes,
repairs them ahead of setup and hold, and fails if any is left. On that
layout the first round left one of the two and the second cleared it, with
setup unchanged at 9.7 ps and hold from 12.5 to 13.6 ps (run 18 of the
layout runs).
