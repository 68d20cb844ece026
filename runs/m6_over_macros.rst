M6 over the staging columns
===========================

M6 is the only layer that crosses a staging macro east-west (Onager-DTE
architecture, Floorplan), and the first global route of the placed netlist
overflowed there. With the platform's uniform capacity derate of 25% it left
147 tracks over capacity, 146 of them on M6. The congestion report put every
one but a few over the east source column (x 70 to 110 um, y 60 to 125 um),
most of them at its pin edge.

Cause
-----

The macro grid drops from each M7 strap onto every M4 supply rail of a macro,
and each via stack leaves an M6 pad 0.054 um high. A rail lies every 0.384 um,
so the pads take a fixed share of the M6 tracks along the whole width of a
column. The share depends on where the rails fall against the M6 track grid
(pitch 0.064 um). A rail centred on a track blocks three tracks, one between
two tracks blocks two. Stacked at 46.8 um, the upper macro of every column had
its rails on the tracks.

==========================  ======  ================  ================
Macro                       Tracks  Clear, placed     Clear, rails off
                                    as planned        the tracks
==========================  ======  ================  ================
Lower macro of a column        732  514 (70%)         514 (70%)
Upper macro of a column        731  407 (56%)         514 (70%)
==========================  ======  ================  ================

The demand is also above the plan. The plan counts the 512 window nets over the
east source column (35% of its tracks). The router counts 597 to 620 nets
crossing it, because the placer puts part of the bank read multiplexers east of
the column rather than in the channel.

Fix
---

``flow/macros.tcl`` raises each staging macro by whole M4 pitches (at most
0.144 um) until its rails lie as far as possible from the M6 tracks, so every
column keeps 70% of its tracks clear. ``flow/power_grid.tcl`` is unchanged, and
M6 still carries no strap over the macros.

The first routed run with the raised macros left 4 detailed-route violations,
M4 spacing between the two macros of each column, which were then 0.048 um
apart. With the macros abutted the next run left 8, because the lowest pins of
an upper macro lie 0.048 um above the wide M4 obstruction of the macro below,
inside the 0.072 um spacing to wide metal. The macros of a column now stand
0.096 um apart (``macro_stack_gap``), and detailed routing ends with no
violation.

=============================  ==========================  =========================  ==========
Floorplan                      Overflow, platform derate   Overflow, router's model   DRC
=============================  ==========================  =========================  ==========
As planned (first netlist)     147                         0                          not routed
Rails off the tracks, 0.048    109                         0                          4
Rails off the tracks, abutted  not run                     0                          8
Rails off the tracks, 0.096    177 (later netlist)         0                          0
=============================  ==========================  =========================  ==========

The flow routes with the router's own capacity model, which counts the pads as
blockages and adds no uniform derate. A derate of 25% on M6 counts the pads
twice over the macros, where no pin needs access. The platform derate still
overflows at the east source column after the fix, so the figure that decides
is detailed routing, which ends clean only on the last of these layouts.

M6 use over each column
-----------------------

The route stage writes ``build/pnr/route_m6.rpt``: the nets whose M6 guides
cross the middle of each column, against all M6 tracks and against the tracks
clear of pads along the whole width. From run 9 of the run table:

=============================  ====  ======  =====  =========  ========
Column (west edge)             Nets  Tracks  Clear  Of tracks  Of clear
=============================  ====  ======  =====  =========  ========
Source staging, x = 22.0 um     234    1464   1026      16.0%     22.8%
Source staging, x = 73.0 um     619    1464   1026      42.3%     60.3%
Output staging, x = 199.6 um    317    1464   1026      21.7%     30.9%
Output staging, x = 251.0 um    246    1464   1026      16.8%     24.0%
=============================  ====  ======  =====  =========  ========

The east source column is over the 35% of the design review (DR-10). It routes,
but it is the first place to look if the window grows or the placement of the
read multiplexers changes.

On the layout of sign-off runs 10 to 15 (layout run 20, the same DEF in each),
the report reads as below. The east source column is the busiest, at 24.0% of
its tracks and 34.3% of the clear ones, within the 35% of DR-10:

=============================  ====  ======  =====  =========  ========
Column (west edge)             Nets  Tracks  Clear  Of tracks  Of clear
=============================  ====  ======  =====  =========  ========
Source staging, x = 22.0 um     267    1464   1026      18.2%     26.0%
Source staging, x = 73.0 um     352    1464   1026      24.0%     34.3%
Output staging, x = 192.7 um    315    1464   1026      21.5%     30.7%
Output staging, x = 244.1 um    211    1464   1026      14.4%     20.6%
=============================  ====  ======  =====  =========  ========
