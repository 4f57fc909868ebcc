Ikaite-EQ specification
=======================

Ikaite-EQ trains and applies the channel equalizer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol arrive from the front end in the ``clk_fe`` domain, cross into the core clock through a two-clock FIFO and
pass an 8-tap complex equalizer with half-symbol spacing. On the known symbols of the start-of-superframe (SOSF)
field and of the pilot fields, the error against a locally generated reference drives an LMS update whose step is
normalized by a power estimate for each tap, the diagonal form of RLS that a terminal can afford. At each dwell
strobe the taps and power estimates of the ending illumination context are saved to SRAM and those of the next
context are restored. Equalized symbols leave on the east edge to the soft demapper.

The block is one flat level, ``ikaite_eq``, in IHP SG13G2 (``ihp-sg13g2``) at 137 MHz. What is seen at the ports,
every bit format and the arithmetic are in the Ikaite-EQ interface specification. This document covers the
structure, the schedules, the clocks and resets, the memories, the floorplan and the timing budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``sample_fifo``
     - clk_fe, clk_eq
     - input register, rounding to 12-bit I and Q, 256-word FIFO in the two-port SRAM, Gray pointers, read capture
       register
   * - ``regressor``
     - clk_eq
     - pairing, delay line of 14 complex samples with their sample power
   * - ``ref_gen``
     - clk_eq
     - symbol count from the SOSF marker, SOSF sequence, pilot schedule, DVB-S2 scrambler
   * - ``mac_lane`` x LANES
     - clk_eq
     - complex multiplier (16-bit tap or error by 12-bit sample) in two stages, lane sum
   * - ``eq_engine``
     - clk_eq
     - slot scheduler, lane adder tree, output rounding, error, step from power, tap and power update
   * - ``tap_file``
     - clk_eq
     - live taps (8 x 2 x 24 bits) and power estimates (8 x 16 bits), save copies of the high bits that drive word
       2c of a save
   * - ``context_bank`` x 4
     - clk_eq
     - bank wrapper, shared access register stage, capture register for both words of a context, save register
       for word 2c+1
   * - ``dwell_seq``
     - clk_eq
     - strobe capture, switch position, plan lookup, save and restore sequence, SRAM access arbitration
   * - ``cfg_decoder``
     - clk_eq
     - packet decoder, configuration registers, plan and bank access, read-back answers
   * - ``sym_out``
     - clk_eq
     - four-entry output buffer whose head register drives the port
   * - ``ikaite_eq``
     - both
     - ports, clock muxes, reset synchronizers and bridges, instances

Wrappers keep kit cells out of the units: ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux``, ``sync_2ff``,
``reset_sync``, ``bank_sram``, ``plan_sram`` and ``fifo_sram``.

``LANES`` is 4. A symbol takes ceil(16/LANES) cycles, so a fifth lane would add a lane of area and no throughput,
and three lanes would give 22.8 Mbaud against a 34 Mbaud stream. The four banks stay at every lane count, and
``tap_file`` decouples the lanes from the banks.

The slot, loop and switch figures below are those of four lanes, and five lanes give the same. At three lanes a
symbol takes six cycles, the update loop is 25 cycles, the swap edge is max(5, E+3), and a switch takes up to 9
cycles. The limits of 20 cycles for the loop and 8 for a switch therefore hold at four and five lanes only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk_eq``
     - 7.299 ns (137 MHz)
     - core, FIFO port B, banks, plan
   * - ``clk_fe``
     - 12.5 ns (80 MHz), asynchronous to clk_eq
     - FIFO write side and port A
   * - ``scan_clk``
     - 40 ns
     - both domains in shift mode, through the ``clock_mux`` at each tree root

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock, with 5% OCV on cells and nets. The modes
are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en`` 1). Only the FIFO's Gray
pointers and the resets cross between the two functional clocks. The pointers pass two-stage synchronizers and are
bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. No clock groups are used.

Clock gates are ``clock_gate`` instances with the test enable on ``scan_en``. They gate the engine's slot-locked
registers, the tap and power registers, the regressor window, the bank capture registers and the configuration
registers.

