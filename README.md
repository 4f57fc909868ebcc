# Ikaite-EQ

Ikaite-EQ is the pilot-aided equalizer trainer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol cross from the 80 MHz front-end clock into the 137 MHz core through a two-clock FIFO and pass an
8-tap, half-symbol-spaced complex equalizer. On the SOSF and pilot fields the error against a local reference
drives an LMS update with a power-normalized step per tap, and at each dwell strobe the taps of the ending
context are saved to SRAM and those of the next one restored. The block is one flat level, `ikaite_eq`, in IHP
SG13G2 with six SRAM macros.

![Routed layout: Metal2 to TopMetal1 over the six SRAMs, with the engine and the clock root in the crowded center column](doc/images/routed.png)

The picture is the final GDS of run `release` (Metal2 blue, Metal3 green, Metal4 red, Metal5 purple,
TopMetal1 grey, SRAM outlines yellow), made by `make picture-routed`. `make picture` draws the placed database
(doc/images/placed.png, run `place_operands`).

## Status

**Release 1.0 is commit 096db29.** On that commit `make signoff SIGNOFF_ARGS=--release` ran `make handoff`, the
sign-off command `signoff` (version 1.6d) with `--release`, every check in the func and shift modes at the slow,
typical and fast corners, then `make own-checks` and `make handoff-check`, and passed: **SIGNOFF PASS** (run
`release`, runs/release.rst), 32 checks passed and 2 not applicable (frozen: the configuration freezes nothing;
levels: no macro is a hardened block), the project's own checks 7 of 7, the views within 20 ps of the layout.
`signoff run --record` on the same database (run `release_record`, SIGNOFF PASS, 31 passed, with the kit's extra
DRC rules that the release run leaves out) wrote runs/signoff.csv.

The release database was **not** built by one `make signoff` from a clean checkout, which a release asks for. A
clean checkout of bf4a595 built it through detailed routing; the ECO rounds of 57c868c and the electrical ECO stage
of d658501 then ran in the same build, since stages rerun when their inputs' content changes; the Liberty views of
that database were committed as 096db29, and the passing run followed in the same build. The flow does not yet
repeat from run to run: two global placements from one database differ unless address-space randomization is off
(`setarch -R`), so a second clean build would place differently, and its Liberty views need not match the committed
ones within sign-off's 0.5 ps or 1% (how far placement alone moves them was not measured). The open step is in
signoff/pending and under "Open" below.

**RTL freeze** is declared at commit f5668cb. Two RTL changes followed, each for a review row (doc/design_review.rst):
every reset now asserts and releases on an edge of its own clock (DR-16, minimum reset length 50 ns), and the
step shift floors the power estimate's leading one at `INIT_POWER[19:16]` (DR-17).

