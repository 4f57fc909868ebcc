Release 1.1
===========

Release 1.1 is commit 64becf8. It is a new implementation, from synthesis to GDS, of the sources with the switch
read-back (``STATUS[17:10]``, ``SWITCHES``) and two RTL mends. Every run below used ``signoff`` version 1.6d and 8
threads per OpenROAD session, on 2026-12-26.

The two faults
--------------

A dwell switch still pending when ``fe_rst_n`` flushed the stream kept the position recorded at its strobe.
``dwell_seq`` never saw the flush, while the flush restarts the engine's pair index, so the engine compared the old
stream's position with the new stream's count (``new_dwell = switch_pending & ~(pair_index - switch_position)[9]``).
For a position P with P mod 1024 from 1 to 512 the switch waited for sample P of the new stream, and otherwise it
loaded at once. Until then the new beam's symbols were filtered with the old context's taps and trained them. The
sequencer now takes the engine's flush (``flush_seen_n``) and sets the position of a pending switch to 0 while the
flush lasts, and a strobe sampled during it records 0 (commit b8d6f15).

At three lanes the commit select of update position 0 (taps 0, 3 and 6) registered at the last edge of slot n+2,
where entry 3 of the symbol queue still held symbol n-1's train bit. The first trained symbol of a field lost its
update of those taps, the first untrained symbol after a known field made one, and a select registered before a
swap committed in the first cycle of the new dwell. The position whose select registers that early now takes the
train bit when it commits, inside slot n+3, and a swap at the start of that slot clears it. At four and five lanes
every select registers inside slot n+3 and takes the bit with it, as before, so their netlist is unchanged by this
mend.

The bench did not see either fault. It never cut a stream with a switch pending, and it ran at four lanes only.
Commit eef8995 adds both cases. On the RTL before the mends, the three-lane training run fails at symbol 10 of
segment 0 and the four-lane ``reset_fe`` run at segment 10 (doc/verification.rst).

Run mends
---------

The development build in /work/main, ``make gds`` from the sources of commit b8d6f15 (later commits change no flow
input), started at 15:36. The stages ran as for 1.0, with no change to flow/, constraints/ or the floorplan:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS at the slow corner (ns)
     - Hold WNS, worst corner (ns)
   * - synthesis
     - 15:41
     -
     -
   * - 7_1_repair and 7_repair, func (placement estimates)
     - 15:48
     - +0.060
     - +0.026
   * - 8_1_global_route, func (no overflow)
     - 15:56
     - -0.080 (TNS -1.11)
     - +0.011
   * - 8_route, func (0 violations), extracted
     - 16:42
     - -0.795 (TNS -20.05)
     - -0.060
   * - 8_2_eco, func round, after pass 1 / pass 2
     - 17:15
     - -0.045 / +0.029
     - +0.047 / +0.036
   * - 8_3_eco, shift round, shift mode
     - 17:30
     - +24.036
     - +0.050
   * - 9_final and GDS
     - 17:47
     -
     -

Global placement diverged as in every 1.0 build and reverted to iteration 388 at an overflow of 0.157
(runs/global_place_divergence.rst). The extracted route read 0.7 ns worse than the global route's estimate. The func
ECO round's first pass (load sizing, SRAM pin buffers, weak-driver buffers, setup and hold repair) took it to
-0.045 ns, and its second pass to +0.029 ns, where the round stops.

``make handoff`` built the views, and commit 64becf8 holds its LEF and Liberty files. The LEF differs from 1.0's in
antenna values only. ``signoff run signoff/ikaite_eq.toml --record --out build/signoff/record`` on this database,
then ``make own-checks`` and ``make handoff-check``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 133 s
   PASS  clocks       13 of 13 items passed, 241 s
   PASS  lvs          12 of 12 items passed, 696 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  faults       9 of 9 items passed, 205 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ikaite_eq: 31 passed; not applicable: frozen, levels, record
   own checks: 7 passed
   handoff-check: 5 views within tolerance

DRC ran 862 rules, the kit's extra ones included, with no marker. ``make handoff-check-bad`` failed on each bad
case as it must (the fast view written with three corners loaded: 60 ports, worst difference 2.163 ns).

Run release_1_1
---------------

