# Ikaite-EQ

Ikaite-EQ is the pilot-aided equalizer trainer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol cross from the 80 MHz front-end clock into the 137 MHz core through a two-clock FIFO and pass an
8-tap, half-symbol-spaced complex equalizer. On the SOSF and pilot fields the error against a local reference
drives an LMS update with a power-normalized step per tap, and at each dwell strobe the taps of the ending
context are saved to SRAM and those of the next one restored. The block is one flat level, `ikaite_eq`, in IHP
SG13G2 with six SRAM macros.

![Routed layout: Metal2 to TopMetal1 over the six SRAMs, with the engine and the clock root in the crowded center column](doc/images/routed.png)

The picture is the final GDS of run `signoff_full` (Metal2 blue, Metal3 green, Metal4 red, Metal5 purple,
TopMetal1 grey, SRAM outlines yellow), made by `make picture-routed`. `make picture` draws the placed database
(doc/images/placed.png, run `place_operands`).

## Status

The design is **signed off**: `make signoff` on commit a70fe05 built the flow to GDS and `signoff` (version
1.6d) returned **SIGNOFF PASS** with every check, in the func and shift modes at the slow, typical and fast
corners (29 checks passed; frozen, rebuilt, levels, faults and record not applicable). The project's own checks
on the final views passed as well (6 of 6). runs/signoff_full.rst records the run, its worst paths and its
figures; signoff/pending is empty.

**RTL freeze** is declared at commit f5668cb. From there on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The last change (f5668cb) came from the scan shift simulation: the
engine's flush register cleared 682 chain flops during shift.

The block has one level, so flat timing is the level's own. Figures below come from run `signoff_full` unless
the source says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lanes | 3 to 5 | 4 | sign-off bench and goals | met |
| Cycles per symbol | 4 at four lanes | 4.000 (excess 0) | sign-off bench, workload run | met |
| Tap-update loop | at most 20 cycles | 17 | sign-off bench, workload run | met |
| Strobe to restored taps in use | at most 8 cycles | 8 (worst of phases E = -4 to +4) | sign-off bench, switch_idle run | met |
| Coverage | 90% of lines and branches | 99.7% lines, 97.8% branches | sign-off coverage; also in `make ci` | met |
| Mutants | 26 of 30, 14 of 20 in control | 100%, 100% in control | sign-off mutants; also in `make ci` | met |
| Setup, both modes, every corner | WNS 0, TNS 0 | func +0.045 / +1.836 / +2.551 ns, shift +24.712 / +27.653 / +29.250 ns (slow / typ / fast), TNS 0 | sign-off slack | met |
| Hold, both modes, every corner | WNS 0, TNS 0 | func +0.159 / +0.099 / +0.042 ns, shift +0.159 / +0.095 / +0.042 ns, TNS 0 | sign-off slack | met |
| Port skew | 0.5 ns func, 1.2 ns shift | 0.093 ns (clk_eq, slow), 0.261 ns (scan_clk, slow) | sign-off clocks | met |
| Clock skew and insertion, every clock, mode and corner | 0.6 ns and 2.7 ns | clk_eq 0.422 ns and 2.434 ns func, 2.509 ns shift; clk_fe 0.045 ns and 2.161 ns shift (slow, worst) | scripts/clock_report.py on the final SPEF | met |
| Clock-pin slew at typ | 150 ps | 107 ps | sign-off clocks | met |
| SRAM pin slew and load | 0.595 ns, 64 fF | 0.497 ns, 54.2 fF (slow) | sign-off electrical | met |
| Scan shift through every chain | all 8 pass | 8 of 8 (5,901 flops) on the final database | `make own-checks` | met |
| No control output unknown after reset | none | none, on the RTL and the final netlist | `make own-checks` | met |
| Hold buffers | under 8% of cell area | 1.06% (664: crossing 9, macro pin 542, scan 100, other 13) | scripts/hold_report.tcl | met |
| Static IR drop | under 3% per rail | VDD 0.172% (2.06 mV), VSS 0.153% | sign-off ir | met |
| Power | record | 89.97 mW at typ on the workload run (clock 32.6 mW) | sign-off power | recorded |
| DRC and LVS | clean | 0 markers of 862 KLayout rules; LVS 12 of 12 | sign-off drc, lvs | met |
| Logic cells at 3, 4 and 5 lanes | record (planned 27,000) | 45,073 / 53,626 / 53,626 at first synthesis, 54,979 now | runs/synth_lanes.rst, sign-off size | recorded |
| Outline | 54% start, 1.5:1 | core 1,880.64 x 1,254.96 um, die 1,913.28 x 1,285.20 um (2,458,947 um2), 53.94% at start, 65.2% placed | sign-off placement, floorplan check | corners layout |

Not covered, or covered only in part:

- Equivalence (sign-off equiv and rtl) is proved with scan_en = 0 only; the scan paths rest on the scan shift
  simulation.
- The bench does not toggle scan_clk, and does not reach the test-mode arm of the window clear mux; the scan
  shift simulation on the final netlist drives both.
- The bench skips the outputs before the first restored symbol in segments that follow fe_rst_n alone, and
  writes no register during traffic (the specification leaves the symbol at which such a write takes effect
  open).
- The block is about twice the plan's size (a lane costs about 8,550 cells).
- Func hold at the fast corner has 0.042 ns of margin, and func setup at the slow corner 0.045 ns.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d); only its verdict SIGNOFF PASS counts as
signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
the IHP SG13G2 kit in `$PDK_ROOT`, KLayout's Python module (`$PYTHON_EXE`) for the pictures, and Python 3 with
pytest for the model's tests.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (bench, coverage, mutants, goals), model tests, flow through global placement with its checks, early sign-off run, floorplan check on a bad case |
| `make place` | ORFS synthesis, then floorplan, scan flop replacement, power grid, global and detailed placement |
| `make timing-place` | slow-corner timing of the placed design in both modes, reports in build/flow/reports |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make gds` | the back end after placement, to build/flow/stages/9_final.gds |
| `make eco` | the routed ECO rounds, func then shift, on parasitics extracted as at sign-off |
| `make signoff` | the flow to GDS, the full `signoff` run, then `make own-checks` |
| `make own-checks` | scan shift, reset check, clock and hold reports and floorplan check on the final views |
| `make clock-report`, `make hold-report` | skew and insertion by clock and corner; hold buffers by cause |
| `make reset-xcheck`, `make scan-shift` | four-state reset check in Icarus; shift through every stitched chain |
| `make scan-shift-bad`, `make clock-report-bad`, `make hold-report-bad`, `make reset-xcheck-bad`, `make check-floorplan-bad` | each own check on a bad case, which it must fail |
| `make picture`, `make picture-routed` | layout pictures of the placed database and of the final GDS |
| `make lanes` | cell counts at three, four and five lanes |
| `python3 model/generate.py` | rewrites the bench's cases in tests/cases from the reference model |

Each flow stage saves its database under build/flow/stages and reruns only when its inputs' content changes.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, design review, integration notes |
| rtl/ | the design, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | cases written by the generator, and the bad cases of the own checks |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS settings and the Tcl stages |
| scripts/ | floorplan check, layout pictures, clock and hold reports, reset check, scan shift simulation |
| signoff/ | sign-off configuration; `ikaite_eq.limits.toml` is the specification's locked limits |
| runs/ | table of runs, a record of each run that decided something, and signoff.csv, written by `signoff run --record` |
