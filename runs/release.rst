Release 1.0
===========

Run ``release`` is the sign-off of release 1.0, commit 096db29, with ``--release``. Run ``release_record`` is
``signoff run --record`` on the same database, which wrote runs/signoff.csv. Both ran on 2026-12-25 with
``signoff`` version 1.6d and 8 threads per OpenROAD session.

How the database was built
--------------------------

The build is not one ``make signoff`` from a clean checkout, which is what a release asks for:

1. A clean clone of commit bf4a595, build/ a link to an empty folder, ran ``make signoff
   SIGNOFF_ARGS=--release``. Synthesis to detailed routing (8_route) took 49 minutes. Its func ECO round ended at
   -0.036 ns of setup at the slow corner, and the run was stopped there.
2. Commit 57c868c changed only flow/eco.tcl. ``make gds`` in the same clone and build ran the ECO rounds and the
   final stage again, since stages rerun when their inputs' content changes; every earlier stage was kept. The
   func round ended at +0.046 ns of setup at the slow corner.
3. ``make handoff`` and ``make handoff-views`` gave new Liberty views (commit e74de3a; the LEF was unchanged), and
   ``make signoff SIGNOFF_ARGS=--release`` on e74de3a failed one check, electrical: two pins over the 2.507 ns
   slew limit at the slow corner (``_132573_/Y`` 2.532 ns and the register input that it drives). Every other
   check passed, with the own checks and the check of the views.
4. Commit d658501 added the electrical ECO stage (flow/eco_electrical.tcl, 8_3_eco to 8_4_eco). ``make gds`` in the
   same build ran it and the final stage. It buffered three cells with no larger drive (slews 2.532, 2.332 and
   2.294 ns) and left none over.
5. ``make handoff`` and ``make handoff-views`` on that database gave the Liberty views of commit 096db29. In the
   same clone at 096db29, ``make signoff SIGNOFF_ARGS=--release`` found every flow stage current and ran ``make
   handoff``, the sign-off command with ``--release``, ``make own-checks`` and ``make handoff-check``: it passed.
   After its ``make handoff`` had finished, a second clone at 096db29, with build/ linked to the same folder, ran
   ``signoff run signoff/ikaite_eq.toml --record --out build/signoff/record``.

This can't yet be one clean run, because the flow does not repeat. Two global placements from the same 4_pdn
database (identical by sha256 in the closure and release builds) differ: HPWL 3,019,684,061 in run closure and
3,020,682,243 here. Two more runs at one thread differed as well (3,016,270,360 and 3,041,600,635). With
address-space randomization off (``setarch -R``), two runs at one thread gave identical databases, and so did two at
eight threads. A clean build therefore places differently from the one that wrote the committed Liberty views,
whose rebuilt check allows 0.5 ps or 1%. How far placement alone moves the views was not measured.

ECO trials
----------

Run closure ended with five standard-cell outputs over the 0.3 pF load limit of their X1 drivers at the slow
corner, up to 0.353 pF. ``repair_design`` judges loads on wires that it estimates, and these read lower than the
extracted ones, whose capacitance is scaled by 1.12 at the slow corner. Each ECO round now reads every standard-cell
load from the extraction and sizes a cell above 85% of its own Liberty limit up to the next drive of its family
(commit fa25156). Three trials ran the func ECO round alone on the 8_route database of run closure, each in a
folder of its own (``ECO_STAGE_DIR``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Slow setup WNS after routing, first / second pass (ns)
     - Loads over the limit
   * - eco_c
     - fa25156
     - load sizing (23 cells at 85%)
     - -0.018 / -0.009
     - 0
   * - eco_d
     - 8b21f18
     - and pin swaps in both setup repairs
     - -0.105 / -0.051
     - 0
   * - eco_e
     - bf4a595
     - load sizing, and a buffer for weak drivers, no pin swaps
     - +0.073 / not needed
     - 0

In eco_c the worst paths ran from ``engine.lanes[0]`` to ``tap_store.live[0]`` and ``live[1]`` and spent 0.53 ns in
one sg13g2_nand2_2, the largest drive of its family, that drove 0.126 pF of placement buffers spread over 420 um.
The first pass's buffering moves failed on that net (``RSZ-0075 makeBufferedNet failed for driver _115545_/Y``,
trees from the incremental global routes), and sizing had nothing larger. Pin swaps (eco_d) estimated +0.054 ns
and read -0.105 ns after routing: a swapped pin is not in its net's extracted network, so the repair judged its
swaps on parasitics that no longer held, and they were taken out again (commit c061b4f). Commit bf4a595 puts an
sg13g2_buf_8 beside every logic cell on a path under 0.05 ns of slack whose own delay is over 0.3 ns and that has
no larger drive; in eco_e that buffered 11 cells, among them the nand2_2, and the first pass ended at +0.073 ns
with nothing left for the second.

A fourth build, ``trial_bf4a595``, took the flow stages of run closure up to 8_route, the func ECO database of
eco_e, and ran ``make signoff SIGNOFF_ARGS=--record`` on bf4a595: SIGNOFF FAIL, 30 checks passed (setup +0.073 ns
and hold +0.038 ns at their worst), the own checks 7 of 7, and one failure, rebuilt: the committed Liberty views of
run closure differed from those of the new ECO's database, up to 10 ps (``cfg_out_tready`` setup constraint
0.81661 ns against 0.80651 ns, func slow). Its record was not kept.

