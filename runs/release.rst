Release 1.0
===========

Release 1.0 is commit 73b8408. Every run below used ``signoff`` version 1.6d and 8 threads per OpenROAD session, on
2026-12-25.

Run release
-----------

A clean clone of commit 73b8408 in a folder of its own, build/ a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` with an empty environment (PATH, an empty HOME, PDK_ROOT, FLOW_HOME, PYTHON_EXE). It ran from
13:31 to 15:28 (117 minutes: synthesis to GDS 98, the views 2, sign-off 13, the own checks and ``make
handoff-check`` about 4), beside run record, and ended with exit status 0. Its last lines of each part:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  clocks       13 of 13 items passed, 252 s
   PASS  lvs          12 of 12 items passed, 641 s
   PASS  drc          3 of 3 items passed, 659 s
   PASS  faults       7 of 7 items passed, 113 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ikaite_eq: 32 passed; not applicable: frozen, levels
   own checks: 7 passed
   handoff-check: 5 views within tolerance
   ANTENNA 65 of 71 block inputs carry a gate area; 15 chip nets broke the antenna rules,
     1 rounds of repair placed 15 diodes, 0 nets break them after
   pin table of doc/integration.rst equals build/handoff/pins.rst

The other 25 checks passed as well. At a release sign-off runs the kit's rules without its extra ones and does not
check density. ``make handoff-check-bad``, run afterwards in the same clone, failed on each bad case as it must: the
fast view written with three corners loaded (56 ports, worst difference 2.138 ns), the LEF obstructing TopMetal2
(PDN-0006), clk_eq buried (GRT-0116) and moved off its track (1 pin off the tracks), and clk_eq without its antenna
values ("1 signal pins without their antenna values").

Its final database equals that of run views_release byte for byte: every stage from 2_floorplan to 9_final (.odb),
9_final's DEF and Verilog, its GDS apart from the date fields of its library and structure records, and its SPEF
files apart from their date line. The committed LEF and Liberty views equal the ones it built. Its figures are
therefore those of run views_release (below): setup func +0.061 / +1.779 / +2.020 ns, shift +24.354 / +27.397 /
+29.078 ns (slow / typ / fast); hold func +0.174 / +0.103 / +0.051 ns, shift +0.140 / +0.087 / +0.045 ns; TNS 0;
port skew 0.152 ns func, 0.228 ns shift; clock-pin slew 66.7 ps at typ; IR drop 0.170% (2.04 mV); power 90.81 mW;
hold buffers 742, 1.19% of 1,021,776 um2. The project's clock report, now on each corner's SPEF: clk_eq skew
0.544 ns and latest sink 2.622 ns in func mode at the slow corner (0.6 and 2.7 ns bounds), 2.702 ns in shift mode
(reported only), clk_fe 0.036 ns and 1.106 ns, clock-pin slew 129 ps at typ with the SRAM pins.

Run record
----------

A second clean clone of commit 73b8408, started beside run release in the same way, with ``make signoff
SIGNOFF_ARGS=--record``. Its final database equals that of run release (9_final .odb, DEF and Verilog; GDS apart from
dates). Sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1616 s
   PASS  faults       6 of 6 items passed, 96 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ikaite_eq: 31 passed; not applicable: frozen, levels, record

Without ``--release`` sign-off ran the kit's extra rules: 862 KLayout rules, 0 markers (density not checked, the
SRAMs black boxes). It plants the six faults that are not marked for release runs only. runs/signoff.csv holds its
figures (setup slack 0.060834 ns, hold slack 0.045103 ns, power 90.8136 mW, cell area 1.02178e+06 um2). ``make
own-checks`` passed 7 of 7, and ``make handoff-check`` found 5 views within tolerance (worst 0.018 ns) and the same antenna result. Exit status 0
after 133 minutes (13:31 to 15:44).

What changed since run views_release
------------------------------------

* Antenna values in the LEF (commit 9fe6fed). ``write_abstract_lef`` gives a block's pins no antenna values, so a
  chip's antenna check reads the nets into the block as ending on nothing. ``scripts/handoff/antenna.py`` adds, from
  each signal pin's routed net, the metal and cut areas per layer, the gate area of its inputs and the diffusion of
  its drivers. Most inputs end on a hold delay cell of 0.1092 um2 gate area, and the block has no input diodes: on
  the test die of ``make handoff-check`` 15 of the 127 chip wires broke the cumulative ratio until one round of
  ``repair_antennas`` placed 15 diodes. Without the values the chip's check would have passed them. The same commit
  adds a fault (``lef_without_antenna``) and a case of ``make handoff-check-bad``; neither the database nor the
  Liberty views changed.
* The clock report on each corner's SPEF (commit 73b8408). ``make own-checks`` had timed all three corners on the
  typical SPEF, which read the slow corner low: skew 0.525 and insertion 2.569 ns in func mode, 2.648 ns in shift.
  On the slow SPEF the same database reads 0.544, 2.622 and 2.702 ns. The requirements bound the functional clocks
  (skew under 0.6 ns, insertion under 2.7 ns), so the report now judges func mode and reports shift mode, where the
  trees carry scan_clk through the root muxes; before, it had applied the same bounds to shift mode as well, and by
  that older rule the release's shift-mode insertion would be 2 ps over. The clock_late_register fault still fails
  the report (skew 3.739 ns at slow).

SRAM paths of the release database
----------------------------------

``ODB=build/flow/stages/9_final.odb SPEF=build/flow/stages/9_final_slow.spef openroad -exit -no_init -threads 4
scripts/sram_paths.tcl`` in the clone of run release, slow corner: worst read path slack bank0 +1.129, bank1 +1.013,
bank2 +1.044, bank3 +0.679, plan +1.162 and FIFO +1.153 ns; worst input path slack from +1.164 ns (bank0
``A_DIN[27]``) to +5.808 ns (FIFO ``B_MEN``). The script counts 192 capture and 65 access registers for each bank, the
farthest capture register 56 to 63 um and the farthest access register 418 to 441 um from the pin it serves; the
FIFO, which has no band, has 26 capture registers up to 219 um away.

Strict antenna reading
----------------------

Run ``strict_antenna``: a stricter copy of the kit's antenna deck (antenna.drc with the diode credit taken off nets
whose diode area is 0.16 um2 or less, a reading meant for a chip top), on the GDS of run views_release, which equals
the release GDS apart from dates (KLayout, two threads, 14 minutes). It reported one net, ``bank0.save_high[10]``
into the scan-data pin of ``engine.lanes[0].multiplier.ii_high[2]``, at a cumulative ratio of 201.6 on Metal4 and
above (limit 200): 44.7 um2 of Metal4 over 0.23 um2 of gate, on a net that also carries 20.7 um2 of Metal5. The
Sign-off's antenna check and the flow's ``check_antennas`` (0 net violations in the routing log) pass it; the kit's
deck unchanged was not run. It is not repaired in release
1.0 and is listed in the README.

A repeatable flow
-----------------

The candidate of commit 096db29 (runs ``candidate`` and ``candidate_record`` below) could not be repeated from a clean
checkout, because global placement differed from run to run: from one 4_pdn database, identical by sha256 in two
builds, it gave HPWL 3,019,684,061 and 3,020,682,243 at eight threads, and 3,016,270,360 and 3,041,600,635 at one.
With address-space randomization off (``setarch -R``) two runs at one thread gave identical databases, and so did two
at eight threads, started alike from one folder.

* Commit 6f85354 ran every OpenROAD stage under ``setarch -R``. Two clean clones of it, started one after the
  other from different shells, still placed differently (HPWL 3,022,282,303 and 3,021,740,059): Tcl copies the
  environment into the heap, so the heap starts elsewhere when the environment differs.
* Commit 0b48029 starts each stage under ``setarch -R`` with ``env -i`` and six variables (PATH, HOME, TMPDIR,
  LANG, FLOW_HOME, PDK_ROOT and the stage's own, such as ECO_MODE). Two global placements from one 4_pdn database,
  one of them started with an extra variable in the outer environment, gave identical 5_1_global databases (HPWL
  3,011,044,537).
* Run ``views_0b48029`` and run ``repeat_0b48029``, two clean clones of 0b48029 started side by side with 8 threads
  each, gave byte-identical databases at every stage from 2_floorplan to 9_final (.odb, and 9_final's DEF and
  Verilog), except 8_1_global_route.odb, whose bytes differed while the DEF and route guides written from it were
  identical, and whose next stage, 8_route.odb, was identical again. Their SPEF files differ only in the date line.
* The electrical stage of d616b18, run on the 8_3_eco database of run views_0b48029 in a clone whose path is two
  characters longer, gave the same 8_4_eco database as the clone of run views_0b48029.

Synthesis (Yosys in ORFS) and the stages up to 4_pdn were already identical between builds. What was not tested: a
different host, another OpenROAD build, another thread count, or a host where ``setarch -R`` is refused, on which the
Makefile runs the stages without it, so that they need not repeat.

How the current database was built
----------------------------------

1. Run ``views_0b48029``: a clean clone of commit 0b48029, build/ a link to an empty folder, ``make signoff``. The
   flow took 72 minutes to GDS, side by side with run repeat_0b48029. Sign-off failed rebuilt, as it must, since
   the committed views were those of the candidate, and clocks: five registers at 203.96 ps of clock slew at typ
   (limit 150 ps). The run was stopped during DRC.
2. Run ``views_d616b18``: the same clone at d616b18, whose electrical stage buffered the slow clock sinks; the
   electrical and final stages ran again. ``make signoff`` passed every check but rebuilt and faults: the fault
   clock_late_register found the project's clock report failing on the clean database (skew 0.642 ns, insertion
   2.765 ns; see Clock leaves), and ``make own-checks`` failed on the same report. DRC with the kit's extra rules
   (862 rules) found 0 markers, LVS 12 of 12. The views of this database were committed (07d9009), and two clean
   clones of that commit and of d019b5b were started and then stopped once the clock report's failure was known;
   they had reproduced the databases of run views_0b48029 up to 7_repair.
3. Run ``trial_leaves``: the electrical stage with the leaf moves, on the 8_3_eco database of run views_0b48029, in
   a clone of its own.
4. Run ``views_0fb3e69``: the same clone as run views_0b48029, with the moves in the func ECO round, from 8_2_eco on.
   Stopped in the shift round: after the func round one register, ``decoder.answer_left[1]``, stayed at 157 ps.
5. Run ``views_f5189bf``: the same, with that register joined to a leaf net. The clock report read skew 0.523 ns and
   insertion 2.647 ns, and failed on bank2's SRAM clock pin at 150.1 ps. Stopped while the views were built.
6. Run ``views``: the same clone at 27b2e85, whose ECO round also moves such an SRAM clock pin, from 8_2_eco on.
   Its own checks passed, and its views were committed as 666c194 (the LEF unchanged).
7. Run ``rebuild``: a clean clone of f5189bf, started while run views_f5189bf ran and brought to 27b2e85 before its
   func ECO round began, built to GDS alongside. Its databases equalled those of run views byte for
   byte at every stage compared: 5_1_global, 6_cts, 7_repair, 8_route, 8_2_eco, 8_3_eco, 8_4_eco, and 9_final's .odb,
   DEF and Verilog. No sign-off ran on this clone.

Clock leaves
------------

Run views_0b48029 failed sign-off's clocks check: five registers of ``decoder.payload_clock`` saw 203.96 ps of
clock slew at typ, over the 150 ps limit. The tree builder had placed the last buffers of that small gated tree at
the branch points of its H-tree, 220 to 380 um from their registers (11 of its 16; the trees of
``reference.slot_clock`` and ``tap_store.live[7]`` had the same fault on six more). ``scripts/clock_report.py`` on
the same database (run repeat_0b48029) also read the clk_eq skew and insertion over the specification's bounds,
with those registers the latest of the clock. Three ECOs were tried; each row is ``scripts/clock_report.py`` on the
final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - clk_eq skew, slow (ns, at most 0.6)
     - Insertion, shift slow (ns, at most 2.7)
     - Worst clock-pin slew, typ (ps, at most 150)
     - Hold WNS, fast, flow extraction (ns)
   * - repeat_0b48029
     - none
     - 0.615
     - 2.738
     - 204
     - +0.050
   * - views_d616b18
     - an sg13g2_buf_16 in front of the far registers of each slow net (electrical stage)
     - 0.642
     - 2.765
     - 150 (a pin just over)
     - +0.050
   * - trial_leaves
     - the far last buffers moved to their registers (electrical stage, no repair after it)
     - 0.527
     - 2.647
     - 150 (a pin just over)
     - -0.003
   * - views
     - the same moves, and one register joined to a leaf net, in the func ECO round ahead of its repairs
     - 0.525
     - 2.648
     - 129
     - +0.050

The buffer (commit d616b18) cured the five pins that sign-off saw but made those registers later still, so the
project's own clock report failed, which the sign-off run's clock_late_register fault showed as a clean-run error.
Moving each clock buffer that drives only clock pins to the center of its loads, when it stands more than 150 um
from it (or more than 60 um where a load is over 90% of the slew limit at typ), shortens the slow output wire and
leaves the input wire to carry one pin (trial_leaves, on the 8_3_eco database of run views_0b48029). Since the moves
shift the clock of about 80 registers and the electrical stage repairs no hold, they now run in the func ECO round
ahead of its repairs (commit 0fb3e69); there the second pass took fast hold from -0.001 to +0.031 ns. One register,
``decoder.answer_left[1]``, stayed at 157 ps: it hangs 327 um from the driver of a net whose other loads are four
leaf buffers, so it now joins the nearest leaf net below that net (commit f5189bf). The cause lies in the tree
builder's placement of a small tree's last level; the fix is an ECO on the routed database, not a change to the
tree stage, which would have needed every later stage again.

Run views_release
-----------------

On commit 666c194, in the clone of run views (its stages current), ``signoff run signoff/ikaite_eq.toml --release``
ran alongside ``make own-checks``, ``make handoff-check`` and ``make handoff-check-bad``. This is what ``make signoff
SIGNOFF_ARGS=--release`` runs, but not one ``make signoff`` from a clean checkout, so it is not the release.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 163 s
   PASS  clocks       13 of 13 items passed, 352 s
   PASS  lvs          12 of 12 items passed, 728 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  faults       6 of 6 items passed, 114 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ikaite_eq: 32 passed; not applicable: frozen, levels

Every other check passed too. At a release sign-off ran the kit's rules without its extra ones and did not check
density. The own checks: ``own checks: 7 passed`` (scan shift 8 of 8 chains and 5,920 flops; clock report within its
bounds, skew 0.525 ns and insertion 2.648 ns at the slow corner, clock-pin slew 129 ps at typ; hold report 742
buffers, 1.19% of 1,021,776 um2; utilization 54.19% at the start, 65.3% placed; SRAM fan-in rule). ``make
handoff-check``: 5 views within tolerance, worst difference 0.018 ns. The ``--record`` run on this database
came later, from a clean checkout (run record).

Figures of run views_release: setup func +0.061 / +1.779 / +2.020 ns, shift +24.354 / +27.397 / +29.078 ns (slow /
typ / fast); hold func +0.174 / +0.103 / +0.051 ns, shift +0.140 / +0.087 / +0.045 ns; TNS 0. Worst setup
``engine.lanes[2].multiplier.sum_q[6]`` to ``sum_q[30]`` (func slow); worst hold ``tap_store.live[4].saved[13]`` to
``bank2`` A_DIN[13] (func fast) and 0.045 ns in shift fast. Port skew 0.152 ns func, 0.228 ns shift; clock-pin slew
66.7 ps at typ (sign-off's reading). IR drop 0.170% (2.04 mV) on VSS, 0.135% on VDD; power 90.81 mW at typ (clock
32.57 mW). Standard-cell area 1,021,776 um2; wire 3,947,616 um, 465,572 vias. Electrical: no pin over, closest
bank0 A_DIN[24] 0.505 ns of 0.595.

Candidate 096db29
-----------------

The runs called ``release`` and ``release_record`` in commit d36131e are renamed ``candidate`` and
``candidate_record``. Their build was not one ``make signoff`` from a clean checkout:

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

A clean build then placed differently, since the flow did not repeat (see A repeatable flow).

ECO trials
~~~~~~~~~~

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
~~~~~~~

Run ``candidate``, ``make signoff SIGNOFF_ARGS=--release`` on 096db29:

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

Run ``candidate_record``, ``signoff run --record`` on the same database and commit, without ``--release``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1567 s
   PASS  faults       5 of 5 items passed, 101 s
           note: 1 faults are planted only at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ikaite_eq: 31 passed; not applicable: frozen, levels, record

Without ``--release`` sign-off ran 862 KLayout rules, the kit's extra rules included, with 0 markers; density was
not checked. Its figures equal run candidate's (setup +0.074916 ns, hold +0.049955 ns, 90.958 mW).

Timing
~~~~~~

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
~~~~~~~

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

* Density, in every run; the kit's extra DRC rules in run release (run record ran them on the same database).
* Repeatability on another host, OpenROAD build or thread count.
* The kit's antenna deck unchanged on the GDS; the LEF's antenna values read by any tool but OpenROAD.
* The net of run strict_antenna at 201.6 against 200 is not repaired.
* The bench does not write registers on the edges that bound a write's effect, nor to the context or entry of a
  pending switch (DR-20).
* A reset pin that changes inside a flop's setup window, and resets shorter than 50 ns (doc/verification.rst).
* The clear-to-output arcs of the cleared registers are not timed.
