# Ikaite-EQ

Ikaite-EQ is the pilot-aided equalizer trainer of a DVB-S2X beam-hopping terminal demodulator. Samples at two
per symbol cross from the 80 MHz front-end clock into the 137 MHz core through a two-clock FIFO and pass an
8-tap, half-symbol-spaced complex equalizer. On the SOSF and pilot fields the error against a local reference
drives an LMS update with a power-normalized step per tap, and at each dwell strobe the taps of the ending
context are saved to SRAM and those of the next one restored. The block is one flat level, `ikaite_eq`, in IHP
SG13G2 with six SRAM macros.

![Routed layout: Metal2 to TopMetal1 over the six SRAMs, with the engine and the clock root in the crowded center column](doc/images/routed.png)

The picture is the final GDS of run `mends`, which run `release_1_1` rebuilt unchanged (Metal2 blue, Metal3 green,
Metal4 red, Metal5 purple, TopMetal1 grey, SRAM outlines yellow), made by `make picture-routed`. `make picture`
draws the placed database of the same run (doc/images/placed.png).

## Status

**Release 1.1 is commit 64becf8** (runs/releases.csv, runs/release_1_1.rst). It is a new implementation of the
whole block, from synthesis to GDS, of the sources with the switch read-back and two RTL mends. Run `release_1_1`,
one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit with build/ a link to an empty
folder, passed: **SIGNOFF PASS** from `signoff` version 1.6d, 32 checks passed and 2 not applicable (frozen: the
configuration freezes nothing; levels: no macro is a hardened block), `make own-checks` 7 of 7, `make
handoff-check` 5 views within 20 ps, the SWITCHES saturation bench, exit status 0. Run `mends`, the development
build of the same flow inputs, built the same database and passed sign-off with `--record` (SIGNOFF PASS, 31 passed,
862 DRC rules with the kit's extra ones, 0 markers), which wrote runs/signoff.csv.

What changed since release 1.0 (commit 73b8408):

- `STATUS[17:10]` and `SWITCHES` (0x0D) read back the plan entry of the live dwell and the number of switches that
  loaded the live taps (interface specification, Switch read-back).
- A switch still pending when a flush reaches the engine loads at the first symbol of the new stream (interface
  specification, Switch position).
- At every lane count each tap update commits with its own symbol's train bit and is dropped at a swap. Three lanes
  needed a mend for taps 0, 3 and 6; the four- and five-lane logic is unchanged. `make bench-lanes3` runs the
  bench's training run at three lanes.
- The interface specification gives the edges at which a fresh start reads `INIT_TAP` and `INIT_POWER` by lane
  position, the retry of a plan access that a strobe displaces, and other edges and outcomes that it lacked.

The ECO that adds the read-back to the routed 1.0 database (eco/, scripts/eco/, signoff/ikaite_eq_switches.toml,
runs/eco_switches.rst) is not used by this layout and was never signed off. It stays in the tree, outside the build
and CI, and runs at commit 774e91b.

**RTL freeze** is declared at commit f5668cb. The RTL changes since then are the two for review rows DR-16 and DR-17
(every reset asserts and releases on an edge of its own clock, with a minimum reset length of 50 ns, and the step
shift floors the power estimate's leading one at `INIT_POWER[19:16]`), and the three of release 1.1 above.

The flow repeats. Each OpenROAD stage runs under `setarch -R` with a fixed environment (Makefile, `STAGE_ENV`), from
a checkout whose path has the same length. Runs `release_1_1` and `mends` built the same database byte for byte,
from synthesis to 9_final (GDS apart from its date fields), except for the bytes of 8_1_global_route.odb, which
differ at every build while the next stage is equal again. Where the host refuses `setarch -R`, the stages run
without it and need not repeat.

The block has one level, so flat timing is the level's own. Figures below come from run `release_1_1` unless the
source says otherwise. Its database equals that of run `mends`, so the sign-off figures are those of both.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lanes | 3 to 5 | 4; the training run also passes at three lanes | sign-off bench and goals, `make bench-lanes3` | met |
| Cycles per symbol | 4 at four lanes | 4.000 (excess 0) | sign-off bench, workload run | met |
| Tap-update loop | at most 20 cycles | 17 | sign-off bench, workload run | met |
| Strobe to restored taps in use | at most 8 cycles | 8 (worst of phases E = -4 to +4) | sign-off bench, switch_idle run | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 97.84% of branches | sign-off coverage; also in `make ci` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 | sign-off mutants; also in `make ci` | met |
| Gate-level simulation | every run from random starts | 24 of 24 (synthesized and final netlists, seeds 1 to 3 and all ones) | sign-off gatesim | met |
| Setup, both modes, every corner | WNS 0, TNS 0 | func +0.028 / +1.700 / +1.967 ns, shift +24.015 / +27.246 / +29.012 ns (slow / typ / fast), TNS 0 | sign-off slack | met |
| Hold, both modes, every corner | WNS 0, TNS 0 | func +0.159 / +0.097 / +0.046 ns, shift +0.159 / +0.097 / +0.046 ns, TNS 0 | sign-off slack | met |
| Port skew | 0.5 ns func, 1.2 ns shift | 0.124 ns func, 0.199 ns shift (slow) | sign-off clocks | met |
| Clock skew and insertion, both functional clocks, every corner | 0.6 ns and 2.7 ns | clk_eq 0.392 ns and 2.516 ns, clk_fe 0.032 ns and 1.084 ns (func, slow); shift mode reported only, clk_eq insertion 2.579 ns (slow) | scripts/clock_report.py on each corner's SPEF, `make own-checks` | met |
| Clock-pin slew at typ | 150 ps | 71.6 ps (sign-off); 124 ps with SRAM clock pins (clock report) | sign-off clocks | met |
| Slew and load | Liberty and SRAM limits | none over; closest SRAM A_DIN[27] of the plan 0.504 ns (limit 0.595), A_DOUT[26] of bank 3 50.7 fF (limit 64) | sign-off electrical | met |
| Scan shift through every chain | all 8 pass | 8 of 8 (5,952 flops) on the final database | `make own-checks` | met |
| No control output unknown after reset | none | none, on the RTL and the final netlist | `make own-checks` | met |
| SRAM fan-in clears on their own clock | every clear | 5,083 live clears over 5,776 registers | `make own-checks` | met |
| Hand-off views against the layout | 20 ps | worst 0.015 ns over five views | `make handoff-check` | met |
| Hold buffers | under 8% of cell area | 1.27% (797: crossing 4, macro pin 628, scan 129, other 36) | scripts/hold_report.tcl | met |
| Static IR drop | under 3% per rail | 0.152% (1.82 mV, VDD); VSS 0.133% | sign-off ir | met |
| Power | record | 90.48 mW at typ on the workload run (clock 32.33 mW) | sign-off power | recorded |
| DRC and LVS | clean | 0 markers over 590 rules (run release_1_1) and over 862 with the kit's extra rules (run mends, same database); LVS 12 of 12 | sign-off drc, lvs | met (density not checked) |
| Logic cells at 3, 4 and 5 lanes | record (planned 27,000) | 45,073 / 53,626 / 53,626 at first synthesis of 1.0, 55,223 now | runs/synth_lanes.rst, sign-off size | recorded |
| Outline | fixed at freeze from 54% start, 1.5:1 | core 1,880.64 x 1,254.96 um (1.499:1), die 1,913.28 x 1,285.20 um (2,458,947 um2, 1.489:1), 54.13% at start, 65.3% placed | sign-off goals and placement, floorplan check | met |

Open:

- Global placement still diverges after its second timing-driven step (GPL-0323) and reverts, in this build to
  iteration 388 at an overflow of 0.157 (runs/global_place_divergence.rst). Its cause is read, but no fix is in
  the flow: this implementation laid out the read-back and the two mends and changed nothing else.
- Byte-for-byte repeatability: run rk of 1.0, built beside two other 8-thread flows on 15 cores, routed a few
  wires differently from 8_2_eco on (same netlist) and still signed off (runs/eco_switches.rst). That difference
  is not explained. Runs `mends` and `release_1_1` ran beside other work and agree byte for byte.
- Func setup at the slow corner has 0.028 ns of margin (`dwell.switch_position[1]` to the regressor window's
  clock gate), and hold at the fast corner 0.046 ns.
- Four hold buffers sit on the FIFO's write pointer (`fifo.write_gray[5]` to `[8]`) ahead of the first stage of
  its clk_eq synchronizer, where release 1.0 had none. In shift mode scan_clk clocks both sides, and shift.sdc
  has no crossing exceptions, so the flow repairs hold there. The hold report counts them as crossing, since the
  two registers are in different functional domains. In func mode the pointer keeps its 7.0 ns bound, which
  sign-off's slack check passes.

Not covered, or covered only in part:

- Equivalence (sign-off equiv and rtl) is proved with scan_en = 0 only; the scan paths rest on the scan shift
  simulation.
- The bench does not toggle scan_clk, and does not reach the test-mode arm of the window clear mux; the scan
  shift simulation on the final netlist drives both.
- The bench writes registers during traffic only at symbol boundaries with the stream paused, not on the edges
  that bound a write's effect, and never to the context or entry of a pending switch (DR-20).
- Resets shorter than 50 ns, a reset pin changing inside a setup window and resets with a clock stopped are not
  simulated (doc/verification.rst). A strobe dropped by `eq_rst_n` while pending is covered by a model test only.
- Only the training run is built at three lanes in CI. All twelve runs passed at three, four and five lanes once,
  on the sources of commit eef8995 (doc/verification.rst), and no layout was made at three or five lanes.
- The clear-to-output arcs of the cleared registers are not timed; the SRAM enables take a synchronous reset,
  which is (DR-16).
- The FIFO has no register band (runs/closure.rst).
- The Liberty views carry no on-chip variation; sign-off's 5% derates take up to 0.34 ns of setup and 0.26 ns of
  hold slack from the ports in func mode at the slow corner (doc/integration.rst).
- The LEF gives each pin's antenna areas but no cumulative ratios from inside the block (ANTENNAMAXAREACAR), and the
  block has no diodes on its inputs, most of which end on a 0.1092 um2 gate: the chip must repair antennas on the
  nets into the block (doc/integration.rst, Antennas). The values were read by OpenROAD only.
- Run release_1_1 left out the kit's extra DRC rules, as sign-off does at a release of over 10,000 cells; run mends
  ran them on the same database (862 rules, 0 markers). Density was not checked in any run.
- The block is about twice the plan's size (a lane costs about 8,550 cells).

## Hand-off views

`make handoff` builds them from the final database into build/handoff; `make signoff` runs it first. Sizes from
run `mends`, whose views run `release_1_1` rebuilt:

| View | File in build/handoff | Size (bytes) |
|---|---|---|
| GDS, the kit's cells and SRAMs merged | gds/ikaite_eq.gds | 72,622,902 |
| LEF abstract with antenna values (committed as lef/ikaite_eq.lef) | lef/ikaite_eq.lef | 46,276 |
| Liberty, func slow / typ / fast (committed in lib/) | lib/ikaite_eq_func_{slow,typ,fast}.lib | 96,888 / 96,882 / 96,883 |
| Liberty, shift slow / fast (committed in lib/) | lib/ikaite_eq_shift_{slow,fast}.lib | 96,700 / 96,714 |
| Netlist for simulation and timing | netlist/ikaite_eq.v | 7,906,105 |
| Netlist with supply pins and physical cells, for LVS | netlist/ikaite_eq_lvs.v | 14,913,662 |
| SPEF, slow / typ / fast | spef/ikaite_eq_{slow,typ,fast}.spef | 66,390,101 / 66,390,098 / 66,390,101 |
| SDC, func and shift | sdc/ikaite_eq_{func,shift}.sdc | 57,339 / 55,056 |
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
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), model tests, the SWITCHES saturation bench and the three-lane training run with their bad cases, flow through global placement with its checks, early sign-off run, floorplan and SRAM fan-in checks on their bad cases |
| `make place` | ORFS synthesis, then floorplan, scan flop replacement, power grid, SRAM register bands, global and detailed placement |
| `make timing-place` | slow-corner timing of the placed design in both modes, reports in build/flow/reports |
| `make check-floorplan`, `make check-sram-fanin` | hold the placed design to the floorplan and scan targets, and every clear in the SRAM inputs' fan-in to its own clock |
| `make gds` | the back end after placement, to build/flow/stages/9_final.gds |
| `make eco` | the routed ECO rounds, func then shift, on parasitics extracted as at sign-off, then the electrical ECO stage (slew and load by sizing) |
| `make signoff` | the flow to GDS, `make handoff`, the full `signoff` run, `make own-checks`, `make handoff-check` and `make switch-count` |
| `make own-checks` | scan shift, reset check, clock and hold reports, floorplan and SRAM fan-in checks on the final views |
| `make switch-count`, `make switch-count-bad` | SWITCHES through 65,537 switches on the RTL, and the same with a counter that wraps |
| `make bench-lanes3`, `make bench-lanes3-bad` | the bench's training run built at three lanes (scripts/bench_lanes.sh), and the same with the commit of taps 0, 3 and 6 gated by the previous symbol |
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
| lef/, lib/ | the committed hand-off views, generated by `make handoff` and copied by `make handoff-views` |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS settings and the Tcl stages |
| scripts/ | floorplan and SRAM fan-in checks, SRAM path report, layout pictures, clock and hold reports, reset check, scan shift simulation, hand-off views and their check |
| eco/ | the ECO that added the switch read-back to the 1.0 database, outside the build; it runs at commit 774e91b |
| signoff/ | sign-off configuration, and that of the ECO (`ikaite_eq_switches.toml`, commit 774e91b); `ikaite_eq.limits.toml` is the specification's locked limits |
| runs/ | table of runs, a record of each run that decided something, and signoff.csv, written by `signoff run --record` |
