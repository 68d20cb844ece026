Testbench regression
====================

Sign-off runs the top-level testbench for one seed a run (two for
``test=random``), which keeps CI short. ``make regression`` runs the same
testbench on the RTL in the four-state simulator for many seeds, side by side,
and fails on any run that does not end with ``BENCH PASS``. Each run checks
its own packet lines, error counts and AHB reads against the testbench's
model, and the RTL assertions (the 10-cycle packer bound among them) are
active in every run.

Only five runs draw from the seed. The bank conflict, conversion, latency
and range runs are directed and gave the same log for seeds 1 and 2 apart
from the seed line, so the regression runs them once.

Results
-------

``make regression`` at commit 3f2c123, twelve runs at a time, 285 s (382 s
at commit 0e5041c, with the same counts):

==============  =====  ======  ========  ============  =============
Run             Seeds  Passed  Messages  Packet lines  AHB accesses
==============  =====  ======  ========  ============  =============
random          1,000  1,000   144,000   1,166,245     912,788
backpressure    1,000  1,000   178,000   1,407,716     179,000
table           1,000  1,000   26,000    1,308,563     150,110
core_reset      1,000  1,000   71,901    384,255       12,000
fabric_reset    1,000  1,000   54,000    278,948       12,000
bank_conflict   1      1       56        608           13
conversion      1      1       13        1,470         133
latency         1      1       4         48            13
range           1      1       19        478           35
==============  =====  ======  ========  ============  =============

::

    REGRESSION PASS: 5004 of 5004 runs passed in 284 s

The link between the domains is specified for ``core_clk`` down to 667 MHz
and ``hclk`` down to 450 MHz (Onager-DTE architecture, Link between the
domains). At the same commit the five seeded runs were repeated for seeds 1
to 200 at three pairs of periods, each with ``make regression
REGRESSION_PLUSARGS="+period_ns=C +fabric_period_ns=F"``:

==========  ==========  =====  ======
Core (ns)   hclk (ns)   Runs   Passed
==========  ==========  =====  ======
1.5         2.0         1,000  1,000
0.888       2.22        1,000  1,000
1.5         2.22        1,000  1,000
==========  ==========  =====  ======

At commit 0e5041c, before the testbench took the fabric period as a setting,
core periods of 1.0, 1.2 and 1.5 ns passed 3,000 runs the same way. Zero-delay
simulation resolves every synchronizer in a fixed cycle, so these runs check
the link's counts and order, not its margin against a late synchronizer.

``make regression-case`` plants the DR-5 fault (Onager-DTE design review,
Planted faults) in a copy of the sources and runs ``test=table`` for seeds 1
to 4. Every run failed, each on the first word read back from a table entry
written in two halves, and the case passes only then::

    FAIL table seed 1: BENCH FAIL table entry 10 low word read 01460010, expected 00390000 (at 177.800 ns)
    REGRESSION FAIL: 0 of 4 runs passed in 1 s

Not covered
-----------

The regression runs the RTL only, and no netlist. Before the project's own
script existed, the same five runs and the four directed ones were also run
for seeds 1 to 1,000 in the sign-off command's Verilator build of the
testbench, with no failure. That sweep was made by hand and is not repeated
by make.
