Onager-DTE integration notes
============================

Onager-DTE is the datatype pack-and-convert engine of the NIC's send path, and the NIC carries four of them, two for each 400G port. Each engine takes source lines from the DMA read engine and descriptors from the send queue engine on its west edge, and sends packet lines east to the packet builder, two blocks away. It is a flat hard block in ASAP7, closed for 1.125 GHz at the SS corner. The port and register behaviour is specified in Onager-DTE interface, and the design in Onager-DTE architecture.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1.125 GHz
     - Datapath, staging buffers, table and the core side of the registers
   * - ``hclk``
     - 500 MHz, asynchronous to ``core_clk``
     - AHB-Lite slave
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz each, asynchronous to both
     - Shift clocks of shift groups 0 to 3, in shift only

The core clock tree of each engine has at most 350 ps of insertion delay and at most 80 ps of skew at SS, over every core-clock sink including the SRAM clock pins. The NIC balances its clock distribution to the four engines against that insertion, so that the engines and their neighbours see the same edge within the NIC's own skew budget.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core clock insertion, all sinks
     - Skew
   * - SS
     - 253 to 299 ps
     - 46 ps
   * - TT
     - 195 to 221 ps
     - 26 ps
   * - FF
     - 158 to 180 ps
     - 22 ps

These are the routed and extracted arrivals at the 7,945 core-clock sinks (Core and fabric clock trees, Results). At SS the earliest sinks are the SRAM clock pins, which are clocked about 25 ps ahead of the registers of their shift group. The Liberty views time every port against the clock pin, so the insertion is part of their arcs, and the NIC's timing of the port paths should use those arcs.

Inside the block, the clock arrival at every port register lies within 44 ps of the mean arrival of that clock at every corner, with a target of 30 ps, and the routed layout keeps the three port columns within 13 ps of it. The NIC can therefore treat the gather, descriptor and packet registers as clocked at the mean insertion.

Resets
------

Each clock domain has its own reset, ``core_rst_n`` for the core clock and ``hresetn`` for the fabric clock, both active low. Either reset can be asserted alone at any time, asynchronously to its clock. A reset must span at least three rising edges of the domain's clock, and the clock must keep running for four edges after assertion, because the reset is synchronized and applied by registers in that domain. At power-up both resets must be asserted together until each clock has made at least 16 rising edges, so that the link between the domains settles. Release is synchronized inside the block. While a domain is in reset its ports accept nothing. The other domain keeps to its protocol, and the AHB slave answers ERROR while the core domain is in reset. What each reset clears and what it leaves is given in Onager-DTE interface, Resets.

Test protocol
-------------

``test_mode`` is static. It is set before a test begins and held for the whole test, and it must be low in functional operation. ``scan_en`` may change only while every clock of the block (``core_clk``, ``hclk`` and the four scan clocks) is low, because the group clock multiplexers are not glitch-free.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``core_clk`` and ``hclk`` running, scan clocks stopped
   * - Shift
     - 1
     - 1
     - The four scan clocks at 200 MHz, ``core_clk`` and ``hclk`` stopped low
   * - Capture
     - 1
     - 0
     - At-speed launch and capture pulses on ``core_clk`` and ``hclk``, scan clocks stopped

The NIC's test program shifts every block at once, so each engine shifts its four groups on separate edges to spread the supply current. The NIC's test clock controller supplies the stagger. It drives one shift clock for each group, with rising edges 1.25 ns apart in the order group 0 to group 3, and stops them outside shift. The block cannot make these edges from one clock, because a delay line's spread between FF and SS would close the gap from group 3 to the next group 0. The block is built to keep the arrivals of neighbouring groups at least 1.0 ns apart at every corner, provided that the edges reach its pins 1.25 ns apart.

There are 16 chains. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and belongs to shift group g = c div 4, so it shifts on ``scan_clk<g>``. The chains are balanced within 5%, and the signed-off layout has 502 or 503 registers on each of them, 8,037 in all. ``scan_out`` is held low while ``scan_en`` is low. The 20 clock gates of the wide banks take ``scan_en`` as their test enable, so every gated register shifts on each edge of its group clock, and in capture each gate follows its functional enable. The chain order is delivered with the hand-off views. Each scan register passes its inverted output (QN) along the chain, and the order file gives each chain's polarity from ``scan_in`` to ``scan_out``.

While the chains shift, both resets are held released, and the functional pins are exchanged at the stagger. The tester changes a functional input no later than 355 ps after the edge of the group before the one that captures it (``scan_clk3`` for the west and south inputs, ``scan_clk2`` for ``pkt_ready``), and strobes a functional output no earlier than the edge of the group after the one that launches it (``scan_clk1`` for the west and south outputs, ``scan_clk0`` of the next period for the packet outputs). A strobe on the launching group's own edge would need hold padding on the gather and packet paths that the functional budgets cannot spare.

To leave test mode, lower ``scan_en`` and then ``test_mode``, each while every clock is low, and reset both domains before functional traffic.

Ports and budgets
-----------------

