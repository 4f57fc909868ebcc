include = "signoff/ikaite_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/ikaite_eq/base/1_2_yosys.v"
odb = "build/flow/stages/9_final.odb"
gds = "build/flow/stages/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORTS OUTSIDE THE SPECIFICATION'S TABLE
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_clk"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20

# SHIFT MODE
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dwell_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["fifo.write_gray", "fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["eq_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["eq_rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are bypassed and the tester drives both resets with the other pins"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["smp_tdata[0]", "smp_tdata[1]", "smp_tdata[2]", "smp_tdata[16]", "smp_tdata[17]", "smp_tdata[18]"]
reason = "the sample rounding (x + 8) >>> 4 of the interface specification, section Sample stream, cannot depend on the low three bits of each component, since 8 adds nothing below bit 3"

# FAULTS
# Each own check's bad case, planted in the built file that the check reads.
[[fault]]
name = "scan_shift_self_clear"
build = "ODB=build/flow/stages/5_2_stitch.odb CHAINS=build/flow/reports/scan_chains.txt openroad -exit -no_init -threads 4 tests/cases/scan_bad/make_bad.tcl && mv build/flow/cases/scan_bad.odb build/flow/stages/5_2_stitch.odb"
command = "python3 scripts/scan_shift.py build/flow/stages/5_2_stitch.odb --chains build/flow/reports/scan_chains.txt --out build/simcheck/scan_shift_fault --threads 3"
says = "SHIFT FAIL chain 3"
release = true
needs = ["build/flow/stages/5_2_stitch.odb", "build/flow/reports/scan_chains.txt"]

[[fault]]
name = "clock_late_register"
build = "ODB=build/flow/stages/9_final.odb openroad -exit -no_init -threads 4 tests/cases/clock_bad/make_bad.tcl && mv build/flow/cases/clock_bad.odb build/flow/stages/9_final.odb"
command = "python3 scripts/clock_report.py build/flow/stages/9_final.odb build/flow/stages/9_final_slow.spef build/flow/stages/9_final_typ.spef build/flow/stages/9_final_fast.spef"
says = "furthest from the mean: output_buffer.sym_tvalid"
needs = ["build/flow/stages/9_final.odb", "build/flow/stages/9_final_slow.spef", "build/flow/stages/9_final_typ.spef", "build/flow/stages/9_final_fast.spef"]

[[fault]]
name = "hold_dummy_cells"
build = "ODB=build/flow/stages/7_repair.odb openroad -exit -no_init -threads 4 tests/cases/hold_bad/make_bad.tcl && mv build/flow/cases/hold_bad.odb build/flow/stages/7_repair.odb"
command = "ODB=build/flow/stages/7_repair.odb openroad -exit -no_init -threads 4 scripts/hold_report.tcl"
says = "FAIL hold buffers are"
needs = ["build/flow/stages/7_repair.odb"]

[[fault]]
name = "reset_lost"
patch = "tests/faults/reset_lost.patch"
command = "scripts/reset_xcheck.sh rtl"
says = "sym_tvalid unknown"

[[fault]]
name = "floorplan_sram_clear"
build = "ODB=build/flow/stages/5_1_global.odb openroad -exit -no_init -threads 4 tests/cases/floorplan_bad/make_bad.tcl && mv build/flow/cases/floorplan_bad.odb build/flow/stages/5_1_global.odb"
command = "GLOBAL=1 ODB=build/flow/stages/5_1_global.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl"
says = "FAIL sram_inputs"
needs = ["build/flow/stages/5_1_global.odb"]

[[fault]]
name = "sram_fanin_async_source"
build = "ODB=build/flow/stages/5_1_global.odb openroad -exit -no_init -threads 4 tests/cases/sram_fanin_bad/make_bad.tcl && mv build/flow/cases/sram_fanin_bad.odb build/flow/stages/5_1_global.odb"
command = "ODB=build/flow/stages/5_1_global.odb openroad -exit -no_init -threads 4 scripts/check_sram_fanin.tcl"
says = "FAIL sram_fanin"
needs = ["build/flow/stages/5_1_global.odb"]

[[fault]]
name = "lef_without_antenna"
build = "python3 scripts/handoff/bad_lef.py noantenna build/handoff/lef/ikaite_eq.lef build/handoff/lef/noantenna.lef && mv build/handoff/lef/noantenna.lef build/handoff/lef/ikaite_eq.lef"
command = "python3 scripts/handoff/build.py --check-lef build/handoff/lef/ikaite_eq.lef"
says = "without their antenna values"
needs = ["build/handoff/lef/ikaite_eq.lef", "build/flow/stages/9_final.v"]

[[fault]]
name = "switches_wrap"
patch = "tests/faults/switches_wrap.patch"
command = "make switch-count"
says = "SWITCH COUNT FAIL SWITCHES"

[[fault]]
name = "commit_early_train"
patch = "tests/faults/commit_early_train.patch"
command = "scripts/bench_lanes.sh 3 rtl build/bench_lanes/fault_commit +test=training"
says = "BENCH LANES FAIL"

[[fault]]
name = "switch_kept_across_flush"
patch = "tests/faults/switch_kept_across_flush.patch"
command = "scripts/bench_lanes.sh 4 rtl build/bench_lanes/fault_flush +test=reset_fe"
says = "BENCH LANES FAIL"

# HAND-OFF VIEWS
# Written by make handoff from the final database.
[[rebuilt]]
committed = "lef/ikaite_eq.lef"
built = "build/handoff/lef/ikaite_eq.lef"

[[rebuilt]]
committed = "lib/ikaite_eq_func_slow.lib"
built = "build/handoff/lib/ikaite_eq_func_slow.lib"

[[rebuilt]]
committed = "lib/ikaite_eq_func_typ.lib"
built = "build/handoff/lib/ikaite_eq_func_typ.lib"

[[rebuilt]]
committed = "lib/ikaite_eq_func_fast.lib"
built = "build/handoff/lib/ikaite_eq_func_fast.lib"

[[rebuilt]]
committed = "lib/ikaite_eq_shift_slow.lib"
built = "build/handoff/lib/ikaite_eq_shift_slow.lib"

[[rebuilt]]
committed = "lib/ikaite_eq_shift_fast.lib"
built = "build/handoff/lib/ikaite_eq_shift_fast.lib"