Verdict
-------

Run ``release``, ``make signoff SIGNOFF_ARGS=--release`` on 096db29:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        42 of 42 items passed, 113 s
   PASS  gatesim      24 of 24 items passed, 343 s
   PASS  lvs          12 of 12 items passed, 635 s
   PASS  drc          3 of 3 items passed, 642 s
   PASS  faults       6 of 6 items passed, 107 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ikaite_eq: 32 passed; not applicable: frozen, levels

The lines above are excerpts; every other check passed as well (lock, design, bench, coverage, mutants, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, corners, parasitics,
clocks, sdc, constrained, exceptions, goals). frozen is not applicable (the configuration freezes nothing), and
levels (no macro is a hardened block). The record check compared the run's figures with runs/signoff.csv of run
closure, within 2%. At a release sign-off ran 590 KLayout rules and left out the kit's extra rules ("a release of
over 10,000 cells"), and did not check density.

The same ``make signoff`` then passed the own checks (``own checks: 7 passed``: scan shift 8 of 8 chains and 5,920
flops, the reset check on the RTL and the final netlist, the clock report, the hold report, the floorplan check at
54.19% at the start and 65.3% placed, and the SRAM fan-in rule over 5,744 registers and 5,051 live clears) and
``make handoff-check`` (``handoff-check: 5 views within tolerance``, worst 0.016 ns; the chip check reached every
pin and supply shape; the pin table of doc/integration.rst equals the built one).

Run ``release_record``, ``signoff run --record`` on the same database and commit, without ``--release``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1567 s
   PASS  faults       5 of 5 items passed, 101 s
           note: 1 faults are planted only at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ikaite_eq: 31 passed; not applicable: frozen, levels, record

Without ``--release`` sign-off ran 862 KLayout rules, the kit's extra rules included, with 0 markers; density was
not checked. Its figures equal run release's (setup +0.074916 ns, hold +0.049955 ns, 90.958 mW).

Timing
------

Worst slack in ns from the sign-off report. TNS is 0 in every mode and corner, for setup, hold, recovery, removal
and the output checks.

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
     - +0.075
     - +0.169
     - +2.613
     - +0.842
   * - func
     - typ
     - +1.755
     - +0.113
     - +4.399
     - +0.456
   * - func
     - fast
     - +1.996
     - +0.050
     - +5.404
     - +0.269
   * - shift
     - slow
     - +24.219
     - +0.169
     - +25.341
     - +1.068
   * - shift
     - typ
     - +27.246
     - +0.113
     - +27.976
     - +0.586
   * - shift
     - fast
     - +28.976
     - +0.050
     - +29.473
     - +0.328

The worst setup path runs from ``engine.lanes[2].old_tap[0]`` to ``tap_store.live[4].saved[5]`` (func slow). The
worst hold is ``bank3.tap_word[58]`` to the scan input of ``bank3.save_word[57]`` (fast, both modes). The flow's own
extraction read +0.045 ns at the slow corner after the electrical stage; sign-off's reads +0.075 ns.

Figures
-------

* Logic cells 54,994, registers 5,920, synthesized cells 114,695; standard-cell area 1,022,775 um2, 65.3% placed,
  54.19% at the start of the frozen outline (die 1,913.28 x 1,285.20 um, 2,458,947 um2, aspect 1.489).
* Wire 3,959,992 um, 467,393 vias; 0 router violations, 0 DRC markers, LVS 12 of 12.
* Clocks (scripts/clock_report.py, final SPEF, slow): clk_eq skew 0.486 ns, insertion 2.594 ns func and 2.639 ns
  shift; clk_fe skew 0.029 ns, insertion 2.392 ns shift. Sign-off clocks: port skew 0.109 ns func and 0.183 ns
  shift, clock-pin slew 115 ps at typ.
* Electrical: no pin over; closest SRAM ``bank0`` A_DIN[9] slew 0.501 ns (limit 0.595), ``bank3`` A_DOUT[21]
  58.0 fF (limit 64).
* Hold buffers (scripts/hold_report.tcl): 785, 1.25% of standard-cell area (crossing 0, macro pin 586, scan chain
  153, other 46).
* Static IR drop 0.131% (1.57 mV) on VSS, 0.126% on VDD. Power 90.96 mW at typ on the workload run (clock 32.6
  mW, macros 2.6 mW).
* ECO: the func round sized 15 cells for load and buffered 27 weak drivers, the shift round sized 1; hold repair added 128 buffers in the
  func round and 9 in the shift round; the electrical stage buffered 3 cells.

.. image:: ../doc/images/routed.png

Not run or not covered
----------------------

* One ``make signoff`` from a clean checkout on the released commit (above); listed in signoff/pending.
* Density, in both runs; the kit's extra DRC rules in run release (run release_record ran them).
* The bench does not write registers on the edges that bound a write's effect, nor to the context or entry of a
  pending switch (DR-20).
* A reset pin that changes inside a flop's setup window, and resets shorter than 50 ns (doc/verification.rst).
* The clear-to-output arcs of the cleared registers are not timed.
