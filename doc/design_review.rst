Onager-DTE design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and who worked from the hand-off targets and the plan alone. Each fault below was shown with a concrete case, and the plan was corrected as stated in Onager-DTE architecture. DR-14 to DR-16 were found in a second review of the corrected plan. Every fault is covered by the testbench run, sign-off check or project script named in its row. Each status gives the run that showed it. Sign-off run 1 is the first full sign-off of the layout of commit da45ac2 (the run record Sign-off runs), and the project's checks ran on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A window read and a gather write meet on one source bank, for example in an aligned stream, or when line 5 of the widening workload targets bank 1 while the window reads banks 1 and 2. The read wins and the line waits in a one-entry register, while ``gin_ready``, taken from the credit count alone, accepts the next line over it. A source line is lost.
     - serious
     - Three-line gather queue, with ``gin_ready`` registered from its free count and the line credits. The window advances by reading only the new line, so a conflict costs one cycle and then moves the write off the read bank.
     - ``+test=bank_conflict`` (descriptor 4 and 5 lines behind the data, aligned 1:1 stream), every byte checked. RTL assertion that every accepted line is written.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-2
     - With 2-byte fields widened to 4 bytes the engine takes 16 source bytes a cycle while the DMA sends 32, so line k waits 9 + k cycles, and a bound counted from arrival cannot be met. A packer that holds a partial line adds the wait for later data.
     - serious
     - The bound counts from the acceptance of the last gather line a byte depends on, while the sequencer waits for data and the packet port does not push back. The packer writes incomplete lines to output staging, under the rule of DR-16.
     - ``+test=latency`` (one idle cycle on ``gin_valid``, a 16-byte fill offset, a waiting line with both bank conflicts at exactly 10 cycles), with the 14-cycle check at the port. The latency check to output staging (Onager-DTE architecture, Latency) in every run, and ``make latency-check-case``.
     - passes (bench and its assertion, sign-off runs 1 to 7)
   * - DR-3
     - Signed narrowing from 4 to 2 bytes. +32768 and -32769 raise the same overflow flag, and the kept bytes (0x8000, 0x7FFF) have the wrong sign, so both saturate the wrong way. The dropped bytes are not among the 32 crossbar outputs.
     - serious
     - The crossbar stage has its own per-element selects and sends two flags per element (source sign, overflow) to the conversion lanes. These selects are counted with the crossbar.
     - ``+test=conversion``: max, max+1, min and min-1 for every size pair, signed and unsigned, in both byte orders, against the reference model.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-4
     - After an odd number of accesses both toggle pairs hold 1. A core reset alone clears the core's copies, so the next AHB access completes at once on the stale acknowledge with old data, and each later access on the previous one's acknowledge. A fabric reset alone makes the core repeat an access to address 0.
     - serious
     - Each domain sends a ready level through a synchronizer, raised only after its own toggles are cleared. Replaced by the link of DR-15.
     - ``+test=core_reset`` and ``+test=fabric_reset``: each reset alone in mid-traffic and in the middle of an AHB access, and an access in the first cycle after the reset ends.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-5
     - The two 32-bit writes of a table entry reach the two macros about 11 core cycles apart. A message that starts in the gap reads the new element size with the old count and walks past its source data.
     - serious
     - The low word is held and both macros are written on the high-word write. An entry may change only while no queued or active message uses it, and otherwise each walk uses the whole old or the whole new entry. An AHB access waits at most 8 core cycles for the table.
     - ``+test=table``: an entry rewritten while messages using it are queued, and AHB table reads under full-rate traffic within 24 ``hclk`` cycles.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-6
     - A packet read decided in one cycle arrives three cycles later, and the macro output cannot hold a line. With a two-entry skid and ``pkt_ready`` low for two cycles one line is lost. With two credits the rate falls to 21.3 bytes a cycle.
     - serious
     - Three-entry packet queue at the east edge, read against its free count.
     - ``+test=backpressure`` (random ``pkt_ready`` with runs of one and two low cycles), every byte checked. The ``+test=workload`` rate figure.
     - passes (bench, workload rate 32.0, sign-off runs 1 to 7)
   * - DR-7
     - At FF a scan link has about 35 ps of clock-to-output and no logic, so each of about 5,400 links misses hold by about 130 ps under 150 ps of uncertainty. Capture on the scan clocks would put the same uncertainty on every functional short path, and its padding on the crossbar's critical paths.
     - serious
     - Capture runs at speed on the functional clocks. Links are padded on their scan-in branch only, with up to about 20,000 delay cells counted in the outline and in the shift power.
     - Sign-off slack (hold in shift and capture at FF). Sign-off ir on the padded netlist with ``+test=shift_power``. The flow's shift hold report, with ``scan_en`` held high and the gated registers timed through their clock gates.
     - passes: hold in shift at FF +6.5 ps and in capture at FF +15.7 ps (sign-off run 10), with 25,776 delay cells (high-Vt HB4xp67 and SLVT chain heads), above the 20,000 planned
   * - DR-8
     - Each staging block draws 14 mW in about 7,300 um2 (1.9 W/mm2) under about three bumps of each rail. With one feed point per bump the drop there is about 3.2% against 2.4%.
     - serious
     - Each bump is modelled as feed points on every M9 strap under a 16 um pad, and the M8 and M9 mesh is densest over the staging blocks.
     - Sign-off ir in the functional and the shift configuration, with the drop map kept in the run record.
     - passes: worst drop 1.69% in the functional and 0.52% in the shift configuration (sign-off run 10 and its shift IR run), with the drop maps in the run record
   * - DR-9
     - Sign-off holds each port register within 44 ps of the mean clock arrival at every corner. The gather registers sit beside the clock root and the packet registers at the far end, so a spread that meets the 80 ps skew target fails the east column.
     - serious
     - The tree aims the gather, descriptor and packet register columns at within 30 ps of the mean, as one set of sinks.
     - Sign-off clocks at SS, TT and FF. Clock insertion and skew script.
     - passes: port registers within 12.7 ps of the mean at SS (``make clock-report`` on the layout of sign-off run 10), sign-off clocks (runs 1 to 15)
   * - DR-10
     - Only M6 can cross a staging macro east-west. With all output macros facing west, 1,024 read nets cross the east column on 70% of its M6 tracks, beside M6 power straps.
     - serious
     - Each staging block is a facing pair with a central channel, so no column uses more than about 35% of M6, and M6 carries no strap over the macros.
     - Floorplan check (macro orientation, keep-outs). M6 congestion over each macro in the first placement run record. Sign-off routing, with no overflow at detailed route.
     - passes: no overflow, routing clean (sign-off run 10). The busiest column uses 24.0% of its M6 tracks, which is 34.3% of the tracks clear of straps
   * - DR-11
     - The fabric-clock registers shift on ``scan_clk0`` through a tree of about 90 ps while the core group trees reach 350 ps, so the gap from group 3 to the next group 0 falls to 0.99 ns.
     - minor
     - The fabric-clock tree is built to the core trees' insertion, and its registers are counted in group 0's window.
     - Group edge spacing script at every corner.
     - passes: worst gap 1,183.7 ps (SS, group 1 to 2), group 3 to 0 at least 1,207.7 ps (group edge script, layout of sign-off run 10)
   * - DR-12
     - Clock-to-output under late derate, setup, uncertainty and 5% derate on the unshared clock path leave about 700 ps of the 888 ps period, not the 780 ps first planned.
     - minor
     - The budget is stated as 700 ps. The crossbar's estimate of 550 ps keeps about 150 ps.
     - Placed timing of the trial netlist at SS. Sign-off slack.
     - passes: func setup at SS +14.7 ps (sign-off run 10)
   * - DR-13
     - With sequencer priority a train of short fields keeps ``hreadyout`` low without limit. With AHB priority each access costs a cycle of output.
     - minor
     - The sequencer has priority, and an AHB access takes the table after at most 8 core cycles.
     - ``+test=table``, the table reads under full-rate traffic of DR-5.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-14
     - A field goes back to an earlier line (field 0 walks lines 0 to 39, field 1 starts again at line 0). Lines freed as the window passes them are overwritten before field 1 reads them. Lines that are never freed, or a message longer than 256 lines waiting for a line it cannot store, fill source staging and hang the engine.
     - serious
     - The lines of a message are held until its last element is read, then released through its ``gin_last`` line. Elements beyond line 255 or beyond the message's last line are range errors, and the engine never waits for a line it cannot hold.
     - ``+test=range``: the field that steps back, byte by byte, with more than 256 lines passing through, and a message longer than 256 lines, checking the range error, ``ERRORS``, ``irq`` and the messages that follow.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-15
     - A core reset of three cycles ends before the AHB side sees the core's ready level low, or the AHB side clears its request toggle one ``hclk`` edge late. The core then sees a request against its own cleared toggle and repeats the last access, and a stray acknowledge can end a later read with stale data. After a fabric reset alone, the cleared request toggle can pass its synchronizer one cycle before the fabric's ready level falls.
     - serious
     - Each side sends a reset request and a reset acknowledge through synchronizers that are not reset. A side is up only when neither request is seen, holds its toggle at zero otherwise, and acts on a toggle change only after two consecutive cycles with no request from the other side (Onager-DTE architecture, Link between the domains).
     - ``+test=core_reset`` with a reset of exactly three core cycles, after odd and even access counts and in the middle of an access, then an access in the first cycle after the reset, and the same short reset with a ``CTRL`` write in the first cycle in each eighth of the ``hclk`` period. ``+test=fabric_reset`` with the same structure. For each quiet cycle, the faults check with the reset run under a late settle of the reset requests (``make regression-settle-case``), and ``make regression-quiet-case``.
     - passes (bench, sign-off runs 1 to 7, regression, faults check of sign-off run 16)
   * - DR-16
     - Sparse data arriving every cycle (1-byte elements, stride 32, one line a cycle) gives the packer one new byte in every cycle. A packer that writes its incomplete line only in a cycle without new bytes holds byte 0 for 32 cycles, beyond the 10-cycle bound.
     - serious
     - The packer writes its incomplete line once after each change, even while bytes keep arriving, and a read of the same output bank delays that write by at most one cycle.
     - ``+test=latency``, sparse case, with the final line at the port within 14 cycles. The latency check to output staging, the RTL assertion that no byte stays in the packer more than one cycle after a change, and ``make latency-check-case``.
     - passes (bench and its assertion, sign-off runs 1 to 7)
   * - DR-17
     - The two resets are released at different times, for example the core reset 30 ns before the fabric reset. In the first form of the DR-15 fix (one ready level each way and a four-state link machine) the core side sees the fabric's level low and moves to ARM, and the fabric side then starts in DOWN and sees the core's level already high. DOWN waits for a low level and ARM for a high one, so both sides wait for ever and every AHB access gets ERROR. A search of both clocks with late-resolving synchronizers also found an access carried out twice. Found while the link was written down and designed.
     - serious
     - The link of DR-15 as built: each reset request is acknowledged by an echo that does not depend on the answering side's state, so it is answered in any order of release.
     - ``+test=core_reset`` and ``+test=fabric_reset`` with the two resets released about 30 ns apart, in both orders, followed by a checked access.
     - passes (bench, sign-off runs 1 to 7)
   * - DR-18
     - At power-up the core reset is released before the fabric has echoed the core's reset request, so the acknowledge that the core samples holds no known value, while the settle history of the request, which is not reset, has not yet filled. In four-state simulation of the routed netlist the request then stays unknown, and ``dsc_ready`` with it, after resets of four edges each. Every two-state start recovered, and the RTL hid the case, because an ``if`` on an unknown condition takes the false branch. Found by the four-state reset check after the first full pass.
     - minor
     - A power-up reset rule in Onager-DTE interface, Resets: both resets held together for at least 16 rising edges of each clock, which fills the settle history and lets each echo reach the other side. The link's timing after a short reset of one domain, which the ports depend on, is left as it was. Clearing the settle history in reset was tried on the RTL of commit 2a43357. It removes the unknown, but the settle count then starts at the release, and the AHB side answered with ERROR an access made 8 or more ``hclk`` cycles after its release, where Onager-DTE interface, Resets asks for transfers to be accepted within 8 cycles, so ``+test=fabric_reset`` failed.
     - ``make reset-x-check``: the routed netlist and the RTL from an unknown state, after the power-up reset, a core reset alone and a fabric reset alone, with no control output unknown for 256 core and 128 ``hclk`` cycles each. ``make reset-x-short-power-up`` shows the miss after a power-up reset of four edges.
     - passes (routed netlist of commit da45ac2)