Resets
------

Each reset asserts and releases on an edge of its own clock. A ``reset_sync`` samples the pin with two flops that
have no asynchronous clear, so its output falls at the second edge after the pin falls and rises at the second edge
after it rises. Three synchronized resets are derived at the top:

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Source
     - Clears
   * - ``fe_rst_n_s``
     - clk_fe
     - ``fe_rst_n`` and ``eq_rst_n``
     - FIFO write side, ``smp_tready``
   * - ``flush_n_s``
     - clk_eq
     - ``fe_rst_n`` and ``eq_rst_n``
     - FIFO read side, and through ``flush_sync`` two edges later the regressor, alignment and updates in flight
   * - ``eq_rst_n_s``
     - clk_eq
     - ``eq_rst_n``
     - the rest of the core

Either reset therefore empties the FIFO on both sides, and both pointers return to zero together. The synchronized
resets still drive asynchronous clears inside the block, but they change only just after a clock edge, so no clear
reaches a register in the fan-in of an SRAM address, data, enable or access-mux select inside its setup window.
Registers that drive SRAM pins take a synchronous reset or none, and the memory enables fall only on a clock edge.

The minimum reset length is 50 ns (four ``clk_fe`` periods). The ``clk_fe`` synchronizer needs two edges to assert,
the synchronous resets of the SRAM-facing registers need one edge while it is asserted, and one edge is kept for a
pin that changes inside a flop's setup window. With both clocks running, a pulse of that length clears both domains
whatever its phase. Transfers at the two edges before a synchronizer output falls are taken by logic that is then
reset, and the interface specification gives what becomes of them. In test mode the synchronizers are bypassed and
the resets come straight from the pins, asynchronously.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``bank0`` to ``bank3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - taps 2b and 2b+1 of all 128 contexts
   * - ``plan``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 256 plan entries
   * - ``fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 256 samples

Writes are whole words, so the bit masks are tied high. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST ports are
tied inactive. The single-port clock-to-output is 5.2 ns at the slow corner (5.46 ns with OCV) and the two-port's up
to 5.57 ns (5.85 ns), so every SRAM output is captured by a flop beside its pins with nothing but wire in between.
Each SRAM's address, enables and write data come from one register stage, which ``dwell_seq`` and ``cfg_decoder``
share through a mux whose select is registered. The sequencer's own accesses always win. A configuration access is
granted for one cycle in which the port is free, and it is complete only once it has reached the pins. A strobe's
plan read takes the port at edge 1 even over an access granted a cycle ahead, and that access is repeated.

Engine schedule
---------------

The engine runs in slots of ceil(16/LANES) cycles, one symbol a slot. A slot starts at the edge that moves the
symbol's second sample into the regressor window, and only when the output buffer has room for every symbol in
flight and no tap swap is under way. In each slot the lanes compute the 8 filter products of the new symbol and the
8 update products of an earlier known symbol. Lane l holds taps 2l and 2l+1.

The update loop at four lanes, with cycle 0 the first cycle of the symbol's slot:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0, 1
     - filter products of taps 2l and 2l+1 in lane l, first multiplier stage
   * - 1 to 3
     - second multiplier stage, lane sums
   * - 4, 5
     - adder tree, rounding and saturation, y(n) registered at the end of cycle 5
   * - 6
     - y(n) to ``sym_out``, error e(n) = d(n) - y(n)
   * - 10, 11
     - update products e(n) conj(x) in the lanes' update cycles (cycles 2 and 3 of slot n+2)
   * - 12, 13
     - shift by the step exponent, tap add and commit (cycles 0 and 1 of slot n+3)
   * - 16, 17
     - first filter reads of the updated taps (symbol n+4)

Lane operands are registered at the edge before the cycle that multiplies them. At the slot start edge they take
the sample entering the window and the taps as they will be after that edge. The squares of window positions 0
and 1 are registered in the cycle after each shift and summed into positions 2 and 3 at the next shift.

