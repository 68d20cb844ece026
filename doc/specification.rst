Onager-DTE architecture
=======================

Onager-DTE packs and converts datatypes for the send path of the NIC. It takes 32-byte source lines from the DMA read engine into a source staging buffer, walks a datatype description held in its own table, and picks the described elements out of the source data. The elements are byte-swapped, widened or narrowed, packed back to back and sent east as 256-bit packet lines. The NIC carries four of these engines, two for each 400G port.

The block is implemented flat in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C). It holds about 50,000 standard cells and ten SRAM macros. The top module and the sign-off level are both named ``onager_dte``. Port-level behaviour, the descriptor formats and the registers are given in Onager-DTE interface and are not repeated here.

Figures marked as estimates are the plan's. Where a run has measured a figure, the section gives the measured value and names its run, and the figures of the signed-off layout are collected in the run record Sign-off runs.

Units and pipeline
------------------

Every unit runs on the core clock except the AHB register block, which runs on the fabric clock. Each module is kept in its own file. SRAMs, clock gates, clock multiplexers and synchronizers are reached only through the wrappers ``sram_64x256``, ``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 10 12

   * - Unit
     - Function
     - Registers (est.)
     - Cells (est.)
     - Registers (layout run 20)
   * - ``gather_input``
     - Registers the gather stream at the west edge into a three-line gather queue, zeroes disabled bytes, and writes each line into source staging
     - 1,100
     - 3,000
     - 1,175
   * - ``source_staging``
     - Four line-interleaved 64x256 banks holding 256 lines. Keeps the window as two line registers, reads one new line when the window advances (two after a jump), and returns line credits
     - 650
     - 3,000
     - 520
   * - ``descriptor_queue``
     - Four-entry queue of 64-bit message descriptors
     - 300
     - 1,000
     - 331
   * - ``datatype_table``
     - 256 field descriptors of 64 bits in two 256x32 banks (low and high word). One read per cycle for the sequencer, and word access from the AHB side
     - 150
     - 800
     - 39
   * - ``descriptor_sequencer``
     - Walks the repeat count and each field's count and stride. Issues the window reads and, for up to four fields a cycle, the registered per-output-byte selects and conversion controls
     - 1,200
     - 9,000
     - 2,944
   * - ``byte_crossbar``
     - 32 output bytes, each a ``WINDOW_BYTES``-to-1 byte select from the window register, with the byte swap folded into the select. Also computes two saturation flags per element
     - 600
     - 14,000
     - 857
   * - ``conversion_lanes``
     - Sign or zero extension and saturating narrowing between 1, 2, 4 and 8 bytes, per field, every cycle
     - 300
     - 4,000
     - 265
   * - ``funnel_packer``
     - Rotates converted bytes to the current fill position and packs them into 32-byte lines
     - 800
     - 5,000
     - 543
   * - ``output_staging``
     - Four line-interleaved 64x256 banks holding 256 lines, written by the packer and read in order into a three-entry packet queue at the east edge
     - 1,000
     - 3,500
     - 1,135
   * - ``ahb_registers``
     - AHB-Lite slave, control and status registers, table access, interrupt, and the link and handshake to the core clock. The fabric side is ``ahb_registers`` (100 registers) and the core side ``register_block`` (175)
     - 400
     - 2,000
     - 275
   * - Total
     -
     - about 6,500
     - about 45,000
     - 8,088, with the four reset synchronizer registers

The sequencer holds more than twice its estimate. Its per-byte selects, range selects and lane controls for 32 output bytes take about 1,000 registers, and the queues of fields, chunks and slots that keep it at one window a cycle, with the next two chunks of each field walker, about 790.

The sizing parameter ``WINDOW_BYTES`` sets the crossbar's source window. It is planned at 64 and may be set from 40 to 64. The window is line L and the first ``WINDOW_BYTES`` minus 32 bytes of line L+1. Below 64, an element that starts late in line L and runs past the window waits for the next window, so unaligned runs lose output bytes in proportion. The first synthesis is run at 64, and ``WINDOW_BYTES`` is then set to the value whose cell count comes nearest 50,000. The crossbar and its saturation-flag selects are the only logic that scales with it. The delay cells added by the scan hold repair (up to about 20,000, see Scan) are counted apart from the synthesized size.

