Closure on the reviewed design
==============================

A clean clone whose build/ linked to an empty folder ran ``make gds`` on commit 1e444a1 with 8 threads. On
commit ddd729f, which adds only the LEF and Liberty views rebuilt from that database, ``make signoff
SIGNOFF_ARGS="--release --record"`` ran ``make handoff``, the sign-off command (refused, see below), ``make
own-checks`` and ``make handoff-check``. ``signoff run signoff/ikaite_eq.toml --record`` (version 1.6d) then ran
alone on the same database and wrote runs/signoff.csv.

What changed since run signoff_full
-----------------------------------

* RTL change after freeze for DR-16: every reset synchronizer samples its pin with two flops and no clear, so the
  internal resets assert and release on an edge of their own clock. The minimum reset length is 50 ns.
* RTL change after freeze for DR-17: the step shift floors the power estimate's leading one at
  ``INIT_POWER[19:16]`` (reset value 10).
* The bench compares every output after ``fe_rst_n`` alone, writes every register class and memory during
  traffic, switches with the engine drained, and has the new run ``reset_edges`` (DR-18 to DR-21).
* ``scripts/check_sram_fanin.tcl`` holds every clear in the SRAM inputs' fan-in to its own clock. The own checks'
  bad cases are sign-off faults.
* The outline is fixed in flow/floorplan.tcl. The plan SRAM stands 60 um lower.
* Each bank's and the plan's read capture and access registers are placed in a band in front of the SRAM's pins.
* The ECO's second pass repairs setup by sizing only.
* ``make signoff`` builds the hand-off views before the sign-off run and checks them against the layout after it.

Two attempts failed on the way
------------------------------

The first closure run (commit 10f2ebf) also banded the FIFO's registers. Detailed routing then stalled over the
FIFO macro:

.. code-block:: text

   [INFO DRT-0195] Start 14th optimization iteration.
   [INFO DRT-0199]   Number of violations = 198.

All 214 markers of its report lay between x = 100 and 300 um and y = 600 and 800 um, Metal4 to TopMetal1, most of
them shorts between the engine's ``window_power`` nets and the FIFO's supply pins. The FIFO's capture registers
already stood 91 um from its pins, so the FIFO was left out of the bands (commit 4a0db7c), and the run restarted
from global placement. Detailed routing then ended at 0 violations.

The func ECO's second pass of that run stopped in its setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_115356_/Y' and net '_028565_' at grid
   (630000, 226800): found route to 1 pins, expected 2

The pass started from -0.011 ns at the slow corner, so it now sizes cells only (commit 1e444a1). It resized one
cell and ended at +0.023 ns.

Verdict
-------

**SIGNOFF FAIL** (28 passed; failed: gatesim, electrical; not applicable: lock, frozen, levels, record):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 114 s
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst _113532_/Y 352.8 fF (at most 300),
           place18401/X 323.1 fF (at most 300)
   FAIL  gatesim      0 of 24 items passed, 342 s
           fail synth/test=workload: fails from seed1, ones: BENCH FAIL segment 0 symbol 0: expected tuser 0
           tdata 00000000, got tuser 2 tdata 80007fff

The five load misses (one at typ) were already in the func ECO's report after its first routing, and the second
pass, which now sizes for setup only, left them. They stay in signoff/pending until an ECO round repairs them.

The gatesim runs failed from random and all-ones start states in the bench, not in the design. The resets now
assert at the third clk_eq edge with the pin low, so from power-on the outputs are free for two edges, as the
interface specification allows, and the bench took a random symbol and answer byte then. The bench now counts no
transfer before the power-on reset has acted (tb/ikaite_eq_tb.sv, eq_reset_acted). With that bench, ``signoff run --only design,bench,gatesim`` on
the same database passed gatesim, 24 of 24 items (every run on the synthesized and final netlists).

lock reads N/A because the clone stood apart from the locked limits' folder; the project's copy equals them
(``make ci`` checks it). faults: 5 of 5 planted faults caught (the scan shift fault only at a release).

The project's own checks on the final views, run by the same ``make signoff``: 7 of 7 passed (scan shift 8 of 8
chains, 5,920 flops; reset check on the RTL and the final netlist; clock report; hold report; floorplan check;
SRAM fan-in rule over 5,744 registers and 5,051 live clears). ``make handoff-check``: every port of the five
Liberty views within 20 ps of flat timing (worst 0.014 ns, func and shift slow). The ``--release`` run that the
release bars need was refused together with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so this run is the record, and the release run is still to come.

.. image:: ../doc/images/routed.png

Timing
------