The loop is 17 edges from the edge that registers the symbol's second sample to the edge that registers the first
product using its update, against the limit of 20. The output path of a started slot runs to its end whatever later
stalls, so the last symbol of a burst is delivered. The update work is locked to later slots, so the update delay is
four symbols whatever the stalls, and the model can be exact at the symbol level.

The engine keeps one dwell-epoch bit on every symbol from the filter stage on. An update commits only when that bit
matches the live epoch, so updates of the old dwell that are still in flight at a swap are dropped. The first three
symbols of a new dwell make no update, because their filter windows still hold samples of the old dwell.

Dwell switch
------------

A switch is tied to the sample stream. At the strobe the sequencer records the FIFO write count, reads the plan and
the new context at once, and swaps the taps at the slot boundary where the engine reaches that position. The engine
runs 0.7% faster than the stream, so the FIFO normally holds no sample of the old dwell and the swap follows at once.
Edge 0 samples the strobe into its port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - strobe and ``dwell_slot`` sampled, switch position recorded
   * - 1
     - plan read, address straight from the port register through the access mux
   * - 2
     - plan entry captured
   * - 3
     - word 2c read from all four banks
   * - 4
     - word 2c captured, word 2c+1 read
   * - 5
     - word 2c+1 captured; earliest swap
   * - L
     - even high bits restored, first slot of the new dwell starts, even save copies held
   * - L+1
     - odd high bits restored, odd save copies held, first filter product with restored taps registered
   * - L+2
     - old word 2c written from the save copies, word 2c+1 of the save taken, low bits and power estimates restored
   * - L+3
     - old word 2c+1 written

Let E be the edge at which the last slot of the old dwell starts. That slot runs only its two filter cycles, because
its update cycles would compute products for old symbols whose updates are dropped anyway. The swap edge is
L = max(5, E+2). The last kept update of the old dwell commits at E+2 and E+3, which can be the edge at which that
half is restored. Each tap's save copy follows its high bits, including a commit of the same edge, until the swap
holds it. The low bits and power estimates still take that commit and are saved at L+2, before their own restore. With no backlog E is at most 4, so the first product
with restored taps is registered at edge 7 at the latest, 8 cycles after the edge that launches the strobe, against
the limit of 8. With a backlog the swap waits at the position, and each bank's capture register holds both words
until then.

A strobe that comes before the swap replaces the pending one. Its reads start again and the replaced strobe is
counted in ``STROBES_REPLACED``. The bank reads of a switch that follows a swap wait until that swap's save is written.
When the new context is the live context and the valid bit is set, the live taps are kept, so two dwells in a row on
one context continue from the trained taps.

Size and floorplan
------------------

The first synthesis counted 45,073 logic cells at three lanes and 53,626 at four and five (ABC buffers, ties
and SRAMs left out). At five lanes the engine builds only the four lanes that own taps, so the netlist equals the
four-lane one. A lane costs about 8,550 cells. ``LANES`` stays 4, and the planned size is about 55,000 logic
cells (54,975 after the timing restructure of the engine), against the requirements' estimate of 31,000.

The outline was fixed at RTL freeze from the synthesized area at four lanes. Cells (754,642 um2) and SRAMs
(518,477 um2) fill 54% of 2,357,628 um2, which at 1.5:1 gives a core 1,880.54 um wide. The width is rounded up to
the 0.48 um site (1,880.64 um) and the height of 1,253.76 um up to 332 rows of 3.78 um, so the core is 1.499:1.
The ring margins of 16.32 and 15.12 um then make the die 1.489:1. The 1.5:1 rectangle of the requirements is the
core. flow/floorplan.tcl holds these numbers as constants, so a later netlist keeps the frozen outline and only its
start utilization moves:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - core
     - 1,880.64
     - 1,254.96
   * - die (core ring margins 16.32 and 15.12 um, 2,458,947 um2)
     - 1,913.28
     - 1,285.20

The core is wider than 1,630 um, so the SRAMs take the corners layout:

* ``bank0`` at the south-west and ``bank1`` at the south-east corner in MX with pins north, ``bank2`` at the
  north-west and ``bank3`` at the north-east corner in R0 with pins south, flush with the core edges and facing
  the center band.
