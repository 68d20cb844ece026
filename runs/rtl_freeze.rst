RTL freeze
==========

The RTL is frozen at commit c67c4d0. The frozen sources are the files under
``rtl/`` that design.json lists and the macro models under ``macros/``. An RTL
change needs a reason from a timing or sign-off report, a case of the design
review or a failing test, and its commit names that reason.

The first freeze, at commit 3e26e83, followed the first full pass. The layout
of commit da45ac2 (run 13 of the layout runs), built from that RTL, met func
setup at SS by 17.8 ps in the flow's own timing, and sign-off's timing,
routing, IR drop and electrical checks passed on it (Sign-off runs). The RTL
changes that the runs called for were made before it, in commit 3e26e83: the
sequencer's credit and lane paths and the crossbar's flag path, which had set
the period.

Two changes followed. Commit 5ab9fba gates the clock of the wide
load-enable banks. Its reason is a review of the RTL against Onager-DTE
architecture, which plans clock gates with ``scan_en`` as their test enable
and keeps each gate with its registers in one shift group, where the RTL of
3e26e83 had none. The bench passes unchanged on it (Clock gating of the wide
banks). Commit c67c4d0 declares the gated queues and buffers as packed
arrays, because sign-off's register comparison could not read the unpacked
arrays that several gated clocks write. Function, registers and cell count
are unchanged.

Outline at freeze
-----------------

The core is sized from the synthesized netlist at 46% starting utilization,
cells and macros over the core, with the 2:1 aspect of Onager-DTE
architecture, Floorplan. Figures are from ``make check-floorplan`` on run 17
of the layout runs, built from commit c67c4d0, with those of the first freeze
beside them.

========================================  ==================  ==================
Item                                      Freeze at c67c4d0   Freeze at 3e26e83
========================================  ==================  ==================
WINDOW_BYTES                              48                  48
Synthesized instances (registers)         44,381 (8,037)      47,827 (8,037)
Cell area after the scan swap             6,952 um2           7,289 um2
Macro area, ten macros                    13,151 um2          13,151 um2
Core, width x height                      295.38 x 147.96 um  298.13 x 149.04 um
Core area                                 43,704 um2          44,434 um2
Starting utilization                      46.00%              46.00%
Die, width x height                       299.70 x 152.28 um  302.45 x 153.36 um
Die area                                  45,638 um2          46,384 um2
========================================  ==================  ==================

The instances include the ten macros, which sign-off's cell count leaves out
(44,371 and 47,817). The die adds the 2.16 um core margin on each side. The locked limits hold
the die of the freeze at c67c4d0 as a goal on die area, 45,638.0 to
45,638.6 um2.