The first synthesis of the full RTL gave 54,333 cells at 64 (run record Window size). The counts at other values were 51,653 at 56, 51,085 at 52, 51,242 at 50, 50,317 at 49, 49,790 at 48 and 47,745 at 40, so ``WINDOW_BYTES`` is 48. The window then holds line L and the first 16 bytes of line L+1. The rate of an aligned or 16-byte-aligned contiguous field is unchanged, because at most 32 source bytes are needed for 32 output bytes. The workload run still gives 32.0 bytes a cycle. A 1:1 field that starts at a byte offset o within its line, with o not a multiple of 16, reaches only the elements that end within the window, so it gets 48 minus o bytes in its first cycle and 32 bytes a cycle after that.

Pipeline
^^^^^^^^

Cycle 0 is the clock edge at which a gather line is accepted (``gin_valid`` and ``gin_ready`` high).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Line captured in the gather queue at the west edge
   * - 1
     - Line written into source bank L mod 4, unless a window read holds that bank
   * - 2
     - Sequencer reads the line into the window. Its selects for that window are computed in the same cycle
   * - 3
     - Window register holds the line (SRAM clock-to-output 218 ps, an estimate from the typical-only view)
   * - 4
     - Crossbar output register
   * - 5
     - Conversion output register
   * - 6, 7
     - Packer rotate and merge
   * - 8
     - Line written into its output bank

Latency
^^^^^^^

A gather line's bytes reach output staging in cycle 8 when the sequencer is waiting for that line and nothing downstream pushes back. Two conflicts can each add one cycle. A window read of the bank that the gather queue is about to write delays that write by one cycle, after which the write is off the read bank (see Memories). A packet-port read of the output bank that the packer is about to write delays that write by at most one cycle. The worst case is 8 + 1 + 1 = 10 cycles, which is the bound set by the DMA read engine's credit loop, with no cycle to spare.

A complete line then needs four more cycles to appear on ``pkt_data``: the read decision, the macro read, the capture of the macro output, and the move into the packet queue register that drives the port. The bound at the port is therefore 10 + 4 = 14 cycles, and the nominal figure is 12.

Latency counts from the acceptance of the last gather line that a byte depends on. An element that straddles lines L and L+1 cannot leave before L+1 arrives. Lines that queue behind older lines are waiting on the engine rather than on the pipeline, because a widening datatype consumes 16 source bytes a cycle while the DMA sends 32.

The packer writes its incomplete line into output staging once after each change to that line, even while bytes keep arriving, and rewrites the line whole when it completes. Sparse data that arrives every cycle (1-byte elements, stride 32, one line a cycle) gives the packer one new byte a cycle, and each of these bytes is still written within the 10-cycle bound. A packer that waited for a cycle without new bytes would hold such a line for 32 cycles. A simulation check in the top module stamps each accepted gather line and fails when the first write into output staging of a byte that depends on it lands more than 10 cycles later. It judges a byte only while the engine waits for that line: the line was stored without queueing behind an older line, stored or dropped, and its own write met at most one bank conflict, the sequencer read it in the cycle after ``line_stored`` showed it, and ``pkt_ready`` was high from the acceptance on. A slice issued in the next cycle with the same last line continues the wait only after a slice of 32 bytes, and each further packet line reached gets one more cycle. Every bench run prints the worst figure it measured. The latency run includes a waiting line that meets both conflicts, so its bytes reach output staging in exactly 10 cycles. The write of its line 4 into source staging meets the window read of line 0 in the same bank, and its first write into output staging meets a read of the same output bank, for packet lines that back-pressure left there before the acceptance. The RTL also asserts that no byte stays in the packer more than one cycle after a change. That assertion is kept beside the check, because it holds in every cycle of every run, back-pressure included, and points at the packer, whereas the check judges only the bytes of lines that the engine waits for. The testbench checks the 14-cycle bound at the port, except for the line with both conflicts, which waits behind the earlier packet lines. ``make latency-check-case`` requires the latency run to pass at 10 cycles, and to fail on the check's own message for each planted fault of DR-2 and DR-16 and for output staging written one cycle late, with the packer assertion taken out so that it does not stop the run first (Onager-DTE design review, Planted faults).

Back-pressure
^^^^^^^^^^^^^

Back-pressure travels one stage per cycle, through valid/ready handshakes with skid registers or through credits. No stall net crosses the datapath in one cycle, because the die is about 290 um long and the period is 888 ps. ``pkt_ready`` goes only into the three-entry packet queue at the east edge. Output staging reads against the free count of that queue, because a read decided in one cycle arrives three cycles later and the macro output cannot hold a line. Three entries cover that round trip, whereas two would limit the port to 2/3 of 32, or 21.3 bytes a cycle. ``gin_ready`` comes from a register fed by the free count of the gather queue and the line credits of source staging.

