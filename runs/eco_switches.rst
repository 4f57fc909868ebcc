ECO: dwell-switch read-back
===========================

The make targets and scripts below run at commit 774e91b. From commit 1e25b62 on, the read-back is part of the
sources and is laid out with the rest by the flow (runs/release_1_1.rst), and eco/, scripts/eco/ and
signoff/ikaite_eq_switches.toml stay in the tree outside the build and CI.

The ECO adds ``STATUS[17:10]`` and ``SWITCHES`` (interface specification, Switch read-back) as a functional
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
byte). The patch grew over three attempts, and the routing and clocking of its nets took two more. Run eco_e
gave the first ECO database that meets timing and passes every finished check of the ECO configuration.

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
   * - eco_d
     - 6d4d88a
     - as eco_c, with the ECO's incremental global routes free of the 1.0 layer reserve
     - finished database. Sign-off of the ECO configuration (without ``--release``): every check that had
       finished when this record was written passed but slack, which misses func setup at the slow corner by
       0.025 ns on one endpoint, ``decoder.switches[1]`` to ``decoder.switches[2]`` (equiv, rtl, gatesim 24 of 24,
       frozen, clocks, electrical, routing, antenna, lvs 12 of 12, power and ir passed; drc, faults, goals and
       record were still running)
   * - eco_e
     - cbcd153
     - as eco_d, with each new register's clock leaf chosen by latency as well as distance
     - finished database: func setup +0.045 / +1.777 / +2.515 ns, hold +0.170 / +0.106 / +0.044 ns at slow / typ /
       fast (sign-off). Every check of the ECO configuration that finished passed (slack only flagged the pending
       row that had nothing left to cover); drc, faults, goals and record are reported below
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
* **Layer reserve.** The incremental global route counts the routed database's wires as used, and the 1.0
  platform's layer adjustments held back capacity on top of that. In eco_c the guides of the new nets were 32%
  longer than the span of their pins, up to 2.4 mm longer on one net (``eco_fanout_52_net``), with no overflow
  reported. With the adjustment at zero on the ECO's layers (commit 6d4d88a, judged on the patch stage's guides
  before any detailed routing) the guides are 8% over the pins' span, at most 77 um, and the routed slow setup
  before repair went from -6.209 to -0.545 ns (eco_d).
* **The last path.** In eco_d the routed repair brought setup to -0.025 ns. The path is the new ``SWITCHES``
  counter itself, 20 gates from ``decoder.switches[1]`` through the saturation compare and the increment to
  ``decoder.switches[2]``, launched from a clock leaf at 2.426 ns and captured on one at 2.110 ns. The leaf of each
  new register was chosen by distance alone, so the counter's bits sat on leaves 0.32 ns apart. From commit
  cbcd153 the leaf, among those within 60 um of the nearest with room, is the one whose sinks are clocked closest
  to the mean clk_eq arrival (3.859 ns with placement estimates); in eco_e setup at the slow corner is +0.045 ns.
* **Start paths.** Paths of 1.0 with thin margins move with the ECO: a start net that loses a load to the sweep is
  routed again (``place20552`` went from 0.196 to 0.266 pF in eco_a), and new wires and clock sinks sit beside old
  ones (``engine.lanes[2].multiplier.sum_q[30]`` went from +0.061 to -0.004 ns). repair_routed.tcl may size such
  start cells in place and lists them in build/eco/reports/resized.txt; the goals allow one for each changed
  register input.
* **Liberty.** In eco_b the ECO's views moved outside the ``cfg_*`` arcs, the worst being the ``dwell_slot`` hold
  constraint at the slow corner (1.165 to 1.061 ns), ``dwell_strobe`` setup (39 ps), the reset and ``scan_in``
  arcs (up to 83 ps in shift mode) and ``clk_fe``'s pin capacitance (0.0478 to 0.0479 pF); eco_e alike, with
  ``dwell_slot[5]`` the worst (hold rise 1.165 to 0.976 ns at the slow corner). ``make eco-lib-compare`` fails on
  them. This record first put that down to the port budgets' reference register (``at_mean_arrival``), which the
  new sinks move. A reading of the ``dwell_slot[5]`` path in the start and eco_e databases on 2026-12-26 (slow
  SPEF, constraints/views/func.sdc, ``report_checks -path_delay min``) showed otherwise: write_timing_model sets the
  input delay aside, and the path itself changed. The wire from the port's input buffer (``input20805``) to
  ``dwell.slot_port[5]`` went from 0.118 to 0.152 pF, its delay from 0.480 to 0.594 ns, and the clk_eq port's own
  wire from 0.111 to 0.116 pF, which makes every clk_eq sink about 5 ps later. Neither net was touched by the ECO:
  the detailed router ripped them up and routed them again. Of the 67,512 nets that the start and eco_e databases
  share, 1,578 have other wires in eco_e (63 of them clock nets), against 1,167 cells added; sign-off's
  ``nets_rerouted`` counts 3,097. The LEF came out equal to the committed one, whose third comment line no longer
  names the stage folder (commit 36ca621; the abstract itself is that of release 1.0).

