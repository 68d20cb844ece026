Latency check mend
==================

The simulation check of the 10-cycle latency to output staging in the top
module (Onager-DTE interface, Rate and latency) stopped two legal runs, in
which the design's bytes met the bound. The check was mended and the design
was left as it was. Each case has a testbench run of its own, which fails on
the RTL of commit fb5d108 at WINDOW_BYTES 40, 48 and 64 and passes on the
mended check (``make bench-windows``, 51 of 51 runs at commit 5b03f2e).

Packer line count past line 255
-------------------------------

The check gives each packet line a base cycle, the slice's base plus the
number of packet lines between the slice's first line and the packer's line.
Both line counts are 8 bits wide, but the size cast around their difference
widened the operands to 32 bits before the subtraction. Once the packer's line
had wrapped to 0 with the first line at 253, the difference read -253 instead
of 3, and the base lay 256 cycles early. The ``latency_wrap`` run sends a
message of 253 packet lines and then one gather line that the table widens
into eight packet lines, in output staging lines 253 to 4:

.. code-block:: text

   before: latency check: output staging slot 0 written 264 cycles after the gather line accepted in cycle 434, bound 10
   after:  latency check: worst 8 cycles from a gather line to output staging, bound 10

The difference is now taken at 8 bits, in all three places that use it. The
run also checks the port bound of each of the eight packet lines, one cycle
more for each further line, which the testbench's own port check does not
allow for. They reach the port 10 to 17 cycles after the gather line.

Lines dropped from the gather queue
-----------------------------------

A line is judged only if it did not queue behind an older line. The check
compared the line's acceptance with the cycle in which the last stored line
showed, so lines that left the gather queue by being dropped after their
message was released were not seen. The held write of a dropped line was also
counted as the next line's own bank conflict. The ``latency_dropped`` run
gives five messages of six lines back to back, in which two lines of a
released message are dropped while line 0 of the next message waits behind
them:

.. code-block:: text

   before: latency check: output staging slot 4 written 11 cycles after the gather line accepted in cycle 389, bound 10
   after:  BENCH PASS, no write judged

The gather input now shows each dropped line to the check (``line_drop``,
which nothing else reads), the queue test takes the last departure of either
kind, and the conflict count starts again when a line is dropped. The run
fails at once if any descriptor or any of the first 20 lines is not accepted
in the cycle that the case needs.

Results
-------

======================================  ======================  ======================
Figure                                  Before (fb5d108)        After (5b03f2e)
======================================  ======================  ======================
latency_wrap run                        fails, 264 cycles       passes, worst 8
latency_dropped run                     fails, 11 cycles        passes, none judged
latency run, worst                      10 cycles               10 cycles
DR-2 fault (latency-check-case)         fails, 11 cycles        fails, 11 cycles
DR-16 fault (latency-check-case)        fails, 39 cycles        fails, 39 cycles
Staging write one cycle late            fails, 11 cycles        fails, 11 cycles
Synthesized netlist, MD5                cf0a2778                cf0a2778
======================================  ======================  ======================

Synthesis removes the check, and the netlist of the mended RTL is the same file,
byte for byte, as the netlist of release run 20. A seed regression of 1,000
seeds passed with a worst figure of 10 cycles (Testbench regression, Mended
latency check). The latency bench entry of sign-off now runs ``latency``,
``latency_wrap`` and ``latency_dropped`` in turn, and the faults of DR-2, DR-16
and the late staging write are expected to fail that entry.

A first form of the mend read the dropped line through a hierarchical name
into the gather input. The simulator and synthesis accepted it, but the
register comparison of sign-off, which keeps the hierarchy, refused it, so the
gather input has the port instead.
