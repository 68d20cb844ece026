RTL freeze
==========

The RTL is frozen at commit 3e26e83. The frozen sources are the files under
``rtl/`` that design.json lists and the macro models under ``macros/``. From
here on an RTL change needs a reason from a timing or sign-off report, a case
of the design review or a failing test, and its commit names that reason.

The freeze followed the first full pass. The layout of commit da45ac2 (run 13
of the layout runs), built from this RTL, met func setup at SS by 17.8 ps in
the flow's own timing, and sign-off's timing, routing, IR drop and electrical
checks passed on it (Sign-off record). The RTL changes that the runs called
for were made before the freeze, in commit 3e26e83: the sequencer's credit
and lane paths and the crossbar's flag path, which had set the period.

Outline at freeze
-----------------

The core is sized from the synthesized netlist at 46% starting utilization,
cells and macros over the core, with the 2:1 aspect of Onager-DTE
architecture, Floorplan. Figures are from ``make check-floorplan`` and the
final DEF of commit da45ac2.

========================================  ==========================
Item                                      Value
========================================  ==========================
WINDOW_BYTES                              48
Synthesized cells (registers)             47,827 (8,037)
Cell area after the scan swap             7,289 um2
Macro area, ten macros                    13,151 um2
Core, width x height                      298.13 x 149.04 um
Core area                                 44,434 um2
Starting utilization                      46.00%
Die, width x height                       302.45 x 153.36 um
Die area                                  46,384 um2 (0.0464 mm2)
========================================  ==========================

The die adds the 2.16 um core margin on each side. The locked limits do not
hold the outline yet, and these are the figures to add to them.
