Core and fabric clock trees
===========================

The core clock reaches the four group clock muxes at the southwest corner,
and in func mode the four group trees below them form one core tree (Onager-DTE
architecture, Clocks, resets and modes). In shift each group tree carries its
own scan clock, and the fabric tree carries scan_clk0 with group 0. The tree
is therefore balanced below the muxes, where both modes pass. Figures are the
arrivals midway between early and late, from ``make clock-report`` and
``make group-edges``.

Tree builder moving the muxes
-----------------------------

The tree builder follows the core clock through the muxes, and on its own it
moved each group mux to the middle of its group (u_core_clock_mux3 went to
x = 245 um). The scan clocks then crossed the die from their pins unbuffered.
In shift at SS group 3 reached its registers after 512 ps and group 0 after
281 ps, against 365 ps for the core clock. ``flow/cts.tcl`` now fixes every
cell of the five mux wrappers in place before the tree is built.

Balancing above the muxes
-------------------------

The tree builder also balanced the groups partly between the core_clk pin and
the muxes, with buffers of different sizes in front of each mux. The scan
clocks do not pass there, so the groups came out unbalanced in shift. Those
buffers are removed after the tree is built, and each group tree, and the
fabric tree, is brought to the insertion of the latest group at SS by BUFx4
stages between its mux and its root. A stage is kept only if it brings the
group closer to that insertion.

A BUFx4 stage adds about 20 ps at SS, so a group could stay up to 10 ps off.
On the layout of run 19 group 0 came out 10.7 ps early at the tree stage and
13 ps early after routing, and paths from it into group 1 needed hold
buffers. Since run 20 the last step is chosen finer: the last stage may take
any of seven LVT buffers (BUFx2 to BUFx8, 8 ps apart at most), and one more
stage of any of them may follow. Each of the 56 choices is judged by the
shift it gives at the root of the group tree, which every sink of the group
follows, and the best is kept. In run 20 group 0 took a BUFx2 as its last
stage and one more, and the four groups and the fabric tree landed within
3.6 ps of the latest at SS at the tree stage (the fabric tree 3 ps late,
group 2, which takes no stage, 3.6 ps early).

SRAM clock pins
---------------

Left on the clock nets, the SRAM clock pins get a macro tree of their own.
Taken off for the tree and hung on the nearest leaf of their group afterwards,
the source staging macros sat 50 to 100 um from any leaf of group 1 (they lie
among group 0 registers), and the skew report at SS showed bank 1 clocked at
332 ps against 252 ps at the registers it exchanges data with. Each macro
clock pin therefore gets a BUFx4 of its own, beside the pin, before the tree
is built.

The tree builder then treated each macro buffer as the root of a clock net of
its own, gave it a one-cell tree (a BUFx16f driving the one pin), and
balanced the macro buffer's input with the registers, not the pin. On the
layout of run 19 the macros were clocked after their group: the source
staging banks at 310 ps at SS against 294 ps for group 1 and 281 ps for group
0, whose gather queue writes them. The macros need 50 ps of hold at every
corner on inputs that come from registers through one mux, and hold repair
put about 2,200 buffers on their write data, up to seven on one bit. Those
buffers also delayed the long write paths: the worst, from the gather
queue's read pointer to a source staging bank, spent 330 ps of its 888 ps in
hold buffers at SS and kept 12 ps of setup.

Since run 20 the extra buffer is removed, and each macro buffer is hooked to
the tree level and given the drive (any of the five clock buffers) whose
arrival at the pin comes nearest the mean of its group's registers less a
lead of 25 ps at SS. The level is searched up to four nets above the buffer's
leaf, among tree buffers within 60 um. Tree buffers left without a load are
removed. The lead costs the macros' inputs 25 ps of setup, and their read
data keeps some 300 ps. At the tree stage of run 20 the ten macros are
clocked at 269 to 278 ps at SS, 20 to 28 ps ahead of their groups, and after
routing at 253 to 273 ps, 11 to 27 ps ahead. Hold buffers on the macro
inputs fell from about 2,200 to about 70 at the tree stage. The repair on
global routes put about 1,000 back, one on most write-data bits: at FF the
banks come out only 8 ps ahead of the gather registers that write them, and
that repair keeps 15 ps of hold in hand on estimated wires.

A trial with a lead of 40 ps (the flow of commit e41536b with only that
setting changed) reached its aim on the table and two of the source banks,
and left the others up to 13 ps short within four tree levels and 60 um. It
placed 1,776 func hold buffers instead of 2,161 and left func setup at 21.4 ps
on the extracted routes instead of 15.4, but the skew over all sinks rose to
58 ps at SS (46 ps with the lead of 25), and it was not kept.

Trunk rule
----------

The trunks (clock nets that drive only clock buffers) route on M6 and M7. A rule
of double width and spacing cannot be drawn there: the M6 and M7 width tables
go from 0.032 um to 0.16 um, and the router wrote 3,826 um of the trunks as a
taper of plain width without the wider spacing. The rule now doubles the
spacing alone, and the trunks route with 11 um of taper, at their pins.

Results
-------

Run 20 (commit e41536b), from ``make clock-report`` and ``make group-edges``:

========  ===========================  ===========================
Corner    Tree stage, placement        Routed, extracted
          estimate
========  ===========================  ===========================
SS        269 to 306 ps, skew 37 ps    253 to 299 ps, skew 46 ps
TT        200 to 230 ps, skew 30 ps    195 to 221 ps, skew 26 ps
FF        160 to 190 ps, skew 30 ps    158 to 180 ps, skew 22 ps
========  ===========================  ===========================

Every core-clock sink is counted, the ten SRAM clock pins too, and at SS the
earliest sinks are now the macros, by design. The gather, descriptor and
packet register columns stay within 13 ps of the mean arrival at every
corner (target 30 ps, sign-off limit 44 ps). The fabric tree takes seven delay
stages. In shift the gap between neighbouring groups is at least 1,184 ps at
every corner, group 3 to the next group 0 included.

The groups are balanced at SS on estimated wires. At the tree stage their
register means lie within 4 ps of each other at SS and 16 ps at FF, because
group 3 has the longest wires and the delay stages of the others scale like
cells. After routing they lie within 10 ps at SS and 8 ps at FF.

Run 19 (commit e44258d), for comparison: 272 to 311 ps at SS after routing,
skew 39 ps (TT 32, FF 29), the latest sinks being the source staging macros.
