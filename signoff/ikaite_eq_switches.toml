include = "signoff/ikaite_eq.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/ikaite_eq/eco/1_2_yosys.v"
odb = "build/eco/stages/9_final.odb"
gds = "build/eco/stages/9_final.gds"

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
# Each own check's bad case, planted in the ECO's built file that the check reads.
[[fault]]
name = "scan_shift_self_clear"
build = "ODB=build/eco/stages/9_final.odb CHAINS=build/eco/reports/scan_chains.txt openroad -exit -no_init -threads 4 tests/cases/scan_bad/make_bad.tcl && mv build/flow/cases/scan_bad.odb build/eco/stages/9_final.odb"
command = "python3 scripts/scan_shift.py build/eco/stages/9_final.odb --chains build/eco/reports/scan_chains.txt --out build/simcheck/scan_shift_fault --threads 3"
says = "SHIFT FAIL chain 3"
release = true
needs = ["build/eco/stages/9_final.odb", "build/eco/reports/scan_chains.txt"]

[[fault]]
name = "clock_late_register"
build = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 tests/cases/clock_bad/make_bad.tcl && mv build/flow/cases/clock_bad.odb build/eco/stages/9_final.odb"
command = "python3 scripts/clock_report.py build/eco/stages/9_final.odb build/eco/stages/9_final_slow.spef build/eco/stages/9_final_typ.spef build/eco/stages/9_final_fast.spef"
says = "furthest from the mean: output_buffer.sym_tvalid"
needs = ["build/eco/stages/9_final.odb", "build/eco/stages/9_final_slow.spef", "build/eco/stages/9_final_typ.spef", "build/eco/stages/9_final_fast.spef"]

[[fault]]
name = "hold_dummy_cells"
build = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 tests/cases/hold_bad/make_bad.tcl && mv build/flow/cases/hold_bad.odb build/eco/stages/9_final.odb"
command = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 scripts/hold_report.tcl"
says = "FAIL hold buffers are"
needs = ["build/eco/stages/9_final.odb"]

[[fault]]
name = "reset_lost"
build = "patch -d build/eco/src -p1 -s < tests/faults/reset_lost.patch"
command = "scripts/reset_xcheck.sh build/eco/src/rtl"
says = "sym_tvalid unknown"
needs = ["build/eco/src/design.json"]

[[fault]]
name = "floorplan_sram_clear"
build = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 tests/cases/floorplan_bad/make_bad.tcl && mv build/flow/cases/floorplan_bad.odb build/eco/stages/9_final.odb"
command = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl"
says = "FAIL sram_inputs"
needs = ["build/eco/stages/9_final.odb"]

[[fault]]
name = "sram_fanin_async_source"
build = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 tests/cases/sram_fanin_bad/make_bad.tcl && mv build/flow/cases/sram_fanin_bad.odb build/eco/stages/9_final.odb"
command = "ODB=build/eco/stages/9_final.odb openroad -exit -no_init -threads 4 scripts/check_sram_fanin.tcl"
says = "FAIL sram_fanin"
needs = ["build/eco/stages/9_final.odb"]

[[fault]]
name = "lef_without_antenna"
build = "python3 scripts/handoff/bad_lef.py noantenna build/eco/handoff/lef/ikaite_eq.lef build/eco/handoff/lef/noantenna.lef && mv build/eco/handoff/lef/noantenna.lef build/eco/handoff/lef/ikaite_eq.lef"
command = "STAGE_DIR=build/eco/stages python3 scripts/handoff/build.py --check-lef build/eco/handoff/lef/ikaite_eq.lef"
says = "without their antenna values"
needs = ["build/eco/handoff/lef/ikaite_eq.lef", "build/eco/stages/9_final.v"]

[[fault]]
name = "switches_wrap"
build = "patch -d build/eco/src -p1 -s < build/eco/src/tests/faults/switches_wrap.patch"
command = "make eco-switch-count"
says = "SWITCH COUNT FAIL SWITCHES"
needs = ["build/eco/src/design.json"]

[[fault]]
name = "liberty_moved_outside_configuration"
build = "python3 tests/cases/lib_bad/make_bad.py build/eco/handoff/lib/ikaite_eq_func_slow.lib"
command = "make eco-lib-compare"
says = "LIB COMPARE FAIL"
needs = ["build/eco/handoff/lib/ikaite_eq_func_slow.lib"]

# HAND-OFF VIEWS
# Written by make eco-handoff from the ECO database. The LEF is the one of 1.0.
[[rebuilt]]
committed = "lef/ikaite_eq.lef"
built = "build/eco/handoff/lef/ikaite_eq.lef"

[[rebuilt]]
committed = "lib/switches/ikaite_eq_func_slow.lib"
built = "build/eco/handoff/lib/ikaite_eq_func_slow.lib"

[[rebuilt]]
committed = "lib/switches/ikaite_eq_func_typ.lib"
built = "build/eco/handoff/lib/ikaite_eq_func_typ.lib"

[[rebuilt]]
committed = "lib/switches/ikaite_eq_func_fast.lib"
built = "build/eco/handoff/lib/ikaite_eq_func_fast.lib"

[[rebuilt]]
committed = "lib/switches/ikaite_eq_shift_slow.lib"
built = "build/eco/handoff/lib/ikaite_eq_shift_slow.lib"

[[rebuilt]]
committed = "lib/switches/ikaite_eq_shift_fast.lib"
built = "build/eco/handoff/lib/ikaite_eq_shift_fast.lib"
