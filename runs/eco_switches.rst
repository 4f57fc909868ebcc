ECO: dwell-switch read-back
===========================

Release 1.1 adds ``STATUS[17:10]`` and ``SWITCHES`` (interface specification, Switch read-back) as a functional
ECO on the routed database of release 1.0. The 1.0 RTL, bench, model, constraints and flow are unchanged, and
``make`` still builds the 1.0 database first. The ECO takes it from there:

#. ``make eco-source`` applies eco/*.patch (RTL, model, bench, cases) to a copy under build/eco/src.
#. ``make eco-synth`` synthesizes the copy with ORFS and the settings of 1.0, as the variant ``eco``.
#. ``make eco-patch`` runs scripts/eco/cones.py on the two synthesized netlists and the 1.0 final netlist, and writes
   build/eco/patch.txt: the new registers, the new gates, and the register pins that move to them.
#. eco/patch.tcl (stage 1_patch) reads the routed 1.0 database, removes the fill, applies the patch, sweeps the
   gates left without loads, places the new cells with every 1.0 cell locked, joins the new registers to clock
   leaves, resets and scan chains, and routes the touched nets globally.
#. eco/repair.tcl (2_repair) repairs hold and setup on placement estimates, confined to the new cells and the
   touched nets, and routes the changes globally.
#. eco/route.tcl (3_route) places fill and routes in detail, with up to three rounds of antenna repair.
#. eco/repair_routed.tcl (4_repair) extracts the routed database as sign-off does and repairs what is left.
#. eco/finish.tcl (9_final) writes the database, DEF, netlist and the SPEF of each corner, and ``make eco-gds`` the
   GDS.

Every stage runs under ``setarch -R`` with the fixed environment of the 1.0 stages and 8 threads, and reruns
when the content of its inputs changes.

Finding the patch
-----------------

Flat synthesis lets ABC map the whole design afresh, so the two netlists share register names but hardly any
gate or net names. Structural comparison of the cones flagged 3,238 changed register inputs, nearly all of them
unchanged in function. scripts/eco/cones.py therefore compares functions. Every net of both netlists gets the
digest of its values under 32,768 random patterns, with the same values on same-named registers, macro outputs and
ports, and with pattern groups biased towards ones and zeros so that wide compares are hit. A register input of
the new netlist is changed when its digest differs from the old one, or when its cone holds a new register. The
cones of the changed inputs are then built from the new netlist, where each net whose digest matches a net of the
1.0 database is taken from the database instead, unless it depends on a new register. Random patterns can miss a
change that only a rare condition shows; the sign-off equivalence check of the ECO configuration is the proof.

One register is named differently by the two syntheses (``_216178_`` in 1.0, ``fifo.read_pointer[8]`` in the
copy). It is paired by the digest of its next state with every unpaired register reading alike.

Runs
----

Every run below used ``signoff`` version 1.6d and 8 threads per OpenROAD session, on 2026-12-25 and 26, on the
1.0 database of run release (build/flow/stages, copied from that run's clone; it equals a fresh build byte for
byte). The patch grew over three attempts, and none gave a finished ECO database that passes sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Code
     - Patch
     - Result
   * - eco_a
     - 4a67d16
     - 212 gates, 32 registers, 303 cells swept; start nets reused by signature
     - routed and extracted: setup -1.555 ns at the slow corner, on ``decoder.payload[47]``, whose last new gate
       (``a221oi_1``) stood at the mean of its drivers and drove 0.123 pF to its register
   * - eco_b
     - 36ca621
     - 206 gates, 32 registers, 286 cells swept, 116 buffers that keep new loads off start nets
     - finished database, func setup +0.099 / hold +0.032 ns at slow / fast. Sign-off: 24 checks passed (slack,
       electrical, frozen, mutants, coverage, routing, ir, power among them); failed equiv (33 registers'
       next states: ``decoder.payload[57:40]`` and ``decoder.switches[15:1]``), gatesim on the final netlist
       (8 of 12 runs: read-back answers 00), rtl, and clocks (clock-pin slew 275 ps at typ on
       ``decoder.switches[9]``, 7 pins over 150 ps)
   * - eco_c
     - 02add88
     - 702 gates, 32 registers, 383 cells swept; the changed start registers' cones copied whole
     - equiv passes on the patch stage's database. At global route with placement estimates after repair: setup
       +0.068 ns slow, hold +0.006 ns fast. After detailed routing: setup -6.209 ns slow, -0.312 ns typ. The
       routed repair sized 105 cells and buffered 53 nets, and its incremental global route then gave guides
       that detailed routing refuses (DRT-0352). Not finished.
   * - rk
     - clone of 36ca621, fast-forwarded to 3ec9e4b and 02add88 before its ECO began
     - as eco_c
     - 1.0 part of ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS (32 passed), own checks 7 of 7,
       ``make handoff-check`` 5 of 5. Its ECO stages 1_patch and 2_repair gave the figures of eco_c exactly. Stopped
       during the ECO's detailed routing, since eco_c had shown where it ends.

