Onager-DTE interface
====================

Onager-DTE takes source lines from the DMA read engine on the gather port, message descriptors from the send queue engine on the descriptor port, and a datatype table that software writes over AHB. For each message it walks the datatype, converts every element and sends the packed result east on the packet port. This document gives what is seen at the ports and registers. Every rule that the testbench checks is stated here.

Ports
-----

Every port is sampled or driven on the rising edge of its clock. Every clocked input is registered directly behind its pin, and every clocked output comes directly from a register. The port budgets are given in Onager-DTE architecture, Ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - Fabric domain reset, active low
   * - ``gin_valid``
     - in
     - 1
     - core_clk
     - Gather line valid
   * - ``gin_ready``
     - out
     - 1
     - core_clk
     - Gather line accepted when high together with ``gin_valid``
   * - ``gin_data``
     - in
     - 256
     - core_clk
     - Source line, byte k on bits 8k+7 to 8k
   * - ``gin_be``
     - in
     - 32
     - core_clk
     - Byte enables. A disabled byte is stored as zero
   * - ``gin_last``
     - in
     - 1
     - core_clk
     - Last source line of a message
   * - ``dsc_valid``
     - in
     - 1
     - core_clk
     - Message descriptor valid
   * - ``dsc_ready``
     - out
     - 1
     - core_clk
     - Message descriptor accepted when high together with ``dsc_valid``
   * - ``dsc_data``
     - in
     - 64
     - core_clk
     - Message descriptor
   * - ``pkt_valid``
     - out
     - 1
     - core_clk
     - Packet line valid
   * - ``pkt_ready``
     - in
     - 1
     - core_clk
     - Packet line taken when high together with ``pkt_valid``
   * - ``pkt_data``
     - out
     - 256
     - core_clk
     - Packed line, byte k on bits 8k+7 to 8k
   * - ``pkt_be``
     - out
     - 32
     - core_clk
     - Valid bytes of the line, always a contiguous run from byte 0
   * - ``pkt_last``
     - out
     - 1
     - core_clk
     - Last packet line of a message
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Must be low in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - Scan shift enable. Must be low in functional operation
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - Shift clocks of shift groups 0 to 3
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan clocks
     - Chain inputs. Chain c belongs to shift group c div 4
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan clocks
     - Chain outputs, held low while ``scan_en`` is low

The valid/ready ports follow the usual rules. A source holds valid and its data stable until the transfer, and ``gin_ready``, ``dsc_ready`` and ``pkt_valid`` do not depend combinationally on any input. ``pkt_valid`` stays high and ``pkt_data``, ``pkt_be`` and ``pkt_last`` stay stable until the line is taken.

Messages and source lines
-------------------------

Gather lines belong to messages in order. The first message owns the lines from the first line after reset through the first line with ``gin_last`` set, and each later message owns the lines after that through its own ``gin_last`` line. Descriptors are matched to messages in the same order, and the descriptor of a message may arrive before, during or after its source lines.

Source bytes are numbered from 0 at byte 0 of the message's first line, so source byte A is byte A mod 32 of the message's line A div 32. The engine holds at most 256 lines of one message at a time, so only source bytes 0 to 8191 can be read.

Message descriptor
------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``dsc_data``
     - Field
     - Meaning
   * - 7:0
     - ``FIRST_FIELD``
     - Table entry of the first field
   * - 15:8
     - ``FIELDS_M1``
     - Number of fields minus one. The fields are entries ``FIRST_FIELD`` to ``FIRST_FIELD + FIELDS_M1``, taken modulo 256
   * - 31:16
     - ``REPEATS_M1``
     - Number of repetitions of the datatype minus one
   * - 47:32
     - ``EXTENT``
     - Bytes from the start of one repetition to the start of the next
   * - 63:48
     - ``START``
     - Source byte at which repetition 0 starts

Field descriptor
----------------

