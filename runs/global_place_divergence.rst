Global placement divergence
===========================

Every build of release 1.0 ends global placement the same way. The timing-driven
placer of flow/global_place.tcl (``global_placement -density 0.55 -timing_driven``)
runs to about iteration 410, reports a divergence, and falls back to its snapshot of
iteration 380, at an overflow of 0.175 instead of the 0.1 it aims for. Run
gpl_divergence reads why and what it costs. We read the 5_1_global log of the 1.0
build of run release, which equals that of run record, and the later logs of the
same build. Two global placements ran on a
copy of its 4_pdn database.

What the log shows
------------------

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 228, overflow: 0.633, keep resizer changes at: 1, HPWL: 2271007380
   [INFO RSZ-0038] Inserted 5280 buffers in 1252 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 60683.246 um^2 (+7.06%)
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 12101, deleted: 5279
   [INFO GPL-0110] Timing-driven: new target density: 0.58710945
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 368, overflow: 0.194, keep resizer changes at: 1, HPWL: 3015368948
   [INFO RSZ-0038] Inserted 106 buffers in 120 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: -3757.985 um^2 (-0.41%)
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 6785, deleted: 6927
         380 |   0.1716 |  3.012214e+06 |   -0.88% |  1.12e-07 |
         390 |   0.1455 |  3.133449e+06 |   +4.02% |  1.63e-07 |
         400 |   0.1645 |  3.188180e+06 |   +1.75% |  2.38e-07 |
         410 |   0.1818 |  3.495940e+06 |   +9.65% |  3.43e-07 |
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  380 overflow: 0.175 HPWL: 3011044537

The installed OpenROAD (26Q2) keeps every resizer change made inside the placer,
since ``-keep_resize_below_overflow`` defaults to 1.0, and runs its timing-driven
step at the default overflows of 0.64 and 0.20. Each step is a ``repair_design``
followed by a rebuffering pass over all 55,315 driver pins. The first step added
6,822 gcells (+12.2%) and raised the target density from 0.55 to 0.587. The second
found little to repair (81 slew, 4 fanout and 5 capacitance violations), but its
rebuffering tore out 6,927 buffers and put in 6,785 new ones. So about 11% of the
movable gcells were replaced at an overflow of 0.194, right where the divergence
check starts to apply. Twenty iterations later the overflow turned up and the
wire length ran away. Routability mode is off, so no cell was inflated. Both steps
report a worst slack of -5.6 ns, as does every build we read, the converged ones
included.

In the OpenROAD source (``NesterovBase::checkDivergence``), GPL-0323 is raised when
the overflow is under 0.2, has risen at least 0.02 above its lowest value so far,
and the HPWL exceeds 1.2 times the HPWL at that lowest overflow. Unless
``-disable_revert_if_diverge`` is given, the placer then restores the snapshot of
least HPWL taken since the overflow fell under 0.25 and stops without an error.
That snapshot is also retaken after each timing-driven step that keeps its
changes. OpenROAD issue 9658 describes the same limitation, including reverts to
the iteration of the second timing-driven step itself.

Experiments
-----------

Both ran in a scratch folder on a copy of the release 4_pdn database
(same sha256). They used copies of flow/setup.tcl and flow/global_place.tcl with the
outputs moved there, four threads, and ``setarch -R`` with the stage environment of
the Makefile. Each took under three minutes.

* ``diverged``: the release settings with ``-disable_revert_if_diverge``. It
  diverged the same way (overflow 0.149 at iteration 390, then 0.21 with the HPWL at
  5.23e6 um by iteration 420) and stopped with GPL-0307. We compared its cell
  positions with the iteration-380 snapshot in the release 5_1_global database. For
  the 55,809 movable cells of the original netlist, the median move was 72 um, 988
  cells moved more than 400 um, and registers were thrown from one edge of the die
  to the other (``fifo.write_gray_sync.stage1[4]``, 1,786 um). Only 10 of the 1,000
  nets that grew most touch a register of the SRAM bands. The divergence is a
  global overshoot of the solver, not a pile-up at the bands or the macros. The
  reference comes from an eight-thread run, so part of the median move is
  run-to-run difference.