Worst slack in ns from the sign-off timing reports (sta.tsv of each mode and corner). TNS is 0 in every mode and
corner, for setup, hold, recovery, removal and the output checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Recovery
     - Removal
   * - func
     - slow
     - +0.023
     - +0.187
     - +1.876
     - +0.850
   * - func
     - typ
     - +1.688
     - +0.104
     - +3.991
     - +0.455
   * - func
     - fast
     - +2.019
     - +0.038
     - +5.115
     - +0.262
   * - shift
     - slow
     - +24.016
     - +0.187
     - +25.148
     - +0.950
   * - shift
     - typ
     - +27.160
     - +0.104
     - +27.851
     - +0.508
   * - shift
     - fast
     - +28.915
     - +0.038
     - +29.351
     - +0.274

The worst setup path is ``tap_store.live[0].saved[5]`` (a save copy of the high tap bits) at the slow corner. The
worst hold is at ``bank2`` ``A_DIN[25]`` at the fast corner. The scan input that held the worst fast-corner hold in
run signoff_full (``engine.step_shifts[32]`` into ``engine.lanes[3].coefficient_i[8]``, +0.042 ns) was a chain
hop with no logic from a free branch of the tree (0.865 ns) to a gated branch (1.031 ns): the capture clock came
166 ps late, and hold repair stops at its margin of 0.03 ns. It no longer binds in this run.

SRAM read and input paths
-------------------------

``scripts/sram_paths.tcl`` on the final database with the slow SPEF, functional mode. "far" is the largest
distance in um from a register to the SRAM pin that it serves; slack in ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Capture far, before / after
     - Access far, before / after
     - Worst read path, before / after
     - Worst input path, before / after
   * - bank0
     - 1,376 / 59
     - 1,993 / 441
     - +0.228 / +1.136
     - +0.189 / +2.004
   * - bank1
     - 1,064 / 56
     - 1,900 / 441
     - +0.285 / +1.071
     - +1.497 / +1.391
   * - bank2
     - 1,005 / 63
     - 994 / 418
     - +0.491 / +1.062
     - +2.478 / +2.501
   * - bank3
     - 857 / 63
     - 881 / 418
     - +0.045 / +0.720
     - +1.014 / +1.678
   * - plan
     - 502 / 41
     - 454 / 50
     - +0.936 / +1.272
     - +3.312 / +2.951
   * - FIFO (no band)
     - 91 / 201
     - 595 / 604
     - +1.241 / +1.094
     - +5.554 / +5.825

"Before" is the final database of run signoff_full (commit a70fe05). An access register's distance is the
largest to any pin it reaches, and ``grant`` reaches every pin of its bank, which explains about 440 um.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, func)
     - signoff_full
     - This run
   * - detailed placement, ideal clocks
     - +0.08
     - +0.05
   * - after the tree's repair
     - +0.057
     - +0.041
   * - global route
     - -0.218
     - -0.112
   * - func ECO, first routed extraction
     - -0.019
     - -0.011
   * - func ECO, second pass
     - +0.044
     - +0.023

Figures
-------

* Logic cells 54,994, registers 5,920, synthesized cells 114,695; standard-cell area 1,018,359 um2, 65.1%
  placed, 54.19% at the start of the frozen outline (die 1,913.28 x 1,285.20 um, aspect 1.489).
* Wire 3,941,325 um; 0 router violations, 0 DRC markers, LVS 12 of 12.
* Clocks (scripts/clock_report.py, final SPEF, slow): clk_eq skew 0.452 ns, insertion 2.562 ns func and 2.625 ns
  shift; clk_fe skew 0.031 ns, insertion 2.437 ns shift. Sign-off clocks: port skew 0.188 ns, clock-pin slew 91 ps.
* Hold buffers (scripts/hold_report.tcl): 690, 1.11% of standard-cell area (crossing 0, macro pin 585, scan chain
  91, other 14).
* Static IR drop 0.174% (2.09 mV). Power 91.05 mW at typ on the workload run (clock 32.9 mW).

Not run or not covered
----------------------

* The ``--release`` run, refused with ``--record`` in one run, and a whole run after the bench's power-on fix.
* The five pins over their load limit (electrical).
* The bench does not write registers on the edges that bound a write's effect, nor to the context or entry of a
  pending switch (DR-20).
* A reset pin that changes inside a flop's setup window, and resets shorter than 50 ns (doc/verification.rst).
* The clear-to-output arcs of the cleared registers are not timed (OpenSTA leaves them out by default, and so
  does sign-off). The SRAM enables are registers with a synchronous reset, which is timed, so the SRAMs are
  disabled from the first edge after a reset asserts.