A table entry is 64 bits. The low word holds bits 31 to 0 and the high word bits 63 to 32.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``OFFSET``
     - Bytes from the start of the repetition to element 0
   * - 17:16
     - ``SRC_SIZE``
     - Source element size, 1, 2, 4 or 8 bytes for codes 0 to 3
   * - 19:18
     - ``DST_SIZE``
     - Output element size, same codes
   * - 20
     - ``SIGNED``
     - Elements are two's complement integers. Clear for unsigned
   * - 21
     - ``SWAP``
     - Source elements are big-endian. Clear for little-endian
   * - 31:22
     - reserved
     - Stored and read back, no effect
   * - 47:32
     - ``COUNT_M1``
     - Number of elements minus one
   * - 63:48
     - ``STRIDE``
     - Bytes from one element to the next. Any value is allowed, including 0 and values below the element size

Element order and conversion
----------------------------

A message produces its elements in the order of the loops below, with r from 0 to ``REPEATS_M1``, f from ``FIRST_FIELD`` to ``FIRST_FIELD + FIELDS_M1`` and i from 0 to ``COUNT_M1`` of field f. Element i of field f in repetition r starts at source byte

   A = ``START`` + r * ``EXTENT`` + ``OFFSET`` + i * ``STRIDE``

and occupies source bytes A to A + S - 1, where S is the source size. Byte A is the least significant byte of the value when ``SWAP`` is clear and the most significant when it is set.

The value is converted to the output size D as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - D = S
     - The value unchanged
   * - D > S, ``SIGNED`` set
     - Sign extension
   * - D > S, ``SIGNED`` clear
     - Zero extension
   * - D < S, ``SIGNED`` set
     - The value if it lies in the signed range of D bytes, else the nearest limit (-2^(8D-1) or 2^(8D-1) - 1)
   * - D < S, ``SIGNED`` clear
     - The value if it is below 2^(8D), else 2^(8D) - 1

The result is written little-endian in D bytes.

Packet output
-------------

The converted elements of a message are packed back to back from byte 0 of a new packet line. Each packet line carries 32 bytes except the last line of the message, which carries the remaining bytes in its low byte lanes. ``pkt_be`` marks the carried bytes. Byte lanes that ``pkt_be`` does not mark are zero. Every message ends with exactly one line with ``pkt_last`` set, and messages leave the packet port in the order of their descriptors.

Range error
^^^^^^^^^^^

An element whose bytes reach beyond the message's last source line, or beyond source byte 8191, is a range error. The message ends before that element. The bytes converted until then are sent, and the line with ``pkt_last`` carries the last of them. If those bytes fill whole lines, or if there are none, the message ends with a line whose ``pkt_be`` is zero. The engine sets ``STATUS.RANGE_ERROR`` and counts the message in ``ERRORS``.

Freeing source lines
^^^^^^^^^^^^^^^^^^^^

The lines of a message are held until its last element has been read, so any field or repetition may go back to any earlier line of the message. They are then released together, with the lines of the message that have not arrived yet, which are taken and dropped on arrival, through the message's ``gin_last`` line. A message whose source data is longer than 256 lines therefore never stops the engine: its elements beyond line 255 are range errors, and the lines it cannot hold are dropped.

Rate and latency
----------------

The engine packs 32 bytes in every cycle while all of the following hold: the elements of the current 48-byte source window that belong to at most four fields are enough to fill 32 output bytes, every field in play has a stride equal to its source size, the source lines have arrived, no more than one new field starts per cycle on average (the table is read once for each field of each repetition), and the packet port takes every line. Up to four fields can share one cycle, so short fields in a burst do not cost a cycle each, but a datatype made only of fields shorter than one line runs at one field per cycle. It reads at most one new source line per cycle, so a narrowing conversion runs at 32 source bytes per cycle, which is 16 output bytes per cycle for 2 to 1, 4 to 2 and 8 to 4, and 8 for 4 to 1 and 8 to 2. A field whose stride differs from its source size gives one element per cycle. A new message starts in the cycle after the last element of the previous one is issued, so back-to-back messages whose output is a whole number of lines leave no idle cycle on the packet port. A message that ends in a range error takes one more cycle, with or without bytes.