* The north ports use the gap between ``bank2`` and ``bank3``, and ``clk_eq``, ``eq_rst_n`` and the test ports
  the gap between ``bank0`` and ``bank1``.
* The FIFO sits at the west edge just above mid height with its pins facing south, and the sample pins,
  ``clk_fe`` and ``fe_rst_n`` are spread over the 200 um of the west edge below it. The plan SRAM sits east of
  the center, 60 um below the halo of ``bank3``, with its pins facing south to the core. The symbol pins lie within
  60 um of mid height on the east edge. Placement of ``sym_out`` next to them is left to the placer and is not
  checked yet.
* Macros keep a 20 um halo and are placed in R0 or MX only. Signals route on Metal2 to TopMetal1, and TopMetal2
  belongs to the chip grid.
* Each SRAM's read capture registers and access registers are placed in a band in front of its pins, outside the
  halo, each in line with the pins it serves. An SRAM's clock-to-output leaves about 1.5 ns of the slow-corner
  cycle for the read path, so the long wire to the engine must follow the capture register. The registers are
  found by connectivity after global placement (flow/global_place.tcl): a capture register takes an SRAM output
  on its D pin through buffers only, and an access register of the SRAM's own unit reaches that SRAM's inputs and
  no other's. The band is as wide as the pin row plus the halo and deep enough for its registers at half density
  (about 40 um for a bank). ``bank3``'s band is why the plan stands lower.

Clock trees, power and scan
---------------------------

``clk_eq`` enters on the south edge and is rooted at the die center. Every sink, macros included, lies within a
0.6 ns skew window, and insertion delay stays under 2.7 ns at the slow corner. Both bounds hold in functional
mode, each corner timed on its own parasitics; in shift mode the trees carry ``scan_clk`` through the root muxes,
and their figures are reported only. Port registers hang on balanced
branches, aimed within 0.25 ns of the mean arrival, and SRAM clock pins may lead the register mean by up to
0.3 ns to ease their input hold. Clock-pin slew stays at 150 ps or less at the typical corner, and the kit's
fanout limit of 8 binds the tree too. ``clk_fe`` enters at the west edge and clocks only the FIFO's write side.

The grid has a core ring, Metal5 straps across the macros to join their Metal4 pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and TopMetal1 straps that are the block's supply pins. Static drop stays under 3% on each rail at the
workload's power.

Every flop is replaced by a scan flop before the power grid is built. There are eight chains: chain 0 holds all
``clk_fe`` flops and chains 1 to 7 the ``clk_eq`` flops, balanced and ordered by placement. No chain crosses
between domains and none ends on a synchronizer's first stage.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - In-block time at the slow corner
   * - SRAM output to capture flop
     - 7.299 - 0.22 - 5.46 = 1.62 ns less setup (FIFO 7.299 - 0.22 - 5.85 = 1.23 ns)
   * - register to ``sym_*`` output
     - 7.299 - 4.75 - 0.22 = 2.33 ns
   * - ``sym_tready`` to buffer
     - 7.299 - 3.3 - 0.22 = 3.78 ns
   * - ``dwell_*`` to port register
     - 7.299 - 3.65 - 0.22 = 3.43 ns
   * - ``cfg_*``, each way
     - 7.299 - 2.9 - 0.22 = 4.18 ns
   * - ``smp_*``, each way
     - 12.5 - 5.6 - 0.22 = 6.68 ns
   * - ``scan_in``, ``scan_out``
     - 40 - 8.0 - 0.22 = 31.78 ns
   * - register to register
     - 7.08 ns less OCV, scan mux and clock gate

Hold repair is expected on about 400 SRAM inputs at every corner, because the macros' input hold is largest at the
slow corner (1.03 ns on ``A_DIN``, 0.89 ns on ``A_ADDR``), and at both ports of the FIFO and on scan shift paths.
One delay cell per SRAM input is about 1.4% of the standard-cell area, inside the 8% budget for hold buffers. The
multiply-accumulate chain and the bank paths cannot be pipelined further, so they must meet setup with any hold delay
that lands on them.