Planted faults
--------------

Each fix that lives in the RTL is also planted back, as a patch that brings the failing case of its row back into a copy of the project. The sign-off check ``faults`` applies each patch in turn and passes only where the named testbench run, which passes on the design, then fails. The patches lie in ``tests/cases/faults``, those of the quiet cycles in ``tests/cases/link_faults``, and all are listed in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 32

   * - Row
     - Planted fault
     - Run
     - How the run fails
   * - DR-1
     - ``gin_ready`` follows the line credits alone, without the free count of the gather queue
     - ``bank_conflict``
     - the RTL assertion that every accepted gather line has room in the queue
   * - DR-2
     - the packer writes a line only once it is complete
     - ``latency``
     - the RTL assertion that no byte stays in the packer, and without it the latency check (11 cycles, ``make latency-check-case``)
   * - DR-16
     - the packer writes its incomplete line only in a cycle without new bytes
     - ``latency``
     - the RTL assertion that no byte stays in the packer, and without it the latency check (39 cycles, ``make latency-check-case``)
   * - DR-2
     - every write into output staging lands one cycle late
     - ``latency``
     - the latency check, 11 cycles for the waiting line with both bank conflicts
   * - DR-3
     - the saturation direction comes from the sign of the kept bytes
     - ``conversion``
     - wrong saturated values
   * - DR-5
     - each AHB word write goes to its own table macro at once
     - ``table``
     - the read-back of the low word
   * - DR-13
     - an AHB table access takes the port only in a cycle without a sequencer read
     - ``table``
     - the RTL assertion of the 8-cycle wait for the table
   * - DR-6
     - output staging reads against the lines held in the packet queue, without the line in flight
     - ``backpressure``
     - the RTL assertion that the packet queue keeps every line read for it
   * - DR-6
     - two credits of the packet queue instead of three
     - ``workload``
     - 19.7 packed bytes a cycle, against 32.0
   * - DR-14
     - the lines of a message are freed once its ``gin_last`` line is stored
     - ``range``
     - a field that steps back after a slow walk packs a line of the next message
   * - DR-14
     - a message that ends before its last line arrives never frees its lines
     - ``range``
     - the engine is not idle after 8,000 cycles
   * - DR-14
     - an element beyond line 255 is no range error
     - ``range``
     - the engine is not idle after 8,000 cycles
   * - DR-4
     - the AHB request toggle is cleared only by the fabric reset
     - ``core_reset``
     - a table read after the core reset returns zero
   * - DR-15
     - each side drops its reset request when its own reset ends, without the peer's acknowledge
     - ``core_reset``
     - in the reset swept over the phase of ``hclk``, the core comes up before the AHB side has seen its request and carries out the ``CTRL`` write of the first cycle, which the AHB side then answers with ERROR, so ``CTRL`` reads 1 where 0 is expected
   * - DR-17
     - a side echoes the peer's reset request only while it requests itself
     - ``fabric_reset``
     - an ERROR response with both domains out of reset
   * - DR-15
     - the core side starts an access in the first of its two quiet cycles
     - ``fabric_reset`` under the late settle
     - the core repeats the ``STATUS`` clearing write with the address of the ``CTRL`` write made in the first cycle after the reset, so ``CTRL`` reads 2 where 3 is expected
   * - DR-15
     - the AHB side ends an access in the first of its two quiet cycles
     - ``core_reset`` under the late settle
     - a read in flight through a core reset returns the previous read's data (the ``ID`` value)

