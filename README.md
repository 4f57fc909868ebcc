# Ikaite-EQ

Ikaite-EQ is the pilot-aided equalizer trainer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol cross from the 80 MHz front-end clock into the 137 MHz core through a two-clock FIFO and pass an
8-tap, half-symbol-spaced complex equalizer. On the SOSF and pilot fields the error against a local reference
drives an LMS update with a power-normalized step per tap, and at each dwell strobe the taps of the ending
context are saved to SRAM and those of the next one restored. The block is one flat level, `ikaite_eq`, in IHP
SG13G2 with six SRAM macros.

![Routed layout: Metal2 to TopMetal1 over the six SRAMs, with the engine and the clock root in the crowded center column](doc/images/routed.png)

The picture is the final GDS of run `closure` (Metal2 blue, Metal3 green, Metal4 red, Metal5 purple,
TopMetal1 grey, SRAM outlines yellow), made by `make picture-routed`. `make picture` draws the placed database
(doc/images/placed.png, run `place_operands`).

## Status

The design is **not signed off** at present. Run `closure` (runs/closure.rst) built the flow to GDS from a clean
checkout on commit 1e444a1 and ran `signoff` (version 1.6d) on commit ddd729f with every check in the func and
shift modes at the slow, typical and fast corners: **SIGNOFF FAIL**, 28 checks passed, failed gatesim and
electrical. The project's own checks (7 of 7) and the check of the hand-off views against the layout passed on
the same database.

- electrical: five pins exceed the 300 fF load limit at the slow corner (worst 352.8 fF), one at typ. They are
  listed in signoff/pending until an ECO round repairs them.
- gatesim: from random and all-ones start states the bench took a symbol and an answer byte in the two edges
  before the power-on reset acts, which the interface specification leaves free. The bench now waits for the
  reset to act; `signoff run --only design,bench,gatesim` on the
  same database then passed gatesim, 24 of 24 items. A whole run with that bench is still to come.
- The release run (`--release`) has not run yet: the command refuses it together with `--record`.

The last signed-off run is `signoff_full` on commit a70fe05 (runs/signoff_full.rst), before the changes below.

**RTL freeze** is declared at commit f5668cb. Two RTL changes followed, each for a review row (doc/design_review.rst):
every reset now asserts and releases on an edge of its own clock (DR-16, minimum reset length 50 ns), and the
step shift floors the power estimate's leading one at `INIT_POWER[19:16]` (DR-17).

The block has one level, so flat timing is the level's own. Figures below come from run `closure` unless the
source says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lanes | 3 to 5 | 4 | sign-off bench and goals | met |
| Cycles per symbol | 4 at four lanes | 4.000 (excess 0) | sign-off bench, workload run | met |
| Tap-update loop | at most 20 cycles | 17 | sign-off bench, workload run | met |
| Strobe to restored taps in use | at most 8 cycles | 8 (worst of phases E = -4 to +4) | sign-off bench, switch_idle run | met |
| Coverage | 90% of lines and branches | passed | sign-off coverage; also in `make ci` | met |
| Mutants | 26 of 30, 14 of 20 in control | passed | sign-off mutants; also in `make ci` | met |
| Gate-level simulation | every run from random starts | failed in run closure on the bench's power-on window; 24 of 24 with the corrected bench (`--only design,bench,gatesim`) | sign-off gatesim | met in a partial run |
| Setup, both modes, every corner | WNS 0, TNS 0 | func +0.023 / +1.688 / +2.019 ns, shift +24.016 / +27.160 / +28.915 ns (slow / typ / fast), TNS 0 | sign-off slack | met |
| Hold, both modes, every corner | WNS 0, TNS 0 | func and shift +0.187 / +0.104 / +0.038 ns, TNS 0 | sign-off slack | met |
| Port skew | 0.5 ns func, 1.2 ns shift | 0.188 ns | sign-off clocks | met |
| Clock skew and insertion, every clock, mode and corner | 0.6 ns and 2.7 ns | clk_eq 0.452 ns and 2.562 ns func, 2.625 ns shift; clk_fe 0.031 ns and 2.437 ns shift (slow, worst) | scripts/clock_report.py on the final SPEF | met |
| Clock-pin slew at typ | 150 ps | 91 ps | sign-off clocks | met |
| Slew and load | Liberty and SRAM limits | 5 pins over 300 fF at slow (worst 352.8 fF), 1 at typ | sign-off electrical | open, in signoff/pending |
| Scan shift through every chain | all 8 pass | 8 of 8 (5,920 flops) on the final database | `make own-checks` | met |
| No control output unknown after reset | none | none, on the RTL and the final netlist | `make own-checks` | met |
| SRAM fan-in clears on their own clock | every clear | 5,051 live clears over 5,744 registers | `make own-checks` | met |
| Hand-off views against the layout | 20 ps | worst 0.014 ns over five views | `make handoff-check` | met |
| Hold buffers | under 8% of cell area | 1.11% (690: crossing 0, macro pin 585, scan 91, other 14) | scripts/hold_report.tcl | met |
| Static IR drop | under 3% per rail | 0.174% (2.09 mV) | sign-off ir | met |
| Power | record | 91.05 mW at typ on the workload run (clock 32.9 mW) | sign-off power | recorded |
| DRC and LVS | clean | 0 markers; LVS 12 of 12 | sign-off drc, lvs | met |
| Logic cells at 3, 4 and 5 lanes | record (planned 27,000) | 45,073 / 53,626 / 53,626 at first synthesis, 54,994 now | runs/synth_lanes.rst, sign-off size | recorded |
| Outline | fixed at freeze from 54% start, 1.5:1 | core 1,880.64 x 1,254.96 um (1.499:1), die 1,913.28 x 1,285.20 um (2,458,947 um2, 1.489:1), 54.19% at start, 65.1% placed | sign-off goals and placement, floorplan check | met |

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
- The FIFO has no register band: its read path is +1.094 ns at the slow corner (runs/closure.rst).
- The Liberty views carry no on-chip variation; sign-off's 5% derates take up to 0.33 ns of setup and 0.25 ns of
  hold slack from the ports (doc/integration.rst). The integration notes' figures still come from run
  signoff_full.
- The block is about twice the plan's size (a lane costs about 8,550 cells).
- Func setup at the slow corner has 0.023 ns of margin, and hold at the fast corner 0.038 ns.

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
| `make eco` | the routed ECO rounds, func then shift, on parasitics extracted as at sign-off |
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
