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

