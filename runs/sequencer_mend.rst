Sequencer mend after the freeze
===============================

Three faults of the descriptor sequencer were mended together after the RTL
freeze, and the design was laid out again in the outline of the freeze. Each
fault has a testbench run of its own, which failed on the RTL of commit
c67c4d0 at WINDOW_BYTES 40, 48 and 64 and passes on the mended RTL
(``make bench-windows``, 45 of 45 runs).

Chunk after a split chunk
-------------------------

Every chunk carried its line as a step from the chunk pushed before it. When
the combiner split a chunk across lines L and L+1 because L+1 had not
arrived, the remainder moved to L+1, but only a chunk already waiting behind it
had its step corrected. A chunk pushed in the cycle of the split, or after it
with nothing in between, kept a step counted from L and was taken one line too
far. The ``split_chunk`` run shows both forms:

.. code-block:: text

   case A: packet line 0: byte 30 is 89 (be 1), expected 69 (be 1)
   case B: packet line 1: byte 0 is 00 (be 0), expected 25 (be 1); got be 00000000 last 1

The steps are gone. Each slot's own line is compared with the window's line
and the next one, so a remainder and the chunks behind it are placed without
reference to each other. The run's randomized part with slow lines caught the
fault in 2 of 8 seeds before the mend, and 400 seeds pass after it.

Element beyond byte 8191
------------------------

A line beyond 255 carries bit 8 with the low bits of its position, and the
window's next line was the window line plus one, so line 0x1ff wrapped to line
0 and read as stored. The same wrap was in a split chunk's remainder. Both now
keep bit 8 once it is set. The ``far_line`` run's five cases (by STRIDE,
OFFSET and EXTENT, and in the third 8 KiB block) failed before
(``got be 0000000f, expected be 00000003``) and pass, and its control case, an
element across byte 8192, passed before and after.

Chunk supply
------------

Each walker gave one chunk a cycle, the younger one only in the cycle in which
the older one ended, so at most two chunks reached the combiner in a cycle and
the slots never held a short field ahead of the window that needed it. The
walkers now keep the next chunk and the one after it, walked in the cycle after
the load, and the older walker adds both in a cycle. The ``field_rate`` run
counts the cycles from the first packet line to the last, with 64 source lines
held before the descriptor:

=====================================  ==========  ======  =====  =====
Case                                   Window      Before  After  Limit
=====================================  ==========  ======  =====  =====
232 + 8 + 8 + 8 bytes, 8 repetitions   40, 48, 64  80      64     64
240 + 8 + 8, 224 + 8 + 8 + 16          40, 48, 64  72      64     64
248 + 8, 240 + 16, 224 + 16 + 16       40, 48, 64  64      64     64
1:1 field from START 17, 2,016 bytes   48          125     63     65
2 to 1 from START 17                   48          93      62     62
4 to 1 from START 17                   48          75      60     60
8 to 1 from START 17                   48          63      56     56
=====================================  ==========  ======  =====  =====

The narrowing limits follow the rule of one source line a cycle (Onager-DTE
interface, Rate and latency). The workload run still gives 32.0 bytes a cycle.

Synthesis and layout
--------------------

==========================  ====================  ====================
Figure                      Freeze (c67c4d0)      Mended
==========================  ====================  ====================
Synthesized cells           44,371                47,967
Registers                   8,037                 8,088
Synthesis estimate          met, 0 ps to spare    missed by 33 ps
Starting utilization        46.00%                46.86%
==========================  ====================  ====================

The estimate's worst path runs through the two walks of a cycle, from a
walker's output code to the limit of the chunk after next. The layout runs
21 to 26 (Onager-DTE layout runs) went as follows.

* Run 21 stopped in the finish stage, because the hold repair after the clock
  tree had put a buffer in front of ``pkt_ready``'s port buffer and the setup
  repair on global routes then removed both. The nets between the ports and
  their buffers are now dont-touch.
* Run 22 reached the GDS, but the floorplan still sized the core from the
  netlist, so the die grew to 302.45 x 153.36 um, and sign-off's IR check
  found its power sources on no strap. The core now keeps the size of the
  freeze, 295.38 x 147.96 um.
* Run 23 stopped in the clock tree stage: source staging bank 3 was clocked
  16.6 ps after its aim, beyond the tolerance of 15 ps, because no earlier tap
  lay within 60 um of its clock buffer. With taps sought up to 90 um away both
  banks on that side came within 7 ps.
* Run 24 reached the GDS with setup 6.9 ps and hold 15.0 ps after the ECO
  stage (setup -3.7 ps before it). The sign-off command passed every check it
  ran on it, func setup 12.2 ps at SS and hold 14.9 ps at FF.
* Run 25 is the same flow on the RTL with the latency check to output
  staging, which synthesis removes but which changes the mapping of the rest
  (47,967 cells). Sign-off found one hold buffer of the ECO stage 0.8 ps over
  the slew limit of 320 ps, where the router's extraction read it below. The
  ECO stage now keeps 5% from the slew and capacitance limits, also for the
  hold buffers it adds.
* Run 26 is the layout of release run 20 (Sign-off runs).

The sign-off command's slack and electrical checks on run 26 gave the
following worst slacks, and no slew, capacitance or fanout miss:

.. code-block:: text

   func     SS  setup  10.4 ps   hold 22.5 ps
   func     FF  setup 198.8 ps   hold  6.8 ps
   shift    SS  setup 249.5 ps   hold 119.9 ps
   shift    FF  setup 515.6 ps   hold  7.3 ps

The rtl check proved the next state of every register of the final netlist
equal to the RTL's, with no register waived (Sign-off runs, Register
comparison without the lane waiver).