.. list-table:: Conversion rates with the sources in place and ``pkt_ready`` high
   :header-rows: 1

   * - Source to output size
     - Output bytes per cycle
   * - 1 to 1, 2 to 2, 4 to 4, 8 to 8
     - 32
   * - Widening (1 to 2, 2 to 4, 4 to 8, 1 to 4, 2 to 8, 1 to 8)
     - 32
   * - 2 to 1, 4 to 2, 8 to 4
     - 16
   * - 4 to 1, 8 to 2
     - 8
   * - 8 to 1
     - 4

The workload run of the testbench measures the rate of a stream of 2-byte big-endian signed elements widened to 4 bytes, with ``pkt_ready`` held high. It prints ``FIGURE packed_bytes_per_cycle`` as the packed bytes divided by the cycles from the first packet line to the last, both included, and the figure must be at least 32.0.

Latency is counted from the cycle in which the last gather line that a byte depends on is accepted. Bytes leave in order, so a byte depends on the source lines of its own element and of every earlier element of its message. While the engine is waiting for that line and ``pkt_ready`` has been high, every byte is written into output staging within 10 cycles, including bytes of a line that is not complete yet, and every complete packet line is presented on ``pkt_data`` within 14 cycles. A message's last line is complete when its last element is issued. Where one gather line completes several packet lines, each may take one cycle more than the one before, and the line that ends a message with a range error takes one cycle more. The same holds for the bytes of those lines and the 10-cycle bound to output staging. The second bound is the one that can be observed at the ports.

Back-pressure
^^^^^^^^^^^^^

``gin_ready`` is low while the gather queue or source staging is full. While eight complete messages are held that the engine has not finished, the last line of the next message waits at the head of the gather queue, so up to four lines, that one included, wait in the gather queue before ``gin_ready`` falls. ``dsc_ready`` is low while the four-entry descriptor queue is full, and also while ``CTRL.ENABLE`` is clear. Up to 21 descriptors are taken before the lines of their messages arrive: four in the queue, two in the sequencer and 15 started messages. ``pkt_ready`` may be low for any number of cycles. No byte is lost or repeated under any pattern of ``pkt_ready``.

Registers
---------

Software reaches the registers and the datatype table over the AHB port. Every register and the table live in the core domain, so each access crosses to the core clock and back and the slave inserts wait states. Only 32-bit aligned accesses (``hsize`` of 2, ``haddr[1:0]`` of 0) are carried out, and any other transfer gets an ERROR response. Addresses that no register occupies read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read-only
     - 0x0D7E0100
     - Block identifier and version
   * - 0x004
     - ``CTRL``
     - read-write
     - 0
     - Bit 0 ``ENABLE``: the descriptor port accepts descriptors. Bit 1 ``IRQ_ENABLE``: ``STATUS.RANGE_ERROR`` drives ``irq``. Other bits read as zero
   * - 0x008
     - ``STATUS``
     - read, write one to clear
     - 0
     - Bit 0 ``BUSY`` (read-only): a descriptor has been taken whose message has not left, or packet lines are waiting to leave. Lines held without a descriptor do not set it. Bit 1 ``RANGE_ERROR``: a message has ended with a range error, cleared by writing 1. A range error in the cycle of the clearing write leaves it set
   * - 0x00C
     - ``MESSAGES``
     - read-only
     - 0
     - Messages whose ``pkt_last`` line has been taken, modulo 2^32
   * - 0x010
     - ``ERRORS``
     - read-only
     - 0
     - Messages ended by a range error, modulo 2^32
   * - 0x800 + 8N
     - ``TABLE_LOW[N]``
     - read-write
     - not reset
     - Low word of table entry N, N from 0 to 255
   * - 0x804 + 8N
     - ``TABLE_HIGH[N]``
     - read-write
     - not reset
     - High word of table entry N

``irq`` is ``CTRL.IRQ_ENABLE`` and ``STATUS.RANGE_ERROR`` after a two-register synchronizer into the fabric domain, so it follows a change of either within four ``hclk`` cycles of the register update.

Table access
^^^^^^^^^^^^

