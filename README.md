# Ikaite-EQ

Ikaite-EQ is the pilot-aided equalizer trainer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol cross from the 80 MHz front-end clock into the 137 MHz core through a two-clock FIFO and pass an
8-tap, half-symbol-spaced complex equalizer. On the SOSF and pilot fields the error against a local reference
drives an LMS update with a power-normalized step per tap, and at each dwell strobe the taps of the ending
context are saved to SRAM and those of the next one restored. The block is one flat level, `ikaite_eq`, in IHP
SG13G2 with six SRAM macros.

![Routed layout: Metal2 to TopMetal1 over the six SRAMs, with the engine and the clock root in the crowded center column](doc/images/routed.png)

The picture is the final GDS of run `views`, which run `release` rebuilt unchanged (Metal2 blue, Metal3 green,
Metal4 red, Metal5 purple, TopMetal1 grey, SRAM outlines yellow), made by `make picture-routed`. `make picture` draws the placed database
(doc/images/placed.png, run `place_operands`).

## Status

**Release 1.0 is commit 73b8408** (runs/releases.csv). Run `release`, one `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of that commit with build/ a link to an empty folder, passed: **SIGNOFF PASS** from `signoff` version
1.6d, 32 checks passed and 2 not applicable (frozen: the configuration freezes nothing; levels: no macro is a
hardened block), `make own-checks` 7 of 7, `make handoff-check` 5 views within 20 ps, exit status 0 (runs/release.rst).
Run `record`, a second clean checkout of the same commit with `SIGNOFF_ARGS=--record`, passed as well
(SIGNOFF PASS, 31 passed, with the kit's extra DRC rules: 862 rules, 0 markers) and wrote runs/signoff.csv.

- The flow repeats. Each OpenROAD stage runs under `setarch -R` with a fixed environment (Makefile, `STAGE_ENV`).
  Runs `release` and `record` built the same database byte for byte as run `views_release`, from 2_floorplan to
  9_final (GDS apart from its date fields). Where the host refuses `setarch -R`, the stages run without it and need
  not repeat.
- The tree builder left the last buffers of small gated trees up to 380 um from their registers (204 ps of clock
  slew at typ in a clean build of 0b48029). The func ECO round moves such buffers to their registers, and a slow
  register or SRAM clock pin to a nearer net (commits 0fb3e69 to 27b2e85).
- The LEF abstract now carries each signal pin's antenna values (commit 9fe6fed), and the project's clock report
  times each corner on its own SPEF and judges the functional clocks (commit 73b8408); runs/release.rst gives both.

**Release 1.1 is not signed off.** It adds `STATUS[17:10]` and `SWITCHES` (0x0D) for chip bring-up, as an ECO on
the routed 1.0 database (interface specification, section Switch read-back; runs/eco_switches.rst). What stands:

- The change is a set of patches in eco/ (RTL, model, bench, cases) that `make eco-source` applies to a copy
  under build/eco/src; rtl/, tb/, model/, constraints/, flow/ and signoff/ikaite_eq.toml are those of 1.0, and
  `make` still builds the 1.0 database first. `make ci` also runs the function checks of the ECO's configuration,
  signoff/ikaite_eq_switches.toml, on the copy: bench 17 of 17, coverage 99.66% of lines and 97.82% of branches,
  mutants 30 of 30 and 20 of 20 (run eco_b). SWITCHES' saturation needs 65,537 switches and has a bench of its own,
  `make eco-switch-count`, which the configuration also plants a wrapping counter into.
- The ECO stages (eco/*.tcl, scripts/eco/cones.py) take the changed cones of the patched netlist into the 1.0
  database, sweep what they leave dead, place the new cells with every 1.0 cell locked, join the 32 new
  registers to clock leaves, resets and the scan chains, and route, extract and repair. In run eco_e (commit
  cbcd153: 702 gates and 32 registers added, 383 cells swept) the ECO database meets timing in both modes at
  every corner (func setup +0.045 ns at slow, hold +0.044 ns at fast), and every check of the ECO configuration
  that had finished passed, equiv, rtl, gatesim, frozen, clocks, electrical, routing, antenna, LVS, power and IR
  among them; with `--record` (rows in runs/signoff.csv) 31 checks passed and only faults failed, on a fault
  whose own check (`make eco-lib-compare`) fails on the clean database. The own checks, `make eco-handoff-check`
  and `make eco-switch-count` passed. It ran on a development build, not a clean checkout, so release 1.1 is not
  declared. signoff/pending lists what is open.
- Run rk, a clean clone that ran `make signoff SIGNOFF_ARGS=--release`, signed off 1.0 again (SIGNOFF PASS, own
  checks 7 of 7, handoff-check 5 of 5); its ECO stopped where eco_c did.

**RTL freeze** is declared at commit f5668cb. Two RTL changes followed, each for a review row (doc/design_review.rst):
every reset now asserts and releases on an edge of its own clock (DR-16, minimum reset length 50 ns), and the
step shift floors the power estimate's leading one at `INIT_POWER[19:16]` (DR-17).

The block has one level, so flat timing is the level's own. Figures below come from run `release` unless the
source says otherwise; its database equals that of run `views_release` byte for byte, so the sign-off figures are
those of both.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lanes | 3 to 5 | 4 | sign-off bench and goals | met |
| Cycles per symbol | 4 at four lanes | 4.000 (excess 0) | sign-off bench, workload run | met |
| Tap-update loop | at most 20 cycles | 17 | sign-off bench, workload run | met |
| Strobe to restored taps in use | at most 8 cycles | 8 (worst of phases E = -4 to +4) | sign-off bench, switch_idle run | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 97.78% of branches | sign-off coverage; also in `make ci` | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants; also in `make ci` | met |
| Gate-level simulation | every run from random starts | 24 of 24 (synthesized and final netlists, seeds 1 to 3 and all ones) | sign-off gatesim | met |
| Setup, both modes, every corner | WNS 0, TNS 0 | func +0.061 / +1.779 / +2.020 ns, shift +24.354 / +27.397 / +29.078 ns (slow / typ / fast), TNS 0 | sign-off slack | met |
| Hold, both modes, every corner | WNS 0, TNS 0 | func +0.174 / +0.103 / +0.051 ns, shift +0.140 / +0.087 / +0.045 ns, TNS 0 | sign-off slack | met |
| Port skew | 0.5 ns func, 1.2 ns shift | 0.152 ns func, 0.228 ns shift (slow) | sign-off clocks | met |
| Clock skew and insertion, both functional clocks, every corner | 0.6 ns and 2.7 ns | clk_eq 0.544 ns and 2.622 ns, clk_fe 0.036 ns and 1.106 ns (func, slow); shift mode reported only, clk_eq insertion 2.702 ns (slow) | scripts/clock_report.py on each corner's SPEF, `make own-checks` | met |
| Clock-pin slew at typ | 150 ps | 66.7 ps (sign-off); 129 ps with SRAM clock pins (clock report) | sign-off clocks | met |
| Slew and load | Liberty and SRAM limits | none over; closest SRAM A_DIN[24] 0.505 ns (limit 0.595), A_DOUT[9] 53.9 fF (limit 64) | sign-off electrical | met |
| Scan shift through every chain | all 8 pass | 8 of 8 (5,920 flops) on the final database | `make own-checks` | met |
| No control output unknown after reset | none | none, on the RTL and the final netlist | `make own-checks` | met |
| SRAM fan-in clears on their own clock | every clear | 5,051 live clears over 5,744 registers | `make own-checks` | met |
| Hand-off views against the layout | 20 ps | worst 0.018 ns over five views | `make handoff-check` | met |
| Hold buffers | under 8% of cell area | 1.19% (742: crossing 0, macro pin 599, scan 125, other 18) | scripts/hold_report.tcl | met |
| Static IR drop | under 3% per rail | 0.170% (2.04 mV) | sign-off ir | met |
| Power | record | 90.81 mW at typ on the workload run (clock 32.57 mW) | sign-off power | recorded |
| DRC and LVS | clean | 0 markers over 590 rules (run release) and over 862 with the kit's extra rules (run record, same database); LVS 12 of 12 | sign-off drc, lvs | met (density not checked) |
| Logic cells at 3, 4 and 5 lanes | record (planned 27,000) | 45,073 / 53,626 / 53,626 at first synthesis, 54,994 now | runs/synth_lanes.rst, sign-off size | recorded |
| Outline | fixed at freeze from 54% start, 1.5:1 | core 1,880.64 x 1,254.96 um (1.499:1), die 1,913.28 x 1,285.20 um (2,458,947 um2, 1.489:1), 54.19% at start, 65.3% placed | sign-off goals and placement, floorplan check | met |

Open:

- Release 1.1: the ECO configuration is not signed off. Run eco_e's ECO database fails only the faults check,
  on the Liberty fault below, and no clean checkout has run the ECO to its end (signoff/pending,
  runs/eco_switches.rst). Its Liberty views move outside the `cfg_*` arcs, which `make eco-lib-compare` fails on:
  the ECO's detailed routing rips up and reroutes nets that the ECO did not touch (1,578 of the start's nets in
  eco_e, 63 of them clock nets), among them port wires (`dwell_slot[5]`'s input wire from 0.118 to 0.152 pF) and
  the clk_eq port's wire. Two attempts have missed this target: eco_e's, and holding the port and clock nets'
  wires during the ECO's routing (runs eco_f to eco_h), which left 189 or more Metal2 shorts at new cells' pins
  under held wires. The next attempt keeps new cells from under those wires.
- Global placement of every 1.0 build diverges after its second timing-driven step (GPL-0323 near iteration 410)
  and reverts to iteration 380 at an overflow of 0.175 (runs/global_place_divergence.rst). The proposed fix changes
  the 1.0 database, so it waits for the next full implementation.
- Byte-for-byte repeatability of 1.0: run rk, built beside two other 8-thread flows on 15 cores, routed a few wires
  differently from 8_2_eco on (same netlist) and still signed off; run rl, built beside one other, repeated run
  release byte for byte from 8_route to 9_final and signed off 1.0 again (runs/eco_switches.rst). rk's difference
  is not explained.
- Under a stricter reading of the kit's antenna deck (run `strict_antenna`), one net, `bank0.save_high[10]` into a
  scan-data pin, reads a cumulative ratio of 201.6 against 200; sign-off and the flow pass it. Not repaired.
- In shift mode the clk_eq tree's latest sink is at 2.702 ns at the slow corner. The clock report judges skew and
  insertion in func mode, where the requirements bound them; until commit 73b8408 it had applied them to shift
  mode too, on the typical SPEF (runs/release.rst).

Not covered, or covered only in part:

- Equivalence (sign-off equiv and rtl) is proved with scan_en = 0 only; the scan paths rest on the scan shift
  simulation.
- The bench does not toggle scan_clk, and does not reach the test-mode arm of the window clear mux; the scan
  shift simulation on the final netlist drives both.
- The bench writes registers during traffic only at symbol boundaries with the stream paused, not on the edges
  that bound a write's effect, and never to the context or entry of a pending switch (DR-20).
- Resets shorter than 50 ns, a reset pin changing inside a setup window and resets with a clock stopped are not
  simulated (doc/verification.rst).
- The clear-to-output arcs of the cleared registers are not timed; the SRAM enables take a synchronous reset,
  which is (DR-16).
- The FIFO has no register band (runs/closure.rst).
- The Liberty views carry no on-chip variation; sign-off's 5% derates take up to 0.34 ns of setup and 0.26 ns of
  hold slack from the ports in func mode at the slow corner (doc/integration.rst).
- The LEF gives each pin's antenna areas but no cumulative ratios from inside the block (ANTENNAMAXAREACAR), and the
  block has no diodes on its inputs, most of which end on a 0.1092 um2 gate: the chip must repair antennas on the
  nets into the block (doc/integration.rst, Antennas). The values were read by OpenROAD only.
- Run release left out the kit's extra DRC rules, as sign-off does at a release of over 10,000 cells; run record ran
  them on the same database (862 rules, 0 markers). Density was not checked in any run.
- The block is about twice the plan's size (a lane costs about 8,550 cells).
- Func setup at the slow corner has 0.061 ns of margin, and hold at the fast corner 0.045 ns (shift).

## Hand-off views

`make handoff` builds them from the final database into build/handoff; `make signoff` runs it first. Sizes from
run `release` (commit 73b8408):

| View | File in build/handoff | Size (bytes) |
|---|---|---|
| GDS, the kit's cells and SRAMs merged | gds/ikaite_eq.gds | 72,896,290 |
| LEF abstract with antenna values (committed as lef/ikaite_eq.lef) | lef/ikaite_eq.lef | 46,131 |
| Liberty, func slow / typ / fast (committed in lib/) | lib/ikaite_eq_func_{slow,typ,fast}.lib | 96,844 / 96,840 / 96,845 |
| Liberty, shift slow / fast (committed in lib/) | lib/ikaite_eq_shift_{slow,fast}.lib | 96,730 / 96,733 |
| Netlist for simulation and timing | netlist/ikaite_eq.v | 7,872,671 |
| Netlist with supply pins and physical cells, for LVS | netlist/ikaite_eq_lvs.v | 14,851,458 |
| SPEF, slow / typ / fast | spef/ikaite_eq_{slow,typ,fast}.spef | 66,732,183 / 66,732,180 / 66,732,183 |
| SDC, func and shift | sdc/ikaite_eq_{func,shift}.sdc | 55,519 / 53,592 |
| Hold-buffer report | hold_buffers.rpt | 369 |

The chip team's notes are doc/integration.rst: pins, clocks and their insertion, port budgets, resets, test
protocol, supply pins, hold buffers and what was not run.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d); only its verdict SIGNOFF PASS counts as
signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
the IHP SG13G2 kit in `$PDK_ROOT`, KLayout's Python module (`$PYTHON_EXE`) for the pictures, and Python 3 with
pytest for the model's tests.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), model tests, flow through global placement with its checks, early sign-off run, floorplan and SRAM fan-in checks on their bad cases, and the ECO configuration's function checks and model tests on the patched copy |
| `make place` | ORFS synthesis, then floorplan, scan flop replacement, power grid, SRAM register bands, global and detailed placement |
| `make timing-place` | slow-corner timing of the placed design in both modes, reports in build/flow/reports |
| `make check-floorplan`, `make check-sram-fanin` | hold the placed design to the floorplan and scan targets, and every clear in the SRAM inputs' fan-in to its own clock |
| `make gds` | the back end after placement, to build/flow/stages/9_final.gds |
| `make eco` | the routed ECO rounds, func then shift, on parasitics extracted as at sign-off, then the electrical ECO stage (slew and load by sizing) |
| `make signoff` | the flow to GDS, `make handoff`, the full `signoff` run, `make own-checks` and `make handoff-check`, then the same for the ECO (`make signoff-eco`) |
| `make own-checks` | scan shift, reset check, clock and hold reports, floorplan and SRAM fan-in checks on the final views |
| `make eco-source`, `make eco-synth`, `make eco-patch` | the patched copy of the sources, its synthesis, and the patch for the 1.0 database |
| `make eco-final`, `make eco-gds`, `make eco-handoff` | the ECO stages from the 1.0 database to build/eco/stages/9_final, its GDS and its views |
| `make signoff-eco`, `make eco-own-checks`, `make eco-handoff-check`, `make eco-lib-compare` | sign-off of the ECO configuration, the own checks and view checks on the ECO database, and its Liberty views against 1.0's |
| `make eco-switch-count`, `make eco-switch-count-bad` | SWITCHES through 65,537 switches on the patched RTL, and the same with a counter that wraps |
| `make handoff` | the hand-off views of the final database in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC, hold-buffer report) |
| `make handoff-views` | copies the built LEF and Liberty into lef/ and lib/, where the sign-off run compares them with the rebuilt ones |
| `make handoff-check`, `make handoff-check-bad` | times the block through each Liberty view against its flat timing, and tries the LEF under a chip grid, routes and antenna repair; the bad cases are a view written with three corners loaded and four broken LEFs |
| `make clock-report`, `make hold-report` | skew and insertion by clock and corner; hold buffers by cause |
| `make reset-xcheck`, `make scan-shift` | four-state reset check in Icarus; shift through every stitched chain |
| `make scan-shift-bad`, `make clock-report-bad`, `make hold-report-bad`, `make reset-xcheck-bad`, `make check-floorplan-bad`, `make check-sram-fanin-bad` | each own check on a bad case, which it must fail; the sign-off run plants the same cases as faults |
| `ODB=... SPEF=... openroad -exit -no_init scripts/sram_paths.tcl` | each SRAM's capture and access registers, their distance from its pins and its worst read and input paths |
| `make picture`, `make picture-routed` | layout pictures of the placed database and of the final GDS |
| `make lanes` | cell counts at three, four and five lanes |
| `python3 model/generate.py` | rewrites the bench's cases in tests/cases from the reference model |

Each flow stage saves its database under build/flow/stages and reruns only when its inputs' content changes.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, design review, verification plan, integration notes |
| rtl/ | the design, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | cases written by the generator, and the bad cases of the own checks |
| tests/faults/ | patches that the sign-off run plants as faults |
| lef/, lib/ | the committed hand-off views, generated by `make handoff` and copied by `make handoff-views`; lib/switches holds the Liberty views of the ECO database of run eco_e (`make eco-views`) |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS settings and the Tcl stages |
| scripts/ | floorplan and SRAM fan-in checks, SRAM path report, layout pictures, clock and hold reports, reset check, scan shift simulation, hand-off views and their check |
| eco/ | the ECO of release 1.1: patches to the sources and the ECO stages |
| signoff/ | sign-off configurations of 1.0 and of the ECO; `ikaite_eq.limits.toml` is the specification's locked limits |
| runs/ | table of runs, a record of each run that decided something, and signoff.csv, written by `signoff run --record` |