* ``virtual``: the release settings with ``-keep_resize_below_overflow 0``, so both
  timing-driven steps only reweight nets and undo their netlist changes. It
  converged (``GPL-1001 Global placement finished at iteration 424``, overflow
  0.0994). The ``repair_design`` that follows in the script then had to insert
  5,312 buffers in 1,356 nets into the finished placement, and the signal HPWL of
  the stage came out 6.7% above the release.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing-driven steps
     - End of global placement
     - Buffers from the stage's repair_design
     - Cells
     - Signal HPWL of 5_1_global (um)
   * - release (8 threads)
     - kept
     - reverted to iteration 380, overflow 0.175
     - 6 in 42 nets
     - 63,684
     - 2,983,956
   * - diverged (4 threads)
     - kept, no revert
     - GPL-0307 after iteration 420
     - not reached
     - not written
     - 5,974,913 at the stop
   * - virtual (4 threads)
     - virtual
     - converged at iteration 424, overflow 0.0994
     - 5,312 in 1,356 nets
     - 62,311
     - 3,184,618

The experiments show that the divergence needs the resizer's netlist changes inside
the placer. They cannot tell the two steps apart. Older logs point at the
combination rather than the second step alone. A build of 2026-12-24 without the
SRAM bands replaced 7,666 gcells at overflow 0.195 and still converged at
iteration 483. Run trial2 (bands with the FIFO) converged at 429. Run closure
diverged at iteration 450 with the HPWL past 1.0e7 um and reverted to 384.

Consequences
------------

Little is lost after detailed placement. The revert leaves more overlap for the
legalizer, which absorbs it at a small cost:

.. list-table::
   :header-rows: 1

   * - Build (5_place log)
     - Global placement
     - Average displacement (um)
     - Maximum displacement (um)
     - Legalized HPWL
     - Setup WNS after detailed placement (ns)
   * - release
     - reverted, overflow 0.175
     - 2.7
     - 84.6
     - +4%
     - +0.01
   * - closure
     - reverted, overflow 0.168
     - 2.7
     - 86.1
     - +4%
     - +0.01
   * - 2026-12-24, no bands
     - converged, 0.099
     - 2.5
     - 195.4
     - +4%
     - +0.08
   * - trial2
     - converged, 0.0996
     - 2.2
     - 119.6
     - +3%
     - +0.06

The netlists differ between these builds, so the table shows the size of the
effect, not a measured difference. Release setup repair found no violation before
legalization. The release went on to sign off with +0.061 ns of setup at the slow
corner and +0.051 ns of hold at the fast corner. The real hazard is that the revert
is silent. A later netlist can diverge before any snapshot exists, which ends in
GPL-0307 and stops the flow, or revert to a much earlier and more spread
placement.

Fix for the next full implementation
------------------------------------

We propose ``-timing_driven_net_reweight_overflow {64}`` on the ``global_placement``
line. That keeps the first timing-driven step, whose buffers the placer then spreads
while cells still move freely, and drops the second. In the release the second step
repaired 120 nets but replaced 6,785 gcells at the overflow where divergence is
judged. The ``repair_design`` after global placement already picks up what is left.
This setting was not run here, because two placements were allowed and both went to
finding the cause. Its first run must end in GPL-1001 and be compared with the
release rows above for legalization and setup. ``-keep_resize_below_overflow 0`` is
the tested fallback, but it costs 6.7% of wire length before legalization.

The change waits. It changes global placement and so every database from 5_1_global
on, and runs release and record reproduce the 1.0 database byte for byte. It
belongs with the next change that rebuilds the layout anyway.

Not checked
-----------

* The proposed reweight setting, in any run.
* Detailed placement, timing and routing after either experiment.
* Either experiment at eight threads. A ``-max_phi_coef`` below the default, which
  the tool's own GPL-0307 message suggests.
* The source of the -5.6 ns worst slack that the timing-driven steps report.
* Whether the bands themselves make the current netlist diverge. No band-free run of
  it was made.