An entry is written whole. A write to ``TABLE_LOW[N]`` only stores the word in a holding register, and a write to ``TABLE_HIGH[M]`` writes entry M with that holding register as its low word. Software therefore writes the low word and then the high word of the same entry. A read of either word returns the stored entry. The holding register is not reset by the fabric reset and is cleared by the core reset.

The sequencer reads the table for every field of every repetition, and it has priority on the table. An AHB table access waits at most 8 core cycles for the table and then takes it for one cycle. With both domains out of reset, every access ends within 24 ``hclk`` cycles of its address phase, whatever the traffic.

An entry should only be rewritten while no queued or active message uses it. If it is rewritten while a message uses it, each walk of that field in each repetition uses either the whole old entry or the whole new entry, and repetitions of one message may differ. A read of an entry never returns a mix of old and new words.

AHB responses
^^^^^^^^^^^^^

The slave answers a transfer with ``hreadyout`` low until the access has been carried out in the core domain, and then with an OKAY response and, for a read, the data on ``hrdata``. An ERROR response takes the usual two cycles, with ``hresp`` high in both and ``hreadyout`` low in the first. IDLE and BUSY transfers get a zero-wait OKAY response. ``hburst`` and ``hprot`` are not used, and a burst is carried out as single transfers.

Resets
------

The two domains have their own resets, and either can be asserted alone at any time, with its clock running for at least four rising edges. Assertion is asynchronous at the pin. The reset is sampled by a two-register synchronizer and registered again in each unit, so it reaches the registers behind the ports at the fourth rising edge of the domain's clock after assertion, and the clock must keep running until then. Release is synchronized, and the ports of the domain accept transfers again within 8 cycles of the domain's clock after ``core_rst_n`` or ``hresetn`` rises.

At power-up both resets must be asserted together and held until each clock has made at least 16 rising edges. The link between the domains counts its settle time (12 core cycles, 5 ``hclk`` cycles) while its side is in reset, and the registers that echo the other side's reset request are not reset, so a shorter first reset can leave the link's request unknown, and with it ``dsc_ready``, in four-state simulation. The shorter resets of one domain alone apply once both domains have been through the power-up reset.

After ``core_rst_n`` is asserted, ``gin_ready``, ``dsc_ready`` and ``pkt_valid`` are low from just after the fourth rising edge of ``core_clk`` until the core domain is ready again. A transfer can still take place at that edge: the reset then drops a line or descriptor taken there like every one it holds, and a packet line taken there has left. A core reset ends every message, drops every queued descriptor, every held source line and every packet line that has not been taken, and clears ``CTRL``, ``STATUS``, ``MESSAGES``, ``ERRORS`` and the holding register. It leaves the table contents as they were, except an entry whose write was in progress, which holds either its old or its new contents. The next gather line after the reset starts a new message.

From the fourth ``hclk`` cycle after ``hresetn`` is asserted until it is released, ``irq`` is low, a transfer is answered with ERROR and not carried out, and with no transfer ``hreadyout`` is high and ``hresp`` low. A transfer presented in the cycles after the release while the release is synchronized is also answered with ERROR and not carried out. A master that is reset with the block drives IDLE meanwhile and never sees this. A fabric reset changes nothing in the core domain. Traffic on the gather, descriptor and packet ports goes on, and a register or table access that the core domain has already started is carried out.

Each domain tells the other through a synchronizer that it is ready, and the link between them is up only when both have seen each other come out of reset. The resets may be released together or in either order at any times, and the link comes up within 40 ``hclk`` cycles after the later release. While the link is down the slave answers every access with an ERROR response, and the core domain carries out no access. An access in flight when either reset is asserted is carried out at most once, and an access that arrives in the first cycle after either reset ends is either carried out once or answered with ERROR. A read that ends with ERROR returns no data.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` are low. With ``test_mode`` high and ``scan_en`` high, every register of shift group g shifts on ``scan_clk<g>``, the SRAMs are idle, and each chain runs from ``scan_in[c]`` to ``scan_out[c]``. With ``test_mode`` high and ``scan_en`` low, the block captures on its functional clocks. ``scan_en`` may change only while every clock is low. The chain order is delivered with the hand-off views (``onager_dte_scan_chains.json``).