Throughput
^^^^^^^^^^

The window advances by at most one line a cycle, because source staging reads one new line a cycle, so at most 32 new source bytes reach the crossbar each cycle. The crossbar and the packer handle at most 32 output bytes a cycle. A contiguous field of S-byte elements converted to D bytes therefore gives the smaller of 32 and 32 x D / S output bytes a cycle.

.. list-table::
   :header-rows: 1

   * - Conversion
     - Limit
     - Output bytes per cycle
   * - Equal sizes, and every widening
     - 32 output bytes
     - 32
   * - 2 to 1, 4 to 2, 8 to 4
     - 32 source bytes
     - 16
   * - 4 to 1, 8 to 2
     - 32 source bytes
     - 8
   * - 8 to 1
     - 32 source bytes
     - 4

Full rate is 32 bytes a cycle, or 36 GB/s at 1.125 GHz. The sequencer picks, each cycle, the elements whose source bytes lie in the current window, whose converted bytes fit in 32 output bytes, and which belong to at most four fields. A field whose stride differs from its source size gives one element a cycle. A new field descriptor can be taken every cycle, and a new message follows the last element of the previous one with no idle cycle. The rates in Onager-DTE interface, Rate and latency, are the rule. The workload run widens 2-byte fields to 4 bytes, so it consumes 16 source bytes a cycle and the gather port is busy half of the time.

Saturating narrowing needs bytes that are dropped and so are not among the 32 crossbar outputs. The crossbar stage therefore has its own per-element selects into the window register and computes two flags for each element (up to 32 a cycle), the source sign and whether the value does not fit the output size. The kept bytes alone cannot tell +32768 from -32769 when 4 bytes are narrowed to 2. These selects scale with ``WINDOW_BYTES`` and are counted with the crossbar.

Source line release
^^^^^^^^^^^^^^^^^^^

The source lines of a message are held until its last element has been read, so that any field or repetition can go back to an earlier line of the message. The lines are then released together through the message's ``gin_last`` line. Lines of the message that have not arrived yet are taken and dropped on arrival. An element whose bytes lie beyond line 255 of its message, or beyond the message's last line, is a range error and ends the message (Onager-DTE interface, Range error). The engine never waits for a line it cannot hold, so a message whose source data is longer than 256 lines ends with a range error instead of stopping the engine.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 34 28

   * - Use
     - Macro
     - Count
     - Organization
     - Port use per cycle
   * - Source staging
     - ``fakeram7_64x256``
     - 4
     - 64 words of 256 bits. Line L is in bank L mod 4 at word L div 4
     - Two banks read for the window, one other bank written from the gather queue
   * - Output staging
     - ``fakeram7_64x256``
     - 4
     - Same interleave
     - One bank written by the packer, one other bank read for the packet port
   * - Datatype table
     - ``fakeram7_256x32``
     - 2
     - Entry N at word N, low word in one macro and high word in the other
     - One read by the sequencer, or one AHB write or read

Each staging buffer holds 256 lines of 32 bytes (8 KiB), which is why only source bytes 0 to 8191 of a message can be read. The macros are single-ported and have no write mask. A gather line with some byte enables low is written whole, with the disabled bytes replaced by zero.

When the gather queue's target bank is being read for the window, the read wins and the line waits in the three-line gather queue. Each wait shifts the write by one line against the read, so a run of conflicts ends after one cycle. ``gin_ready`` is registered, so it falls when the queue cannot take two more lines. The window advances by moving line L+1 into the line L register and reading only the new line, so a window move costs one bank read.

The output banks are written and read in line order, so in steady state the write bank and the read bank differ by the fill level modulo 4. Output staging must not lose a cycle to a bank conflict in steady state. Either a write-priority rule with a read-ahead register, or a fill level held off multiples of 4, is acceptable. Outside steady state a read of the bank that the packer is writing delays the write by at most one cycle.

A table entry is written whole. The low word waits in a holding register, and both 256x32 macros are written on the high-word write. The sequencer has priority on the table port. An AHB access takes the port after waiting at most 8 core cycles, at the cost of one cycle of sequencer throughput.

