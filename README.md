# Ikaite-EQ

Ikaite-EQ is the pilot-aided equalizer trainer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol cross from the 80 MHz front-end clock into the 137 MHz core through a two-clock FIFO and pass an
8-tap, half-symbol-spaced complex equalizer. On the SOSF and pilot fields the error against a local reference
drives an LMS update with a power-normalized step per tap, and at each dwell strobe the taps of the ending
context are saved to SRAM and those of the next one restored. The block is one flat level, `ikaite_eq`, in IHP
SG13G2 with six SRAM macros.

![Placed layout: four tap banks in the corners, the FIFO on the west edge, the plan SRAM under the north-east bank](doc/images/placed.png)

The picture is the placed database of run `place_operands` (cells blue, SRAMs yellow, TopMetal1 supply straps
red), made by `make picture`.

## Status

The RTL, the reference model, the testbench and the flow through detailed placement are complete and meet their
targets. The back end runs on to a routed database and a GDS (`make gds`: scan stitching, clock trees, repair in
both modes, global and detailed routing, an ECO round for each mode on the routed database, fill), but the design
is **not signed off**. The full `signoff` run has not yet been made on the current RTL; a run of its layout and
timing checks on the routed database of the previous RTL found setup -0.448 ns and hold -0.111 ns, SRAM pins over
their slew and capacitance limits, and a netlist that Yosys could not read. The flow changes for each are in, and
signoff/pending lists every open item. KLayout DRC and LVS, IR drop and power have never run.

**RTL freeze** is declared at commit f5668cb. From there on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The last change (f5668cb) came from the scan shift simulation: the
engine's flush register cleared 682 chain flops during shift.

The figures below come from commit 0f31820 (RTL as in ab584e0) unless a run says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lanes | 3 to 5 | 4 | sign-off bench, `FIGURE lanes` | met |
| Cycles per symbol | 4 at four lanes | 4.000 | sign-off bench, workload run | met |
| Tap-update loop | at most 20 cycles | 17 | sign-off bench, workload run | met |
| Strobe to restored taps in use | at most 8 cycles | 8 (worst of phases E = -4 to +4) | sign-off bench, switch_idle run | met |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` in `make ci`, on f5668cb | met |
| Mutants | 26 of 30, 14 of 20 in control | pass | `signoff --only mutants` in `make ci`, on f5668cb | met |
| Placed setup WNS on clk_eq, slow corner, both modes | at least -0.365 ns | func -0.03 ns, shift +27.53 ns | runs/place_operands.rst | met |
| Setup and hold at every corner after routing | 0 | func ECO round: setup +0.112 ns, hold +0.042 / +0.053 / +0.032 ns (slow / typ / fast) at the flow's copy of the sign-off extraction | build log of flow/eco.tcl (before its SRAM pin buffers) on the RTL of f5668cb, not judged by `signoff` | open |
| Scan shift through every chain | all 8 pass | 8 of 8 on the stitched placement | `make scan-shift` on f5668cb | final netlist not run |
| Hold buffers | under 8% of cell area | 1.16% (724 buffers) | runs/route_final.rst, previous RTL | not measured on this RTL |
| Clock skew and insertion, clk_eq slow corner | 0.6 ns and 2.7 ns | 0.403 ns and 2.600 ns (func) | runs/route_final.rst, previous RTL | not signed off |
| Static IR drop | under 3% per rail | not analysed | | open |
| Logic cells at 3, 4 and 5 lanes | record (planned 27,000) | 45,073 / 53,626 / 53,626 at first synthesis, 54,975 now | runs/synth_lanes.rst | recorded |
| Outline | 54% start, 1.5:1 | core 1,880.64 x 1,254.96 um, die 1,913.28 x 1,285.20 um | runs/place_operands.rst | corners layout |

The bench figures come from `signoff run signoff/ikaite_eq.toml --only
lock,design,bench,coverage,mutants,goals` on commit 50c6403, repeated with the same figures on f5668cb. The block has one level, so flat timing is the
level's own.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d); only its verdict SIGNOFF PASS counts as
signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
the IHP SG13G2 kit in `$PDK_ROOT`, KLayout's Python module (`$PYTHON_EXE`) for the picture, and Python 3 with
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
| tests/cases/ | cases written by the generator, and the floorplan check's bad case |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS settings and the Tcl stages |
| scripts/ | floorplan check, layout picture, clock and hold reports, reset check, scan shift simulation |
| signoff/ | sign-off configuration; `ikaite_eq.limits.toml` is the specification's locked limits |
| runs/ | table of runs and a record of each run that decided something |