Holding the port and clock wires
--------------------------------

The second attempt at the Liberty views (the first was eco_e's, which the views of eco_b had already shown to
move) kept the ECO's detailed routing off the nets that the views rest on. Two changes went in, on the 1.0 database
of run release and with 8 threads per session:

* **Clock leaves.** A new register no longer joins a leaf clock net that clocks a port register (a flop reached
  from an input, other than through ``RESET_B``, or reaching an output, through gates only; the ``cfg_*`` ports,
  ``scan_en``, ``test_mode`` and the clocks left out), while another leaf is in reach. 957 port flops on 201 leaf
  nets; no new register had to take one of those.
* **Held wires.** Around each detailed_route, the nets of each port's paths up to the first flops, those flops'
  clock nets up to the clock ports, and every clock net (3,518 nets, 3,486 with wires) were held, in a first pass of
  ten iterations, and any held net still in conflict then was freed for a second pass.

None of the forms tried gave a routed database without violations:

.. list-table::
   :header-rows: 1

   * - Run
     - Code
     - How the wires were held
     - Result at 3_route
   * - eco_f
     - 5ae2880, 6caf3b2
     - every net that kept its wire (66,868) made special, with its shapes as special wires and its guides set
       aside
     - 838 violations after ten iterations (50 minutes), Metal2 shorts between new nets and held wires at new cells;
       the router then crashed writing pin access back (``dbITerm::setAccessPoint``)
   * - eco_g
     - cdd162d
     - port and clock nets made special; pin access of all cells stored with ``pin_access`` first, which stopped the
       crash
     - 194 violations after ten iterations, 51 held nets in them (30 clock nets, 21 signal nets, 39 of them on port
       paths or their clocks). With those freed, the same 194 stayed through 64 iterations, whether the freed
       nets kept their wires or lost them (the incremental global route then rerouted none of them)
   * - eco_h
     - 20b3778
     - port and clock nets given a copy of their wire with every path of type FIXED, which the router reads as fixed
       and does not write back; their own wires kept aside; the router's own pin access
     - the router left every FIXED copy as it was. 189 violations after ten iterations (176 shorts, 13 spacing, all on
       Metal2), 50 held nets in them; with those freed, 378 at the start of the second pass and 377 after four
       iterations. Stopped

In eco_h, 188 of the 189 violations of the first pass lie over a new cell (the centre of each marker inside the
outline of a cell that the patch or repair added, read against the 2_repair database), and one over a start cell
only: the new cells' pins lie under held Metal2 wires. Freeing those nets did not clear the violations, while eco_e,
with nothing held, ended with none. Why the freed nets were not moved was not
found. Neither change reached a finished database, so the ECO stages were returned to those of eco_e (commit
67b038f), and ``make eco-lib-compare`` still fails there. A third attempt should keep the new cells out of the
places under the port and clock nets' Metal2 wires in the patch stage, so that no held wire covers a new pin.

Run rl, a clean clone of cdd162d (its ECO scripts brought to 20b3778 before its ECO began) built beside eco_g and
eco_h on the 15 cores (two 8-thread sessions, load up to 16), ran ``make signoff SIGNOFF_ARGS=--release``. Its 1.0
part passed: SIGNOFF PASS (32 passed; frozen and levels not applicable), own checks 7 of 7, ``make handoff-check``
5 views within tolerance. Its 7_repair, 8_route, 8_2_eco to 8_4_eco and 9_final databases and its 9_final DEF
equal those of run release byte for byte; 8_1_global_route.odb differs, as in rk. Its ECO was stopped in 3_route.

Where the ECO stands
--------------------

The patch is functionally right (sign-off equiv and rtl, gatesim 24 of 24 on the synthesized and final netlists),
and the function checks of the ECO configuration pass on the patched sources: bench 17 of 17, coverage 99.66% of
lines and 97.82% of branches, mutants 30 of 30 and 20 of 20. eco_e's database against 1.0, from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run release)
     - eco_e
   * - Setup func, slow / typ / fast (ns)
     - +0.061 / +1.779 / +2.020
     - +0.045 / +1.777 / +2.515
   * - Hold func, slow / typ / fast (ns)
     - +0.174 / +0.103 / +0.051
     - +0.170 / +0.106 / +0.044
   * - Setup shift, slow / typ / fast (ns)
     - +24.354 / +27.397 / +29.078
     - +24.083 / +27.237 / +28.990
   * - Hold shift, slow / typ / fast (ns)
     - +0.140 / +0.087 / +0.045
     - +0.146 / +0.090 / +0.044
   * - Power at typ, workload run
     - 90.81 mW
     - 91.44 mW
   * - Hold buffers (macro pin, scan chain, other)
     - 742, 1.19% (599, 125, 18)
     - 751, 1.19% of 1,033,259 um2 (599, 134, 18)
   * - Cells removed, start cells sized up in place
     - 
     - 383, 1 (``place14189``)
   * - Scan chains 1 to 4 (flops)
     - 835, 836, 836, 835
     - 840, 855, 843, 836

