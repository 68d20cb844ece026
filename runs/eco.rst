ECO on the routed layout
========================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between routing and
finish. It extracts the routed layout and reads the parasitics for SS and FF.
Where func setup at SS or func hold at FF is below 5 ps on those wires, it
repairs setup and then hold, lets only the new and resized cells move, takes
the wires off every net whose pins changed or moved, and has the router
route those nets again. It extracts once more and stops with an error if
setup or hold is still negative or the router leaves a violation. A layout
that meets both margins is written out as it was routed. The 5 ps margins
cover the difference between the router's extraction and sign-off's, which
read hold at FF 2 ps lower on run 13.

Shift hold is not repaired here. The scan links are padded on their own
branches by the last top-up on extracted routes in the route stage (Scan link
hold in shift), before the second detailed route.

Main layout
-----------

On the layout of run 13 of the run table the stage found setup 17.8 ps and
hold 13.5 ps and changed nothing. The final DEF built through the new stage is
byte for byte the DEF of sign-off runs 1 and 2.

Cases
-----

``make eco-case`` runs the stage on the same routed layout with two sets of
constraints from ``tests/cases/``. The first widens the core clock's
uncertainty to 50 ps for setup and 25 ps for hold, so that the layout misses
both. The second sets 180 ps of setup uncertainty, which no repair of a routed
layout can make up, and the stage must fail.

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
Each case takes about 25 seconds on eight threads.

The target then fills the repaired layout of the first case and streams its
GDS. Sign-off's routing, lvs, slack and electrical checks, run on it with the
project's own constraints (``--only``, ``-D layout=build/eco_case/margin``,
at commit 1d4757f), passed::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  routing      5 of 5 items passed


==========================  ===========  ============
Figure                      Main layout  ECO case
==========================  ===========  ============
Setup, func at SS           +29.1 ps     +35.6 ps
Hold, func at FF            +11.5 ps     +15.2 ps
Hold, shift at FF           +5.7 ps      +5.9 ps
==========================  ===========  ============

The main layout's figures are those of sign-off run 3. The other checks of
sign-off, drc among them, were not run on the case layout.
