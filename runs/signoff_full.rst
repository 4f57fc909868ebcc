Full sign-off run on the routed design
=====================================

``make signoff SIGNOFF_ARGS=--record`` on commit a70fe05, RTL as frozen at f5668cb: the flow to
build/flow/stages/9_final.gds, ``signoff run signoff/ikaite_eq.toml`` (version 1.6d) with every check in both
modes at every corner, then ``make own-checks``. The stages up to detailed routing (8_route) were built by the
same target on commit 249e719; the later commits changed only flow/eco.tcl, the Makefile and scripts, so the
content hashes left those stages in place. On a clean checkout ``make signoff`` rebuilds them from the same
files with 8 threads.

Verdict: **SIGNOFF PASS** (29 passed; not applicable: frozen, rebuilt, levels, faults, record). The project's
own checks: 6 of 6 passed. signoff/pending is empty.

.. image:: ../doc/images/routed.png

The picture is ``make picture-routed`` on the final GDS of this run: Metal2 blue, Metal3 green, Metal4 red,
Metal5 purple, TopMetal1 grey, SRAM outlines yellow. The crowded column at the die center is the engine and the
clock root with its gates.

Changes since the first sign-off run
------------------------------------

* Each clock gate drives a buf_16 beside it (flow/cts.tcl). Before, a gate drove the 0.14 pF wire to its tree's
  first buffer itself, which took 0.62 ns at the slow corner with a 0.72 ns slew. The clk_eq insertion at the
  tree stage (slow, placement parasitics) fell from 2.853 to 2.616 ns.
* The shift-mode delay chain on scan_clk into the clk_fe mux takes its length from the difference of the two
  trees' mean register arrivals after the tree: 7 buf_4 stages (clk_eq mean 2.416 ns, clk_fe mean 1.253 ns).
* The ECO rounds (flow/eco.tcl) buffer SRAM pins above 85% of their slew or load limit, once between
  extractions, and run a second pass on their own routed extraction where SRAM pins, setup (func) or hold still
  miss. In this run the func round ended at setup -0.019 ns (slow) on an SRAM read path after its first
  routing; the second pass resized 2 cells, touched 8 nets and ended at +0.044 ns.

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
     - +0.045
     - +0.159
     - +1.211
     - +1.598
   * - func
     - typ
     - +1.836
     - +0.099
     - +3.632
     - +0.902
   * - func
     - fast
     - +2.551
     - +0.042
     - +4.361
     - +0.524
   * - shift
     - slow
     - +24.712
     - +0.159
     - +24.947
     - +0.800
   * - shift
     - typ
     - +27.653
     - +0.095
     - +27.780
     - +0.434
   * - shift
     - fast
     - +29.250
     - +0.042
     - +29.351
     - +0.209

Worst setup path, func, slow corner (timing/func/slow_1p08V_125C/setup.rpt, excerpt; 0.044 ns after the ECO's
second pass):

.. code-block:: text

   bank3.sram.macro/A_CLK          clock at 2.1587
   bank3.sram.macro/A_DOUT[10]     5.5381   7.6968   SRAM read, 38.9 fF
   sram_pin_buffer_func_.../X      0.2619   7.9587   sg13g2_buf_4
   wire24360/X                     0.3840   8.3427   sg13g2_buf_2, 99.4 fF
   wire22262/X                     0.3625   8.7052   sg13g2_buf_4
   wire22261/X                     0.2440   8.9492   sg13g2_buf_4
   bank3.read_word[10]/D                    8.9603   data arrival
   capture clock behind bank3.read_gate and clkgate_buffer_10: 9.4983
   uncertainty -0.2200, CRPR +0.0718, setup -0.3451: required 9.0050, slack +0.0447

Worst hold paths, fast corner: func +0.042 ns, engine.step_shifts[32] to the scan input (SCD) of
engine.lanes[3].coefficient_i[8]; shift +0.042 ns, cfg_in_tdata[6] to decoder.byte_data[6]. At the slow corner
the worst hold is +0.159 ns, fifo.write_data[15] into the FIFO SRAM's A_DIN[15], in both modes.

