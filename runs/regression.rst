Testbench regression
====================

Sign-off runs the top-level testbench for one seed a run (two for
``test=random``), which keeps CI short. ``make regression`` runs the same
testbench on the RTL in the four-state simulator for many seeds, side by side,
and fails on any run that does not end with ``BENCH PASS``. Each run checks
its own packet lines, error counts and AHB reads against the testbench's
model, and the RTL assertions and the latency check to output staging are
active in every run.

The bank conflict, conversion, latency and range runs are directed and gave
the same log for seeds 1 and 2 apart from the seed line, so the regression
runs them once. The workload and shift power runs, which give the power
figures, are left out on the RTL, where the shift run changes nothing, and
run on the netlist below.

Results
-------

``make regression`` at commit d368961, twelve runs at a time, 360 s:

==============  =====  ======  ========  ============  =============
Run             Seeds  Passed  Messages  Packet lines  AHB accesses
==============  =====  ======  ========  ============  =============
random          1,000  1,000   144,000   1,166,245     913,788
backpressure    1,000  1,000   178,000   1,407,716     180,000
table           1,000  1,000   26,000    1,308,563     151,110
core_reset      1,000  1,000   104,357   557,623       12,000
fabric_reset    1,000  1,000   100,000   516,435       12,000
bank_conflict   1      1       56        608           14
conversion      1      1       13        1,470         134
latency         1      1       4         48            14
range           1      1       19        478           36
==============  =====  ======  ========  ============  =============

::

    REGRESSION PASS: 5004 of 5004 runs passed in 360 s

AHB accesses are those carried out since the run's last reset. Commit 3f2c123
passed the same 5,004 runs in 285 s, with one access fewer in every run
without a reset and fewer messages in the reset runs, which have since gained
four steps (Quiet cycles of the link, below).

The link between the domains is specified for ``core_clk`` down to 667 MHz
and ``hclk`` down to 450 MHz (Onager-DTE architecture, Link between the
domains). With the testbench of commit d368961 the five seeded runs were repeated for seeds 1
to 200 at three pairs of periods, each with ``make regression
REGRESSION_PLUSARGS="+period_ns=C +fabric_period_ns=F"``:

==========  ==========  =====  ======
Core (ns)   hclk (ns)   Runs   Passed
==========  ==========  =====  ======
1.5         2.0         1,000  1,000
0.888       2.22        1,000  1,000
1.5         2.22        1,000  1,000
==========  ==========  =====  ======

The same 3,000 runs had passed at commit 3f2c123, before the reset runs
gained their four steps. At commit 0e5041c, before the testbench took the fabric period as a setting,
core periods of 1.0, 1.2 and 1.5 ns passed 3,000 runs the same way. Zero-delay
simulation resolves every synchronizer in a fixed cycle, so these runs check
the link's counts and order, not its margin against a late synchronizer.

``make regression-case`` plants the DR-5 fault (Onager-DTE design review,
Planted faults) in a copy of the sources and runs ``test=table`` for seeds 1
to 4. Every run failed, each on the first word read back from a table entry
written in two halves, and the case passes only then::

    FAIL table seed 1: BENCH FAIL table entry 10 low word read 01460010, expected 00390000 (at 177.800 ns)
    REGRESSION FAIL: 0 of 4 runs passed in 1 s

Late synchronizers
------------------

In zero-delay simulation every synchronizer passes a change in exactly two
cycles, so the two sides of the link never see each other's changes with the
cycle of skew that the link allows for (DR-15). With
``REGRESSION_LATE_SYNC=1`` the testbench is built with
``tb/sync_2ff_late.sv`` in place of the RTL synchronizer. It takes each
change at its first stage one cycle late at random (half of them by
default), as a first stage that goes metastable and settles to the old value
would, and at the next edge for certain. Each instance prints how many
changes it delayed.

``make regression REGRESSION_LATE_SYNC=1`` at commit d368961, 429 s: all
5,004 runs passed, with the same run counts as above and 1,529,940 of
3,096,736 synchronizer changes taken a cycle late (at commit a9228e1, before
the reset runs gained their steps after odd and even counts, 5,004 runs
passed with 1,465,276 of 2,966,784 late).

``make regression-late-case`` lifts the one-cycle bound with
``+sync_late_again``, so that a change can be held for several cycles, which
no real synchronizer does. At commit a9228e1, 37 of 100 ``core_reset`` runs
then failed (22 on a table word read back as zero, 14 on an ERROR response
with both domains out of reset, one on ``dsc_ready`` high with
``CTRL.ENABLE`` clear), and at commit d368961 44 of 100, and the case passes
only when some fail. The testbench therefore sees a link whose skew
exceeds what the link allows for.

Quiet cycles of the link
------------------------