What failed and why
-------------------

* **Signatures.** In eco_b the patch reused start nets whose random-pattern digest matched. The read mux of
  ``decoder.payload`` holds nets that differ only when an address compare and an opcode compare are true
  together (about one pattern in 65,000), and the digests could not tell them apart, so read-backs came out as
  zero (gatesim) and equiv failed. A digest match inside a gate also let the patch close a loop through one of its
  own buffers (``eco_cell_6``, seen by structure and equiv in a trial before eco_b). From eco_c on, the cones of the
  changed start registers are copied whole, and the sign-off equivalence of the patched database passes.
* **Judging at global route.** A database read back from disk holds global routes only for the nets that the
  ECO routed, so ``estimate_parasitics -global_routing`` in a later session saw the new nets as free and read the
  1.0 slack. The repair stage now uses placement estimates. Those read +0.068 ns in eco_c where the routed
  database read -6.209 ns: the router took connections of the copied cone through the crowded middle of the core
  with long detours (``eco_cell_109`` to ``eco_cell_108``, 208 um apart, 0.631 pF; ``eco_cell_110``, 250 um,
  0.230 pF). Neither placement estimates nor the incremental global route (no overflow) showed it.
* **Start paths.** Paths of 1.0 with thin margins move with the ECO: a start net that loses a load to the sweep is
  routed again (``place20552`` went from 0.196 to 0.266 pF in eco_a), and new wires and clock sinks sit beside old
  ones (``engine.lanes[2].multiplier.sum_q[30]`` went from +0.061 to -0.004 ns). repair_routed.tcl may size such
  start cells in place and lists them in build/eco/reports/resized.txt; the goals allow one for each changed
  register input.
* **Liberty.** In eco_b the ECO's views moved outside the ``cfg_*`` arcs, the worst being the ``dwell_slot`` hold
  constraint at the slow corner (1.165 to 1.061 ns), ``dwell_strobe`` setup (39 ps), the reset and ``scan_in``
  arcs (up to 83 ps in shift mode) and ``clk_fe``'s pin capacitance (0.0478 to 0.0479 pF). The port budgets are
  referenced to the register nearest the clock's mean arrival (``at_mean_arrival``), which 32 new sinks move from
  ``engine.lanes[3].multiplier.ii_high[14]`` (2.118 ns) to ``engine.lanes[2].multiplier.qq_low[12]`` (2.076 ns),
  and new wires lie beside the port paths (``dwell_slot[0]``'s input net from 0.136 to 0.143 pF).
  ``make eco-lib-compare`` fails on them. The LEF came out equal to the committed one, whose third comment line no
  longer names the stage folder (commit 36ca621; the abstract itself is that of release 1.0).

Where the ECO stands
--------------------

The patch is functionally right in eco_c (sign-off equiv on the patch stage's database, 22 s), and the
function checks of the ECO configuration pass on the patched sources: bench 17 of 17, coverage 99.66% of lines
and 97.82% of branches, mutants 30 of 30 and 20 of 20 (run eco_b). The physical ECO does not close yet. The next
attempt should give the copied cone room away from the crowded middle (a fence beside ``decoder.payload``, which
the cone feeds), judge it after detailed routing and extraction rather than at global route, and rebuild the
Liberty port budgets against a fixed reference register. Until then signoff/pending lists the configuration.

Repeatability
-------------

Run rk rebuilt 1.0 beside the ECO development on the same 15 cores (up to three 8-thread sessions at once). Its
databases equal those of run release up to 8_route, except 8_1_global_route.odb, whose pin-access records differ
in one count (755 against 753) without changing 8_route. From 8_2_eco on some wires differ (377 lines of the
9_final DEF), while the netlist is the same, and the build still signed off. Byte-for-byte repeatability of 1.0
is therefore shown only without oversubscription, as in runs release and record. The ECO stages of rk and eco_c
gave the same figures.

Not run
-------

No ECO database has passed the ECO configuration, so there is no release 1.1 and no ``--record`` of that
configuration. The layout picture with the ECO's cells (``make picture-eco``) was not made from a finished
database, and doc/images holds none. Power and hold buffers come from eco_b only: 91.31 mW at typ on the workload run (1.0:
90.81 mW), and 757 hold buffers, 1.21% of 1,025,582 um2 (macro pin 599, scan chain 138, other 20; 1.0: 742). The
worst path through the new logic was read on eco_c only (above), and the slack per mode and corner after the ECO
on eco_b only (func setup +0.099 / +1.782 / +2.518 ns, hold +0.176 / +0.106 / +0.032 ns at slow / typ / fast; shift
setup +24.379 ns at slow).