Clocks
------

Sign-off's clock check: port skew at most 0.093 ns (clk_eq, func, slow; limit 0.5) and 0.261 ns (scan_clk,
shift, slow; limit 1.2); clock-pin slew 107 ps at typ (limit 150). Mean register arrival: clk_eq 2.203 /
1.411 / 0.966 ns, clk_fe 1.032 / 0.647 / 0.423 ns, scan_clk 2.272 / 1.455 / 0.997 ns (slow / typ / fast).

scripts/clock_report.py on the final database and SPEF (own check, all sinks, SRAMs included), in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Skew slow / typ / fast
     - Insertion slow / typ / fast
     - Port offset (max)
     - SRAM lead (max)
   * - clk_eq
     - func
     - 0.422 / 0.270 / 0.200
     - 2.434 / 1.579 / 1.109
     - 0.053
     - 0.158
   * - clk_eq
     - shift
     - 0.422 / 0.270 / 0.200
     - 2.509 / 1.626 / 1.143
     - 0.103
     - 0.158
   * - clk_fe
     - func
     - 0.045 / 0.034 / 0.022
     - 1.073 / 0.692 / 0.466
     - 0.007
     - 0.031
   * - clk_fe
     - shift
     - 0.045 / 0.034 / 0.022
     - 2.161 / 1.397 / 0.970
     - 0.007
     - 0.031

Limits of the report: skew 0.6 ns, insertion 2.7 ns, port offset aimed at 0.25 ns, SRAM lead at most 0.3 ns,
clock-pin slew 150 ps at typ (worst 107 ps). All within.

Other checks
------------

* Electrical: no pin over its limit. Closest: plan SRAM A_ADDR[4] slew 0.497 ns (limit 0.595, slow), bank2
  A_DOUT[38] 54.2 fF (limit 64), fanout 8 of 8 on two placement buffers.
* Hold buffers (scripts/hold_report.tcl): 664 = 1.06% of 1,019,468 um2 of standard cells (crossing 9, macro pin
  542, scan chain 100, other 13; budget 8%).
* Routing: 0 router violations, 0 opens and shorts of 68,939 signal nets, antenna 0 nets. Signal wire
  3,558,062 um, 451,079 vias.
* DRC: KLayout, the kit's 862 rules, 0 markers (1,754 s). LVS: 155,389 instances, 69,524 nets and 129 ports
  matched, 0 opens and shorts (SRAMs are the kit's black boxes).
* Power 89.97 mW on the workload run at typ (internal 60.41, switching 29.55, leakage 0.016; clock 32.61, macros
  2.62). Static IR drop 0.172% (2.06 mV) on VDD and 0.153% on VSS, fed at the 27 TopMetal1 pin shapes of each
  rail (limit 3%).
* Function: bench 16 of 16, coverage 99.7% of lines and 97.8% of branches, mutants 100% and 100% in control,
  gatesim 22 of 22, equivalence to the synthesized netlist and to the RTL proved (scan_en = 0 only), goals met.
* Outline: die 1,913.28 x 1,285.20 um (2,458,947 um2), core 1,880.64 x 1,254.96 um, cells 1,019,468 um2, SRAMs
  518,477 um2, utilization 65.2% placed, 69,971 placed cells, 114,646 synthesized cells with buffers, 54,979
  logic cells, 5,901 registers.
* Own checks: scan shift 8 of 8 chains (5,901 flops) on 9_final; reset X-check on the RTL and the final netlist;
  clock report; hold report; floorplan check (53.94% at start, 65.2% placed).

Run time with 8 threads: detailed routing 27 minutes, func ECO round with its second pass 24, shift round 7,
finish and GDS 6, sign-off 29 (DRC 1,754 s of it, beside the other checks), own checks 3.