After an odd number of carried-out accesses both toggles of the link are
set, and after an even number both are clear, so a reset changes a toggle
that the other side can see only after an odd count (or with an access in
flight, after an even one). The reset runs set up their three-cycle resets
after even counts, and the testbench counted the read that brings the link
up at the start of a run as none, so the first step of each reset run ran at
the parity opposite to its label. A copy of the RTL in which the core side
acts on a request in the first of its two quiet cycles (DR-15) therefore
passed ``random``, ``table``, ``core_reset`` and ``fabric_reset`` for seeds
1 to 200 with either synchronizer (800 runs each, made by hand on the RTL of
commit 3f2c123).

Commit af0fccb gives the read-in-flight step of ``core_reset`` and the
clearing-write step of ``fabric_reset`` a twin after an odd count, and commit
d368961 counts the first read and gives the first step of each run, which now
runs at the odd count it names, a twin after an even count. ``make
regression-quiet-case`` plants either fault in a copy of the RTL
(``tests/cases/link_faults``) and runs the reset run named for it for seeds 1
to 100 with late synchronizers. It passes only if some run fails with
``BENCH FAIL``, and on the testbench of commit 7767ca1 it failed, because
the core-side fault passed all 100 runs:

===================================  ============  ======  =======================================
Fault                                Run           Failed  First failing check
===================================  ============  ======  =======================================
core side acts in first quiet cycle  fabric_reset  27      ``CTRL`` reads 2 after a write that was
                                                           answered with ERROR (27)
AHB side acts in first quiet cycle   core_reset    45      read in flight returns the previous
                                                           read's data (29), table entry 105
                                                           written after its holding register
                                                           was cleared (16)
===================================  ============  ======  =======================================

The core-side fault repeats the clearing write of ``STATUS`` as the fabric
reset clears the request toggle, with the address of the ``CTRL`` write made
in the first cycle after the reset, which the AHB side loads in that edge.
With the RTL synchronizer both faults pass every run, because each change
then crosses in exactly two cycles, so they cannot be planted faults of the
sign-off command's testbench runs. The AHB-side fault had not been tried
before these commits, and the earlier testbench already failed 21 of its 100
runs, all on table entry 105.

Late settle of the reset requests
---------------------------------

With ``REGRESSION_SETTLE=1`` the testbench runs under
``tb/onager_dte_settle_tb.sv`` with the RTL synchronizer. When a reset
request rises, the first stage of the synchronizer that receives it is forced
to its old value through the next rising edge of its clock and released at the
falling edge after it, so the request is taken exactly one cycle late while
the toggle that the same reset clears crosses on time. Nothing is injected
before the link is up after the power-up reset, because the registers start
unknown in four states and as zeros in two. A reset run of seed 1 then holds
11 requests late, at the same edges in the four-state simulator and in
Verilator, which sign-off uses. The sign-off testbench itself may not reach
inside the design, so the faults check runs this through make.

At commit e277d5f the reset runs passed under the late settle for seeds 1 to
100 (200 of 200 in 19 s). ``make regression-settle-case`` plants each
quiet-cycle fault in a copy of the sources and runs its reset run at seed 1,
and both failed with the lines that the faults check later printed::

    FAIL fabric_reset seed 1: BENCH FAIL CTRL read 00000002, expected 3 (at 1593.800 ns)
    FAIL core_reset seed 1: BENCH FAIL read in flight through a core reset returned 0d7e0100 (at 1893.800 ns)

Verilator, built by hand as sign-off builds the testbench, printed the same two
lines. With the force and release lines taken out of a local copy, both runs
passed, as the faults pass the sign-off testbench in Verilator. Under the late
settle every seed fails, where the late model catches each fault in some seeds:

===================================  ============  ===================  ===================
Fault                                Run           Late model, failed   Late settle, failed
===================================  ============  ===================  ===================
core side acts in first quiet cycle  fabric_reset  27 of 100            100 of 100
AHB side acts in first quiet cycle   core_reset    45 of 100            100 of 100
===================================  ============  ===================  ===================

Each run of the last column failed on the check named above. The late model
figures are those of ``make regression-quiet-case``, repeated at commit
dcb9139 with the same counts.

At commit 8309b20 the whole regression under the late settle, 5,004 runs of
the RTL with the seeds of the first section, passed in 397 s at 12 jobs::

    REGRESSION PASS: 5004 of 5004 runs passed in 397 s

The late settle is not combined with the late model. The force holds the
first stage past the model's own bound of one late cycle, so a request
reached the first stage up to 4.5 ns after it rose, two ``hclk`` cycles late,
and 29 of 200 reset runs failed on the unchanged RTL. ``make regression``
refuses the pair since commit a90b134. Each alone passed 200 of 200 reset runs
(seeds 1 to 100) on the same sources. Only the reset requests are held late,
and only as they rise, because the quiet cycles guard against a toggle that
arrives ahead of the request, never behind it.