The block has one level, so flat timing is the level's own. Figures below come from run `release` unless the
source says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lanes | 3 to 5 | 4 | sign-off bench and goals | met |
| Cycles per symbol | 4 at four lanes | 4.000 (excess 0) | sign-off bench, workload run | met |
| Tap-update loop | at most 20 cycles | 17 | sign-off bench, workload run | met |
| Strobe to restored taps in use | at most 8 cycles | 8 (worst of phases E = -4 to +4) | sign-off bench, switch_idle run | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 97.78% of branches | sign-off coverage; also in `make ci` | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% | sign-off mutants; also in `make ci` | met |
| Gate-level simulation | every run from random starts | 24 of 24 (synthesized and final netlists, seeds 1 to 3 and all ones) | sign-off gatesim | met |
| Setup, both modes, every corner | WNS 0, TNS 0 | func +0.075 / +1.755 / +1.996 ns, shift +24.219 / +27.246 / +28.976 ns (slow / typ / fast), TNS 0 | sign-off slack | met |
| Hold, both modes, every corner | WNS 0, TNS 0 | func +0.169 / +0.113 / +0.050 ns, shift +0.169 / +0.113 / +0.050 ns, TNS 0 | sign-off slack | met |
| Port skew | 0.5 ns func, 1.2 ns shift | 0.109 ns func, 0.183 ns shift (slow) | sign-off clocks | met |
| Clock skew and insertion, every clock, mode and corner | 0.6 ns and 2.7 ns | clk_eq 0.486 ns and 2.594 ns func, 2.639 ns shift; clk_fe 0.029 ns and 2.392 ns shift (slow, worst) | scripts/clock_report.py on the final SPEF | met |
| Clock-pin slew at typ | 150 ps | 115 ps | sign-off clocks | met |
| Slew and load | Liberty and SRAM limits | none over; closest SRAM A_DIN[9] 0.501 ns (limit 0.595), A_DOUT[21] 58.0 fF (limit 64) | sign-off electrical | met |
| Scan shift through every chain | all 8 pass | 8 of 8 (5,920 flops) on the final database | `make own-checks` | met |
| No control output unknown after reset | none | none, on the RTL and the final netlist | `make own-checks` | met |
| SRAM fan-in clears on their own clock | every clear | 5,051 live clears over 5,744 registers | `make own-checks` | met |
| Hand-off views against the layout | 20 ps | worst 0.016 ns over five views | `make handoff-check` | met |
| Hold buffers | under 8% of cell area | 1.25% (785: crossing 0, macro pin 586, scan 153, other 46) | scripts/hold_report.tcl | met |
| Static IR drop | under 3% per rail | 0.131% (1.57 mV) | sign-off ir | met |
| Power | record | 90.96 mW at typ on the workload run (clock 32.6 mW) | sign-off power | recorded |
| DRC and LVS | clean | 0 markers over 590 rules (862 with the kit's extra rules in run release_record); LVS 12 of 12 | sign-off drc, lvs | met (density not checked) |
| Logic cells at 3, 4 and 5 lanes | record (planned 27,000) | 45,073 / 53,626 / 53,626 at first synthesis, 54,994 now | runs/synth_lanes.rst, sign-off size | recorded |
| Outline | fixed at freeze from 54% start, 1.5:1 | core 1,880.64 x 1,254.96 um (1.499:1), die 1,913.28 x 1,285.20 um (2,458,947 um2, 1.489:1), 54.19% at start, 65.3% placed | sign-off goals and placement, floorplan check | met |

Open:

- Release from one clean checkout: the flow must repeat from run to run first (global placement under `setarch -R`,
  then two clean builds compared), so that the committed views match a clean rebuild. Listed in signoff/pending.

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
- The Liberty views carry no on-chip variation; sign-off's 5% derates take up to 0.35 ns of setup and 0.32 ns of
  hold slack from the ports (doc/integration.rst).
- The release run left out the kit's extra DRC rules (over 10,000 cells); run release_record ran them. Density was
  not checked in either.
- The block is about twice the plan's size (a lane costs about 8,550 cells).
- Func setup at the slow corner has 0.075 ns of margin, and hold at the fast corner 0.050 ns.

## Hand-off views

`make handoff` builds them from the final database into build/handoff; `make signoff` runs it first. Sizes from
run `release`:

| View | File in build/handoff | Size (bytes) |
|---|---|---|
| GDS, the kit's cells and SRAMs merged | gds/ikaite_eq.gds | 73,022,126 |
| LEF abstract (committed as lef/ikaite_eq.lef) | lef/ikaite_eq.lef | 23,001 |
| Liberty, func slow / typ / fast (committed in lib/) | lib/ikaite_eq_func_{slow,typ,fast}.lib | 96,873 / 96,870 / 96,877 |
| Liberty, shift slow / fast (committed in lib/) | lib/ikaite_eq_shift_{slow,fast}.lib | 96,707 / 96,712 |
| Netlist for simulation and timing | netlist/ikaite_eq.v | 7,892,754 |
| Netlist with supply pins and physical cells, for LVS | netlist/ikaite_eq_lvs.v | 14,880,972 |
| SPEF, slow / typ / fast | spef/ikaite_eq_{slow,typ,fast}.spef | 67,005,162 / 67,005,159 / 67,005,162 |
| SDC, func and shift | sdc/ikaite_eq_{func,shift}.sdc | 58,219 / 57,496 |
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
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), model tests, flow through global placement with its checks, early sign-off run, floorplan and SRAM fan-in checks on their bad cases |
| `make place` | ORFS synthesis, then floorplan, scan flop replacement, power grid, SRAM register bands, global and detailed placement |
| `make timing-place` | slow-corner timing of the placed design in both modes, reports in build/flow/reports |
| `make check-floorplan`, `make check-sram-fanin` | hold the placed design to the floorplan and scan targets, and every clear in the SRAM inputs' fan-in to its own clock |
| `make gds` | the back end after placement, to build/flow/stages/9_final.gds |
| `make eco` | the routed ECO rounds, func then shift, on parasitics extracted as at sign-off, then the electrical ECO stage (slew and load by sizing) |
| `make signoff` | the flow to GDS, `make handoff`, the full `signoff` run, `make own-checks` and `make handoff-check` |
| `make own-checks` | scan shift, reset check, clock and hold reports, floorplan and SRAM fan-in checks on the final views |
| `make handoff` | the hand-off views of the final database in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC, hold-buffer report) |
| `make handoff-views` | copies the built LEF and Liberty into lef/ and lib/, where the sign-off run compares them with the rebuilt ones |
| `make handoff-check`, `make handoff-check-bad` | times the block through each Liberty view against its flat timing; the bad case is a view written with three corners loaded |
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
| lef/, lib/ | the committed hand-off views, generated by `make handoff` and copied by `make handoff-views` |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS settings and the Tcl stages |
| scripts/ | floorplan and SRAM fan-in checks, SRAM path report, layout pictures, clock and hold reports, reset check, scan shift simulation, hand-off views and their check |
| signoff/ | sign-off configuration; `ikaite_eq.limits.toml` is the specification's locked limits |
| runs/ | table of runs, a record of each run that decided something, and signoff.csv, written by `signoff run --record` |