The faults check ran with all 14 caught once the range run gained its slow-walk case, at commit 54a1e85. Before that case the freeing fault passed the range run, because no message was read slowly enough for the gather stream to get 256 lines ahead of it. With the two quiet-cycle faults it caught 16 of 16, first at commit dcb9139 in a run of the checks ``lock``, ``design``, ``bench`` and ``faults`` alone, then in release run 16 (the run record Sign-off runs). The fault that writes output staging one cycle late was added later, and fails the latency run since that run gained its case with both bank conflicts. Before the case it passed every run, because a fault of one cycle exceeds the bound only where both conflicts meet. In the faults check at commit d87affa, 15 of the 17 faults were caught. The freeing fault of DR-14 passed the range run, because the sequencer, which now takes two chunks a cycle, finished the slow walk of 4 elements a line before the next message filled source staging. The slow walk now reads 16 elements a line, and the faults check at commit 3c5234f caught 16 of 17. The fault of DR-15 that drops a reset request when its own reset ends passed the core_reset run at its default seed since the same sequencer change, and failed it at seeds 2 and 3. It shows only where the AHB side launches the access of the first cycle after a short core reset, or still holds the toggle of the access before it, while the core's request has not yet reached it, and that depends on the phase of ``hclk`` against ``core_clk`` at the reset. The faster sequencer had moved the short resets of the default seed to phases where the AHB side saw the request first. The core_reset run now repeats the short reset with a ``CTRL`` write in the first cycle in each eighth of the ``hclk`` period, after an even and an odd count, and the fault fails it at every seed from 1 to 200. The faults check at commit 59f594f caught all 17 faults. Three further weaknesses remain. The packer faults of DR-2 and DR-16 are not caught by the testbench's own 14-cycle check at the packet port, which sees complete lines alone. DR-7 to DR-12 and DR-18 rest on sign-off checks, layout and project scripts, and have no planted fault. The quiet-cycle faults of DR-15 are caught only by the faults check's own command, as the next paragraph explains.

The two quiet cycles of the DR-15 link matter only where a toggle passes its synchronizer a cycle before the other side's reset request, which zero-delay simulation never shows, because both change in one edge and every synchronizer settles in a fixed cycle. Their faults therefore pass every sign-off testbench run. That testbench may not reach inside the design (sign-off's design check, which also keeps it running on netlists), so a late synchronizer cannot be modelled there. The faults check catches them with its own command instead: ``make regression REGRESSION_SETTLE=1`` at seed 1 runs the same testbench under ``tb/onager_dte_settle_tb.sv``, which holds every rising reset request for one edge at the first stage of the synchronizer on the other side, as a stage that goes metastable and settles to the old value. The RTL synchronizer is kept, and no change is taken more than one cycle late. A core side that acts in its first quiet cycle then fails ``fabric_reset`` and an AHB side that does fails ``core_reset``, and with the force and release of the first stage taken out both pass (the run record Testbench regression). ``make regression-quiet-case`` shows the same faults with the regression's synchronizer model, which takes changes a cycle late at random, in some of 100 seeds. The core-side fault passed every run until the reset runs gained their steps after an odd access count, because a reset after an even count clears toggles that are already zero.
