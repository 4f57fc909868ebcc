First sign-off run on a routed database
=======================================

``signoff run`` (version 1.6d) with the layout, timing, logic and deck checks (placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, structure, crossings, sdc,
constrained, exceptions) ran on the routed database of run ``route_final``, whose RTL is that of commit c6e7f10
(before the test-mode window clear of f5668cb). The function checks, gatesim, equiv, rtl, size and record were not
part of it. The whole run took about 25 minutes, DRC alone 23.

Passed
------

placement, macros, grid, routing, antenna, corners, exceptions, and both decks: KLayout DRC with the kit's main and
extra rules found no marker (3 of 3 items), and LVS matched every pin and port (12 of 12); the kit's SRAMs are black
boxes to both.

Failed
------

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Change made since
   * - slack
     - setup func slow -0.448 ns, 28 endpoints (an inv_1 and a nand2_1 driving 130 to 230 fF of routed wire);
       hold -0.046 ns (slow) to -0.045 ns (fast) on SRAM data pins; shift output hold -0.111 ns on scan_out[0]
     - ECO rounds on the routed database (flow/eco.tcl) with the same extraction as sign-off
   * - electrical
     - 9 SRAM inputs over 0.595 ns slew (0.934 ns on the plan SRAM's A_ADDR[4]), 8 SRAM outputs over 64 fF
       (95.8 fF)
     - the func ECO round buffers each such pin
   * - parasitics
     - 51 clock split nets with partial parasitics: their buffers had the nets' names
     - flow/cts.tcl names the nets apart
   * - structure, crossings, power, ir
     - Yosys stopped on a cell with a net's name, so nothing was judged
     - as for parasitics
   * - constrained, sdc
     - scan ports without port delays, driver or load in func
     - constraints/clk_eq.sdc and clk_fe.sdc; the early run then passes both
   * - clocks
     - shift-mode port skew 1.339 ns (at most 1.2): clk_fe port registers at 1.04 ns against a mean of 2.38 ns
     - a 10-buffer delay on the scan clock into the clk_fe mux (flow/cts.tcl): after the tree, slow corner, placement parasitics, clk_fe port registers at 2.90 ns and clk_eq port registers at 2.70 ns in shift mode (scripts/clock_arrivals.tcl)

The figures of this run: die area 2,458,900 um2, core 2,360,100 um2, cells 1,016,900 um2, signal wire 3,572,000 um,
34,946 timed endpoints. Since the run predates the RTL of f5668cb, none of its passes or figures stands for the
current design; it shows which checks the full run on the current RTL has to clear.