Routed netlist
--------------

With ``REGRESSION_NETLIST`` the testbench runs a netlist with the kit's cell
models in four states, from an unknown start, in place of the RTL. ``make
regression REGRESSION_NETLIST=build/pnr/final.v REGRESSION_SEEDS=1-200`` at
with the testbench of commit d368961, on the routed netlist of the layout of sign-off runs 10 to 15
(the same DEF), with ``shift_power`` for seeds 1 to 20 and the directed runs
and ``workload`` once, twelve runs at a time beside other work, 656 s::

    REGRESSION PASS: 1025 of 1025 runs passed in 656 s

The same runs had passed at commit 3601da8, before the reset runs gained
their four steps, in 459 s.

For every seed of the five seeded runs the netlist checked the same messages,
packet lines and AHB accesses as the RTL, with the same longest access, and
the workload run printed the same figure (32.000).

``make regression-netlist-case`` runs the routed netlist with its first
``AND2x2`` made an ``OR2x2`` (``_46951_``, which decodes
``u_output_staging.end_occupancy``), the gate that ``make
equivalence-case`` swaps in the placed netlist for the equivalence job. The workload run and random
runs 1 and 2 all failed, the workload on the last flag of its fifteenth
packet line, and the case passes only then::

    FAIL workload seed 1: BENCH FAIL message 0 packet line 15: got be ffffffff last 0 data ffff9851..., expected be ffffffff last 1 data ffff9851... (at 221.334 ns)
    REGRESSION FAIL: 0 of 3 runs passed in 3 s

The swapped gate is therefore a real difference, which the testbench finds
in its first runs while the equivalence job ends without an answer.

Not covered
-----------

The netlist runs used 200 seeds, not 1,000, and no late synchronizers, which
replace an RTL module. Before the project's own script existed, the same
five runs and the four directed ones were also run for seeds 1 to 1,000 in
the sign-off command's Verilator build of the testbench, with no failure.
That sweep was made by hand and is not repeated by make.

Mended sequencer
----------------

``make regression REGRESSION_SEEDS=1-200 REGRESSION_JOBS=2`` on the RTL of
commit a27e114, with the mended sequencer and the latency check, 277 s. The
latency column is the worst figure of the latency check from gather acceptance
to output staging (bound 10 cycles), over the runs in which it judged a write:

==============  =====  ======  =======
Run             Seeds  Passed  Latency
==============  =====  ======  =======
random          200    200     9
backpressure    200    200     9
table           200    200     8
core_reset      200    200     10
fabric_reset    200    200     9
bank_conflict   1      1       -
conversion      1      1       8
latency         1      1       10
range           1      1       8
==============  =====  ======  =======

::

    LATENCY worst 10 cycles to output staging, in latency seed 1, 985 of 1004 runs judged
    REGRESSION PASS: 1004 of 1004 runs passed in 277 s

The bank conflict run judged no write, because its lines queue behind older
lines. The worst of 10 is the latency run's waiting line with both bank
conflicts, and core_reset runs reached it too, within the bound. The
planned figure without conflicts is 8. The 1,000-seed figures above were not
repeated on this RTL.


Mended latency check
--------------------

``make regression REGRESSION_SEEDS=1-1000 REGRESSION_JOBS=7`` on the RTL of
commit 5b03f2e, in which the latency check takes wrapped packer line counts
at 8 bits and sees lines dropped from the gather queue, 330 s:

================  =====  ======  =======
Run               Seeds  Passed  Latency
================  =====  ======  =======
random            1000   1000    9
backpressure      1000   1000    9
table             1000   1000    8
core_reset        1000   1000    9
fabric_reset      1000   1000    9
bank_conflict     1      1       -
conversion        1      1       8
latency           1      1       10
latency_wrap      1      1       8
latency_dropped   1      1       -
range             1      1       8
================  =====  ======  =======

::

    LATENCY worst 10 cycles to output staging, in latency seed 1, 4889 of 5006 runs judged
    REGRESSION PASS: 5006 of 5006 runs passed in 330 s

The latency_dropped run judges no write, because its waiting line queues
behind two dropped lines. On the 200 seeds of the section above, core_reset
reached 10 cycles in seed 8, where its worst is now 8. Of the two changes,
only the departures of dropped lines can take a write out of the judged set,
so that write's line queued behind a dropped line, which the earlier check
took for a line at the head of the queue.

At WINDOW_BYTES 40 and 64 the random and backpressure runs passed on seeds 1
to 300 each (``make bench-windows BENCH_WINDOWS="40 64"`` with those runs,
1,200 of 1,200, at commit 5b03f2e).