The worst setup path at the slow corner runs from ``dwell.fresh`` to ``tap_store.live[1].power[8]``, a 1.0 path
whose net the ECO's wires reach; 1.0's own worst path (``engine.lanes[2].multiplier.sum_q[30]``) lost some of
its margin in eco_d as well. build/eco/reports/eco_cells.txt lists the 1,167 cells that the patch and repair
stages added (702 gates, 32 registers, 416 fanout buffers, hold and repair buffers; the antenna diodes aside),
and removed.txt the 383 that it took out. The LEF equals the committed one. The Liberty views move outside the
``cfg_*`` arcs as in eco_b, and ``make eco-lib-compare`` fails on them (see Liberty above, and Holding the port and
clock wires). Sign-off of the ECO configuration on eco_e (``--out build/signoff/ikaite_eq_switches_eco_e``, without
``--release``) passed 30 checks, DRC with the kit's extra rules among them (862 rules, no marker; density not
checked), and the goals on the frozen figures:

.. code-block:: text

   pass cells_added: 1167 (at most 2324)
   pass cells_removed: 383 (at most 1162)
   pass cells_moved: 1 (at most 50)
   pass cells_resized: 1 (at most 50)
   pass nets_rerouted: 3097 (at most 4648)
   ERROR faults       7 of 8 items passed, 124 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ikaite_eq_switches (not signed off): 30 passed; failed: slack, faults, record

Slack failed only on its pending row, which had nothing left to cover and is gone. The fault
``liberty_moved_outside_configuration`` cannot be planted while ``make eco-lib-compare`` fails on the clean
database, and record had no rows for the configuration; a ``--record`` run on the same database followed
(``build/signoff/eco_record``) and wrote the configuration's 19 figures to runs/signoff.csv:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ikaite_eq_switches (not signed off): 31 passed; failed: faults; not applicable: levels, record

The one miss left is that fault, whose own check fails on the Liberty moves. The own checks on the ECO database passed: ``make eco-own-checks`` 7 of 7
(scan shift through 8 chains of 5,952 flops, the reset check on the patched RTL and the final netlist, clock
report, hold report, floorplan and SRAM fan-in), ``make eco-handoff-check`` 5 views within 20 ps and the pin
table unchanged, and ``make eco-switch-count`` (65,537 switches). The clock report gives clk_eq a skew of 0.547 ns
and a latest sink at 2.634 ns in func mode at the slow corner (1.0: 0.544 and 2.622 ns; limits 0.6 and 2.7 ns),
and 2.712 ns in shift mode (reported only).

eco_e ran on a development build, not a clean checkout, so release 1.1 is not declared.

Repeatability
-------------

Run rk rebuilt 1.0 beside the ECO development on the same 15 cores (up to three 8-thread sessions at once). Its
databases equal those of run release up to 8_route, except 8_1_global_route.odb, whose pin-access records differ
in one count (755 against 753) without changing 8_route. From 8_2_eco on some wires differ (377 lines of the
9_final DEF), while the netlist is the same, and the build still signed off. The ECO stages of rk and eco_c gave
the same figures. Run rl, built beside one other 8-thread session (load up to 16 on 15 cores), repeated run
release byte for byte from 8_route to 9_final, so load alone does not explain rk's difference; its cause was not
found.

Not run
-------

No ECO database has passed the ECO configuration, so there is no release 1.1 and no ``--record`` of that
configuration, and no clean checkout has run the ECO to its end. The layout picture with the ECO's cells
(``make picture-eco``) was not made, and doc/images holds none. For eco_b: 91.31 mW at typ on the workload run (1.0:
90.81 mW), and 757 hold buffers, 1.21% of 1,025,582 um2 (macro pin 599, scan chain 138, other 20; 1.0: 742). The
worst path through the new logic was read on eco_c only (above), and the slack per mode and corner after the ECO
on eco_b only (func setup +0.099 / +1.782 / +2.518 ns, hold +0.176 / +0.106 / +0.032 ns at slow / typ / fast; shift
setup +24.379 ns at slow).