A clean clone of commit 64becf8 at /work/rel1, a path as long as the development checkout's, build/ a link to an
empty folder, and ``make signoff SIGNOFF_ARGS=--release`` with an empty environment (PATH, an empty HOME, PDK_ROOT,
FLOW_HOME, PYTHON_EXE). It ran from 17:50 to 20:24 (154 minutes: synthesis to GDS 131, the views 2, sign-off about
17, the own checks, ``make handoff-check`` and ``make switch-count`` about 4), beside the sign-off of run mends, the
antenna run below and one CI run, and ended with exit status 0:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 121 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  faults       10 of 10 items passed, 187 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ikaite_eq: 32 passed; not applicable: frozen, levels
   own checks: 7 passed
   handoff-check: 5 views within tolerance
   SWITCH COUNT PASS 65537 switches

The other 27 checks passed as well. At a release sign-off runs the kit's rules without its extra ones (590) and
does not check density. Its record check compared the run with the figures of release 1.0 in runs/signoff.csv at
that commit. The later commit of run mends' own rows does not change what it compared.

Its database equals that of run mends byte for byte: synthesis, every stage .odb from 2_floorplan to 9_final apart
from 8_1_global_route (whose bytes differ at every build, as in 1.0, with the next stage equal again), 9_final's DEF
and Verilog, the SPEF files apart from their date line, and the GDS record by record apart from the dates of its
library and structure headers. Its LEF and Liberty views equal the committed ones byte for byte, and its slack
figures equal those of run mends to the last digit.

Figures
-------

Sign-off and own checks of the release 1.1 database, against release 1.0 (run release, runs/release.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS func, slow / typ / fast (ns)
     - +0.061 / +1.779 / +2.020
     - +0.028 / +1.700 / +1.967
   * - Setup WNS shift, slow / typ / fast (ns)
     - +24.354 / +27.397 / +29.078
     - +24.015 / +27.246 / +29.012
   * - Hold WNS func, slow / typ / fast (ns)
     - +0.174 / +0.103 / +0.051
     - +0.159 / +0.097 / +0.046
   * - Hold WNS shift, slow / typ / fast (ns)
     - +0.140 / +0.087 / +0.045
     - +0.159 / +0.097 / +0.046
   * - Port skew, func / shift (ns)
     - 0.152 / 0.228
     - 0.124 / 0.199
   * - clk_eq skew and latest sink, func slow (ns)
     - 0.544 / 2.622
     - 0.392 / 2.516
   * - Clock-pin slew at typ, sign-off / with SRAM pins (ps)
     - 66.7 / 129
     - 71.6 / 124
   * - Hold buffers (crossing, macro pin, scan, other)
     - 742 = 1.19% (0, 599, 125, 18)
     - 797 = 1.27% (4, 628, 129, 36)
   * - Static IR drop, worst rail
     - 0.170% (2.04 mV, VSS)
     - 0.152% (1.82 mV, VDD)
   * - Power at typ on the workload (clock)
     - 90.81 mW (32.57)
     - 90.48 mW (32.33)
   * - Standard-cell area, placed utilization
     - 1,021,776 um2, 65.3%
     - 1,022,930 um2, 65.3%
   * - Logic cells (sign-off size), registers
     - 54,994, 5,920
     - 55,223, 5,952
   * - Hand-off views against the layout, worst
     - 0.018 ns
     - 0.015 ns

The worst setup path at the slow corner runs from ``dwell.switch_position[1]`` to the regressor window's clock
gate, through the position compare that decides a new dwell. The worst hold path at the fast corner runs from
``reference.symbol_count[13]`` into a scan-data pin of lane 3's multiplier. Four hold buffers are counted as
crossing, where 1.0 had none: a copy of scripts/hold_report.tcl that printed each such buffer placed them on
``fifo.write_gray[5]`` to ``[8]``, ahead of the D pins of the first stage of the pointer's clk_eq synchronizer. In
shift mode scan_clk clocks both sides of that crossing, and shift.sdc has no crossing exceptions, so those paths get
hold repair in the shift mode's stage after the tree (flow/repair_shift.tcl, 7_repair).

Run strict_antenna_1_1
----------------------

The stricter copy of the kit's antenna deck of run strict_antenna (antenna.drc with the diode credit taken off nets
whose diode area is 0.16 um2 or less) ran on the GDS of run mends with KLayout in 19 minutes. It evaluated every
layer's ratio and every cumulative ratio up to TopVia2 and wrote a report with its 31 rule categories and no marker.
On the 1.0 GDS the same deck had found one net at 201.6 against 200.

Not run
-------

* Global placement still reverts after its divergence. No change to it was made, since this implementation was
  limited to the read-back and the mends.
* No layout was made at three or five lanes.