The ASAP7 fake RAMs have typical timing views only. Every figure that depends on their timing is an estimate, and sign-off derates them by 10%. The project writes its own behavioural model for both macro types, because ``fakeram7_64x256`` ships none. The model makes the read output unknown outside the one cycle after a read, so a design that relies on a held output fails in simulation. In scan shift the wrappers hold chip enable and write enable low, so the macros are idle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Frequency
     - Uncertainty (setup, hold)
     - Modes
   * - ``core_clk``
     - 1.125 GHz, period 0.888 ns
     - 27 ps, 10 ps
     - func, capture
   * - ``hclk``
     - 500 MHz, period 2.0 ns, asynchronous to ``core_clk``
     - 60 ps, 10 ps
     - func, capture
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz, period 5.0 ns, asynchronous to both
     - 150 ps, 150 ps
     - shift

The hold uncertainty of ``hclk`` is set to that of the core clock, because the hand-off targets give none.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``hclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` at 0 ns, ``scan_clk1`` at 1.25 ns, ``scan_clk2`` at 2.5 ns, ``scan_clk3`` at 3.75 ns
   * - capture
     - 1
     - 0
     - ``core_clk``, ``hclk``, pulsed at speed by the NIC's test clock controller

Resets
^^^^^^

ASAP7 has no scan flip-flop with an asynchronous reset, so every register uses a synchronous reset. ``core_rst_n`` and ``hresetn`` are asserted asynchronously by the NIC. Each is synchronized by a two-register ``reset_sync`` in its own domain and re-registered once in each unit, so that no reset net spans the die in one cycle. The reset therefore reaches the unit registers at the fourth rising edge after assertion, and the domain's clock must run until then. The plan counted three cycles, which leaves out the unit's own register. Either domain can be reset alone, and the outcome is given in Onager-DTE interface, Resets.

Link between the domains
^^^^^^^^^^^^^^^^^^^^^^^^

The AHB side reaches the core side through one request and acknowledge handshake. Before the handshake can be used, the two sides agree that both have come out of reset. Each side sends two levels to the other, each through a two-register synchronizer whose registers are not reset, so that a reset of the receiving side never shows it a stale value.

.. list-table::
   :header-rows: 1

   * - Level
     - Raised
     - Lowered
   * - Reset request
     - By the side's own reset
     - When the request has been high for a settle time and the other side's acknowledge is seen
   * - Reset acknowledge
     - One cycle after the other side's request is seen, in the same edge that clears the own toggle
     - One cycle after the other side's request is seen low

A side is up when it is out of reset, its own request is low and it sees no request from the other side. Outside that state it holds its toggle at zero and acts on nothing, and the AHB side answers every access with ERROR, including one it was already waiting on. A side acts on a toggle change (a new request on the core side, an acknowledge on the AHB side) only when the change has been seen in two consecutive cycles of its own clock with no request from the other side in either. A toggle and a level cross through separate synchronizers and can arrive one cycle apart, and this rule keeps a toggle that a reset cleared from being taken as a transfer.

Each request is answered by an acknowledge that is an echo of the request itself and does not depend on the state of the answering side, so a request is acknowledged even while the other side is itself in reset, and the resets may be released in any order. The settle time (12 core cycles on the core side, 5 ``hclk`` cycles on the AHB side) keeps a side from taking an acknowledge that answered an earlier request of its own. With the cycle in which the request was low before it rose again, it covers four cycles of the other clock and three of its own, so it holds for ``hclk`` of at least 450 MHz and ``core_clk`` of at least 667 MHz. A reset of either side alone, however short, keeps its request high until the other side has acknowledged it, so the other side always sees it and clears its toggle, and both toggles are zero when transfers resume.

An earlier form of this protocol used one ready level each way and a four-state link machine. One level cannot tell "ready" from "I have seen your reset", and a search of both clocks with late-resolving synchronizers found a deadlock (one side waiting for a low level while the other waits for a high one, when the resets are released at different times) and a repeated access (DR-17 in Onager-DTE design review).

The request address, write data and direction are held in fabric-clock registers while the request toggle crosses, and the read data and response are held in core registers while the acknowledge crosses. An access that the core side has started is completed even if the link drops, and its acknowledge is then suppressed.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Request toggle
     - fabric to core
     - ``sync_2ff``
   * - Address, write data, direction
     - fabric to core
     - Held stable while the request toggle crosses
   * - Acknowledge toggle
     - core to fabric
     - ``sync_2ff``
   * - Read data, response
     - core to fabric
     - Held stable while the acknowledge crosses
   * - Reset requests and reset acknowledges
     - both ways
     - ``sync_2ff``, registers not reset
   * - Interrupt level
     - core to fabric
     - ``sync_2ff``
   * - ``core_rst_n``, ``hresetn``
     - pin to own domain
     - ``reset_sync``

Every crossing path has a maximum delay of one core period (0.888 ns) with the hold check removed. No clock groups or full false paths are used between the two clocks.

Scan
----

Every register is a scan flip-flop (SDFH) on a chain. Each register belongs to one of four shift groups. The groups are vertical slices of the die, west to east, with equal register counts, so group 0 holds the gather and AHB logic and group 3 the packet output. A clock gate and all registers behind it stay in one group. The wide load-enable banks are gated, each by its own ``clock_gate`` with ``scan_en`` as the test enable, so a gate is forced open in shift. The gates and their enables are listed below. Every other register with an enable holds its value through a multiplexer in front of D. Port registers, synchronizers, registers with a reset and the fabric-clock registers are never gated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Enable
   * - ``gather_input``
     - ``queue_data`` and ``queue_last``, 257 bits an entry
     - 3, one an entry
     - the line in the port register is copied to this entry (queue not full, write pointer at the entry)
   * - ``descriptor_queue``
     - ``entry``, 64 bits
     - 4, one an entry
     - a push at this entry
   * - ``source_staging``
     - ``window_low`` and ``window_high``, 256 bits each
     - 2
     - a line is loaded, or for ``window_low`` the window advances
   * - ``descriptor_sequencer``
     - table entry capture (``entry_low`` to ``entry_dropped``), 75 bits
     - 1
     - the cycle after a granted table read
   * - ``descriptor_sequencer``
     - ``field_queue``, 64 bits an entry
     - 4, one an entry
     - a field push at this entry
   * - ``descriptor_sequencer``
     - ``chunk_queue``, 63 bits an entry
     - 4, one an entry
     - the first chunk of the cycle is pushed at this entry, or the second one at the entry after it
   * - ``funnel_packer``
     - ``line_buffer``, 256 bits a slot
     - 2, one a slot
     - converted bytes arrive for the current slot, or spill into the other


Each group has a ``clock_mux`` at the southwest corner, beside the clock pins, that selects its scan clock when ``test_mode`` and ``scan_en`` are both high and ``core_clk`` otherwise. The fabric-clock registers take ``scan_clk0`` through a fifth ``clock_mux`` with the same select, and shift with group 0. Because ``scan_en`` changes only while every clock is low, the multiplexers need not be glitch-free. The RTL instantiates the muxes with units clocked by their planned group, and the scan insertion step moves register clock pins between the four group nets by placement. The RTL holds the test ports and uses ``scan_en`` itself for the SRAM wrappers and the clock-gate test enables.

There are 16 chains, four in each group, stitched by placement inside their group and balanced within 5% of each other. No group holds more than 28% of the scan registers. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and belongs to group c div 4. At the planned register count a chain holds about 390 registers. No chain leaves its group, so the stagger never lands on a shift path, and lock-up latches are not needed. No chain starts or ends on the first register of a synchronizer. The scan outputs are gated by ``scan_en`` and stay low in func and capture.

Group edge spacing
^^^^^^^^^^^^^^^^^^

The NIC's test program shifts every block at once, and the tester supply cannot take every flop on one edge. The four groups therefore shift on edges at least 1.0 ns apart within each 5.0 ns period, including the gap from group 3 to group 0 of the next period. The NIC's test clock controller supplies one 200 MHz shift clock per group, with rising edges 1.25 ns apart, and stops them outside shift. The last gap is 5.0 - 3.75 = 1.25 ns, like the others.

The block cannot make these edges itself. A delay line changes its delay by a factor of about 1.8 between FF and SS (BUFx2 in LVT, 11 ps against 19 ps at the same load). Offsets of 1.0 ns at FF become 1.8 ns at SS, which puts the fourth edge at 5.4 ns, 0.4 ns after the next period's first. The core clock's 0.888 ns grid does not serve either, because a gap of at least 1.0 ns takes two cycles and four such gaps take 7.1 ns.

The block keeps the spacing by matching the four group trees, and by building the fabric-clock tree to the same insertion so that its registers fall inside group 0's window. The 1.25 ns spacing leaves 250 ps for the spread between the latest register of one group and the earliest of the next. With the trees matched within the 80 ps skew target the gap is at least 1.17 ns. A fabric tree of 90 ps beside core trees of 350 ps would have cut the group 3 to group 0 gap to 0.99 ns. The project's own script reads the earliest and latest arrival of each group at its registers, at every corner, and requires every gap to be at least 1.0 ns.

Hold in shift
^^^^^^^^^^^^^

The scan clocks carry 150 ps of uncertainty for hold as well as setup. At FF an SDFHx1 link has about 35 ps of clock-to-output and no logic, so with the capturing register's hold requirement every link misses hold by about 130 ps. Each link is padded on its scan-in branch alone, never on a net that also feeds logic. HB4xp67 delay cells are taken off the platform's don't-use list for this, in the kit's high-Vt flavour (the ``_SRAM`` cells), which no other stage may use. At FF and its own load this cell takes about 46 ps, against 37 ps in RVT, so a link with its 15 ps margin at the tree stage needs three cells where RVT needs four. The register estimates give 5,400 to 6,500 links, so the padding comes to about 16,000 to 19,500 cells and 1,600 to 2,000 um2 (0.10 um2 a cell). The cells switch on every shift edge, so the shift IR workload includes them.

Hold in shift is repaired in the shift mode with ``scan_en`` held high, right after the clock tree is built and before the first functional repair, because an SI pin is timed in func as well and the functional hold repair would otherwise pad the links with its own buffers first. Later passes top the padding up after each functional repair. The flow's timer passes a scan clock through a clock gate whose test enable is held high, as sign-off does, so the flow times shift with ``scan_en`` held high and pads the links of gated registers with the rest.

Capture
^^^^^^^

Capture runs at speed on the functional clocks, so capture timing is func timing with ``test_mode`` high, and no stagger or scan-clock uncertainty reaches a functional path. In shift, a path that starts in one group and ends in another reaches only clock-gate enables, where ``scan_en`` forces the gate open, and it is timed with 1.25 ns of setup.

Ports
-----

The port-level behaviour is given in Onager-DTE interface, Ports. The table below gives the interfaces, their edges and their budgets. A budget is the delay outside the block, counted from the mean clock arrival at the block's registers, and it applies to both the input and the output delay of the interface.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 18 12

   * - Interface
     - Ports
     - Clock
     - Edge
     - Budget
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``
     -
     - South, at the southwest corner
     - Resets asynchronous
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan clock of the chain's group, in shift
     - South, at the southwest corner
     - 2.0 ns
   * - Gather in
     - ``gin_valid``, ``gin_ready``, ``gin_data[255:0]``, ``gin_be[31:0]``, ``gin_last``
     - ``core_clk``
     - West
     - 355 ps
   * - Descriptor in
     - ``dsc_valid``, ``dsc_ready``, ``dsc_data[63:0]``
     - ``core_clk``
     - West, below the gather ports
     - 400 ps
   * - Packet out
     - ``pkt_valid``, ``pkt_ready``, ``pkt_data[255:0]``, ``pkt_be[31:0]``, ``pkt_last``
     - ``core_clk``
     - East
     - 445 ps
   * - AHB-Lite
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``irq``
     - ``hclk``
     - South, at the southwest corner
     - 1.0 ns

The prefixes ``gin_``, ``dsc_``, ``pkt_``, ``h`` and ``scan_`` are fixed, because the locked limits match on them. Note that ``irq`` does not carry the ``h`` prefix, so the limits hold it only to their default of 355 ps, and the constraints must apply the 1.0 ns AHB budget to it themselves. Every port has a register directly behind it (inputs) or in front of it (outputs), placed within a few micrometres of its pin. The functional budgets hold in func and capture. Each input is driven by a BUFx2_ASAP7_75t_L and each output carries 10 fF.

Sign-off holds the clock arrival at every port register within 44 ps (5% of 888 ps) of the mean over all registers of that clock, at every corner. The gather and packet registers sit at opposite ends of the die, so the 80 ps skew target alone would not meet this. The clock tree therefore aims the three port register columns at within 30 ps of the mean, as one set of sinks.

Floorplan
---------

The core is a 2:1 rectangle, long side east-west, sized so that the synthesized cell area plus the macro area is 46% of the core. The low utilization is because the crossbar is wire-bound. The outline is fixed at RTL freeze from the first synthesis figures, which replace the plan's figures below.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, plan estimate
     - about 6,000
   * - Eight ``fakeram7_64x256``, 8 x 33.25 x 46.8 um
     - 12,449
   * - Two ``fakeram7_256x32``, 2 x 8.36 x 42.0 um
     - 702
   * - Cells and macros
     - about 19,150
   * - Core at 46% (19,150 / 0.46)
     - about 41,600, or 290 x 145 um

The shift hold padding adds about 1,600 to 1,900 um2 after scan insertion, which raises the utilization to about 50%.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West edge
     - Gather register column, with the descriptor queue below it
   * - West, north of centre
     - Source staging, a facing pair of macro columns (about 67 by 94 um, plus a central channel of about 18 um). The west column is mirrored so its pins face east, and the east column faces west. The channel holds the write-data fan-out and the bank read multiplexers
   * - Southwest corner
     - Clock pins, group clock muxes, reset synchronizers, AHB registers and the link
   * - Centre
     - Window register directly east of the source macro pins, then the crossbar at low density
   * - Centre, south
     - Descriptor sequencer, with the two 256x32 table macros below it, pins facing the sequencer
   * - East of centre
     - Conversion lanes and funnel packer
   * - East
     - Output staging, a facing pair like the source block, then the packet queue and the packet register column at the east edge

The crossbar is laid out by bit plane. Bit b of every window byte and bit b of every output byte form one 48-to-32 plane, so each plane needs only its own 48 window bits and the shared selects. The transposition back to byte order happens once, at the conversion lanes.

Macros keep at least 5 um of halo, and their pin edge faces logic or a channel. Placement keeps about 10 um clear in front of every macro pin edge for the pin escape. Signals route on M1 to M7, and M8 and M9 carry only power.

Routing over the staging macros
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

M1 to M4 are blocked over the macros, and M5 and M7 run north-south, so east-west nets can cross a macro only on M6. A column of two macros is 93.6 um tall, which gives about 1,460 M6 tracks at the 64 nm pitch. M6 carries no power strap over the macros.

.. list-table::
   :header-rows: 1

   * - Macro column
     - Nets crossing on M6
     - Share of the tracks
   * - Source staging, west
     - 256 write nets
     - 18%
   * - Source staging, east
     - 512 window nets
     - 35%
   * - Output staging, west
     - 256 write nets
     - 18%
   * - Output staging, east
     - about 290 packet nets
     - 20%

With all four output macros facing west, the 1,024 read nets would have crossed one column at 70% of its tracks.

Power grid and bumps
--------------------

The supply grid has rails on M1, straps on M2 and on M5 to M7, and a dense mesh on M8 and M9. The straps are sized for the IR budget while leaving the crossbar's tracks free. The M5 straps reach the M4 power pins of every macro. The M8 and M9 mesh is densest over the two staging blocks.

VDD and VSS bumps each lie on a 50 um pitch, offset from each other by 25 um, and feed M9. Each bump is modelled as feed points on every M9 strap under its pad, taken as 16 um wide, because a single point per bump overstates the drop by about a factor of two.

IR budget
^^^^^^^^^

The hand-off limit is 3% per rail at 1.25 times the workload's power. Sign-off reads the drop at 1.0 times that power, so the limit is locked as 3% / 1.25 = 2.4%. At the typical corner (0.70 V) that is 16.8 mV per rail. Two workloads are signed off, the full-rate functional stream and scan shift.

.. list-table:: Functional power at TT (estimate)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAM (8 x 3.5 + 2 x 1.5 at full rate)
     - 31
   * - Clock
     - about 9
   * - Other logic
     - about 15
   * - Total
     - about 55

Over the 41,600 um2 core this is about 1.3 W/mm2. Each staging block draws 14 mW (four macros at 3.5 mW) in about 7,300 um2, or 1.9 W/mm2, and at a 50 um pitch it lies under only about three bumps of each rail. Scaled from a measured ASAP7 case (1.3% at 1.6 W/mm2 with pad-sized feeds), the estimated drop is about 1.1% on average and 1.6% over the staging blocks, against 2.4%. With one feed point per bump the staging blocks would reach about 3.2%. In shift each macro draws 0.1 mW, and half of the scan registers and the padding cells switch on every shift edge. The shift drop had no estimate and is taken from the shift workload run.

Sign-off run 10 measured 91.1 mW at TT on the functional workload: 63.8 mW in the macros, from their typical views and so an estimate, 4.3 mW in the clock network, 10.5 mW in the registers and 12.5 mW in other logic. The worst functional drop is 1.58% on VDD and 1.69% on VSS. The shift workload draws 25.9 mW with the macros idle, and its worst drop is 0.46% on VDD and 0.52% on VSS.

Clock tree
----------

The core clock enters at the southwest corner, and the farthest sinks (output staging and the packet register column) are about 340 um away in Manhattan distance. The four group trees together form the core clock tree in func mode, which must meet 350 ps of insertion delay and 80 ps of skew at SS over every core-clock sink, SRAM clock pins included.

.. list-table:: Insertion budget at SS
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - Clock pin and group mux
     - 30
   * - Trunk to the far end, about 340 um on M7 and M6
     - 130
   * - Local tree
     - 150
   * - Reserve
     - 40
   * - Total
     - 350

The group trunks run on M7 and M6 with a non-default rule of double width and spacing, buffered with LVT or SLVT clock buffers. The four group trees are balanced to each other after the tree is built. The SRAM clock pins are aimed 25 ps at SS ahead of the mean of their group's registers: the macros need 50 ps of hold on inputs that registers drive through one multiplexer, and their read data has some 300 ps of setup to spare, so the lead replaces hold padding on the write data and stays inside the 80 ps of skew. The fabric-clock tree is built to the same insertion as the core group trees, so that it stays inside group 0's shift window. The three port register columns are aimed at within 30 ps of the mean arrival (see Ports).

In layout run 20 the routed tree reaches its 7,945 sinks 253 to 299 ps after the clock pin at SS, with 46 ps of skew, and 158 to 180 ps at FF with 22 ps (Core and fabric clock trees, Results).

Timing budgets
--------------

.. list-table:: Logic budget of a core-clock stage at SS
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888
   * - Setup uncertainty
     - -27
   * - Clock-to-output with late derate
     - -70
   * - Setup time
     - -24
   * - 5% derate on the clock path that two group trees do not share (about 620 ps)
     - -31
   * - Remaining before data derate
     - 736
   * - 5% derate on the data path (736 / 1.05)
     - -35
   * - Logic and wire
     - about 700

A path between two groups can lose up to another 80 ps to skew. The crossbar stage (select decode, six levels of 2-to-1 select for 64 bytes, and the fan-out of each window bit to 32 outputs) is the longest planned path at about 550 ps, which leaves about 150 ps. The SRAM read path is 240 ps of derated clock-to-output (218 ps plus 10%), then the window bank select and wire, about 450 ps in all. That leaves about 250 ps, an estimate because it rests on the typical-only view.

The gather inputs have 888 - 355 - 27 = 506 ps, about 500 ps, from pin to register. The packet outputs have 888 - 445 - 27 = 416 ps, about 410 ps, from register to pin. The descriptor inputs have 888 - 400 - 27 = 461 ps.

Long paths found at placement are fixed in the RTL, by moving a register or splitting a stage, until placed timing at SS, with scan, clock gates, derates and uncertainty, is within 5% of the period (44 ps). In sign-off run 10 the worst functional setup slack at SS is +14.7 ps, on the scan-in branch of a chain head, which carries the delay cells of the shift hold padding.

Sign-off
--------

The level ``onager_dte`` is signed off in the modes func, shift and capture, at the ASAP7 SS, TT and FF corners, with hold at FF. The functional IR workload is the testbench run ``+test=workload`` (2-byte fields, byte-swapped and widened to 4 bytes, at full rate), with 3.5 mW on each 64x256 macro and 1.5 mW on each 256x32 macro. The shift IR workload is the run ``+test=shift_power`` (random patterns, four staggered clocks), in a second configuration that differs only in its power table, with 0.1 mW on each macro. On the final netlist that run shifts the chains, and it ends by leaving test mode, resetting and passing a short checked transfer. The workload run prints ``FIGURE packed_bytes_per_cycle``, and the locked goal requires at least 32.0.

The project's own scripts cover what the sign-off command does not measure: core clock insertion and skew over all core-clock sinks, the SLVT share (at most 32% of logic cells), starting utilization and outline, pin edges, macro orientation and keep-outs, chain count, balance and group shares, the shift simulation through every chain with its four group edges, group edge spacing at every corner, and a four-state simulation in which no control output is unknown after reset. The 10-cycle latency to output staging is the simulation check of Latency, which runs in every bench run and prints its worst figure, and the regression summary gives the worst figure over all of its runs. Outside sign-off, a regression runs the testbench's randomized runs on the RTL for 1,000 seeds each, again at the slowest clocks that the link between the domains allows (``+period_ns`` and ``+fabric_period_ns``), and with a synchronizer model that takes each change a cycle late at random, with which a fault planted in either quiet cycle of the link must fail the reset runs. The faults found in review and the test or run that covers each are listed in Onager-DTE design review.