Every input in the table below is registered directly behind its pin, and every output comes directly from a register. ``gin_ready``, ``dsc_ready`` and ``pkt_valid`` do not depend combinationally on any input. A budget is the part of the cycle that belongs to the NIC outside the block, for inputs from its launching clock edge to the pin and for outputs from the pin to its capturing edge. It is counted from the mean clock arrival at the block's registers. The block is timed with each input driven by a BUFx2_ASAP7_75t_L and each output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 14 16

   * - Interface
     - Edge
     - Clock
     - NIC budget
     - Left inside the block at SS
   * - Gather in (``gin_``)
     - West
     - ``core_clk``
     - 355 ps
     - about 500 ps
   * - Descriptor in (``dsc_``)
     - West, below the gather ports
     - ``core_clk``
     - 400 ps
     - about 460 ps
   * - Packet out (``pkt_``)
     - East
     - ``core_clk``
     - 445 ps
     - about 410 ps
   * - AHB-Lite (``h``) and ``irq``
     - South, at the southwest corner
     - ``hclk``
     - 1.0 ns
     - about 0.9 ns
   * - Scan (``scan_``)
     - South, at the southwest corner
     - Scan clock of the chain's group
     - 2.0 ns
     - about 2.8 ns
   * - Clocks, resets, ``test_mode``
     - South, at the southwest corner
     -
     - Resets asynchronous, ``test_mode`` static
     -

The figures left inside the block take out the setup uncertainty of the clock (27 ps, 60 ps and 150 ps). The packet budget is the largest because the packet builder sits two blocks away.

Power and IR drop
-----------------

The power below comes from the routed netlist with its parasitics at TT, on the two workloads that are signed off (Sign-off runs, Figures). The SRAM figures rest on the macros' typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Worst static drop (VDD, VSS)
   * - Full-rate stream of 2-byte fields, swapped and widened
     - 91.1 mW, of which 63.8 mW SRAM and 4.3 mW clock network
     - 1.58%, 1.69%
   * - Scan shift of random patterns, four staggered clocks
     - 25.9 mW, the SRAMs idle
     - 0.46%, 0.52%

VDD and VSS bumps each lie on a 50 um pitch over the block, offset from each other by 25 um, and feed the block's M9 mesh directly. M8 and M9 over the block carry only its power mesh, and its signals stay on M1 to M7.

The static IR drop limit is 3% of the supply per rail at 1.25 times the workload's power, which is 2.4% at the workload's own power, or 16.8 mV at 0.70 V. The block's figure is measured from its own bump feeds, with each bump modelled as feed points on every M9 strap under a 16 um pad. In a hierarchy the drop limit is shared between the levels, because the drops add. If the NIC feeds the block through a grid of its own instead of from bumps directly above it, the drop in that grid comes on top of the block's figure, and the two shares together must stay within the NIC's limit.

Hand-off views
--------------

``make handoff`` writes every view from the routed layout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``onager_dte.gds``
     - Routed layout with fill, merged with the cell and macro layouts
   * - LEF
     - ``onager_dte.lef``
     - Abstract with the pins in the port order of the RTL, obstructions on M1 to M9, and the VDD and VSS pins on the M9 straps
   * - Liberty
     - ``onager_dte_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Functional timing model for each corner, each written in a session with that corner alone
   * - Liberty, capture
     - ``onager_dte_capture_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Capture-mode timing model for each corner, from the capture constraints with ``test_mode`` high and ``scan_en`` low
   * - Liberty, shift
     - ``onager_dte_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Shift-mode timing model for each corner, from the shift constraints, with ``scan_in`` and ``scan_out`` of each chain timed against its group's scan clock
   * - Netlist
     - ``onager_dte.v``
     - Final netlist with scan chains, fill and taps left out
   * - SPEF
     - ``onager_dte.spef``
     - Parasitics extracted from the routed layout
   * - SDC
     - ``onager_dte_func.sdc``, ``_capture.sdc``, ``_shift.sdc``
     - Constraints for each mode
   * - Scan chains
     - ``onager_dte_scan_chains.json``
     - Registers of each chain in shift order, with its group, clock and polarity
   * - Sign-off limits
     - ``onager_dte.limits.toml``
     - The locked targets of the level ``onager_dte``

Limitations of the views
------------------------

The SRAM macros have a typical timing view only, so every figure that depends on them (read and write timing, SRAM power) is an estimate, with a derate of 10% in the block's constraints.

The functional Liberty views model func mode, the capture views capture mode with ``test_mode`` high and ``scan_en`` low, and the shift views shift mode with ``test_mode`` and ``scan_en`` held high. Their arcs carry the block's 5% derates. In capture the group clock multiplexers pass the functional clocks, so the capture views hold the same arcs and values as the functional views, and differ from them in the library name alone. In the shift views the other ports are timed against the scan clock of the group that holds their registers, with the same budgets as in func mode. The clock-domain crossing exceptions end inside the block and are not part of the views.

The written SDC names, for each port budget, the register that the SS corner places nearest the mean clock arrival. The block's own constraints pick that register at each corner, so hold at FF read from the written SDC can differ from the block's sign-off by a few picoseconds.
