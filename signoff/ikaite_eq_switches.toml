include = "signoff/ikaite_eq.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/ikaite_eq/eco/1_2_yosys.v"
odb = "build/eco/stages/9_final.odb"
gds = "build/eco/stages/9_final.gds"

# FROZEN
# The ECO's database against the routed 1.0 database.
[frozen]
start = "build/flow/stages/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
reason = "the ECO adds the registers of STATUS[17:10] and SWITCHES on clk_eq leaves and in the scan chains, changes the next state of decoder.payload[57:40], which takes the new read-back, and of the flop behind each new register in its chain, removes the gates of the old cones that no longer reach a pin, and sizes up in place the start cells listed last, on paths that the ECO's wires slowed"
# EXCEPT BEGIN (written by scripts/eco/frozen_except.py from the ECO's patch, chains and removed cells)
except = [
  # registers that the patch adds: 32
  "decoder.switches[0]$_DFFE_PN0P_",
  "decoder.switches[10]$_DFFE_PN0P_",
  "decoder.switches[11]$_DFFE_PN0P_",
  "decoder.switches[12]$_DFFE_PN0P_",
  "decoder.switches[13]$_DFFE_PN0P_",
  "decoder.switches[14]$_DFFE_PN0P_",
  "decoder.switches[15]$_DFFE_PN0P_",
  "decoder.switches[1]$_DFFE_PN0P_",
  "decoder.switches[2]$_DFFE_PN0P_",
  "decoder.switches[3]$_DFFE_PN0P_",
  "decoder.switches[4]$_DFFE_PN0P_",
  "decoder.switches[5]$_DFFE_PN0P_",
  "decoder.switches[6]$_DFFE_PN0P_",
  "decoder.switches[7]$_DFFE_PN0P_",
  "decoder.switches[8]$_DFFE_PN0P_",
  "decoder.switches[9]$_DFFE_PN0P_",
  "dwell.live_slot[0]$_DFFE_PN0P_",
  "dwell.live_slot[1]$_DFFE_PN0P_",
  "dwell.live_slot[2]$_DFFE_PN0P_",
  "dwell.live_slot[3]$_DFFE_PN0P_",
  "dwell.live_slot[4]$_DFFE_PN0P_",
  "dwell.live_slot[5]$_DFFE_PN0P_",
  "dwell.live_slot[6]$_DFFE_PN0P_",
  "dwell.live_slot[7]$_DFFE_PN0P_",
  "dwell.pending_slot[0]$_DFFE_PN0P_",
  "dwell.pending_slot[1]$_DFFE_PN0P_",
  "dwell.pending_slot[2]$_DFFE_PN0P_",
  "dwell.pending_slot[3]$_DFFE_PN0P_",
  "dwell.pending_slot[4]$_DFFE_PN0P_",
  "dwell.pending_slot[5]$_DFFE_PN0P_",
  "dwell.pending_slot[6]$_DFFE_PN0P_",
  "dwell.pending_slot[7]$_DFFE_PN0P_",
  # registers whose next state the patch changes: 18
  "decoder.payload[40]*",
  "decoder.payload[41]*",
  "decoder.payload[42]*",
  "decoder.payload[43]*",
  "decoder.payload[44]*",
  "decoder.payload[45]*",
  "decoder.payload[46]*",
  "decoder.payload[47]*",
  "decoder.payload[48]*",
  "decoder.payload[49]*",
  "decoder.payload[50]*",
  "decoder.payload[51]*",
  "decoder.payload[52]*",
  "decoder.payload[53]*",
  "decoder.payload[54]*",
  "decoder.payload[55]*",
  "decoder.payload[56]*",
  "decoder.payload[57]*",
  # flops whose scan data now comes from a new register: 25
  "engine.lanes[0].multiplier.ii_high[2]*",
  "engine.lanes[0].multiplier.ii_low[4]*",
  "engine.lanes[0].multiplier.iq_low[5]*",
  "engine.lanes[0].multiplier.qi_high[1]*",
  "engine.lanes[0].multiplier.qi_low[7]*",
  "engine.lanes[0].multiplier.qq_high[0]*",
  "engine.lanes[0].sample_i[11]*",
  "engine.lanes[0].sample_q[10]*",
  "engine.lanes[0].sample_q[1]*",
  "engine.lanes[2].multiplier.sum_i[23]*",
  "engine.lanes[2].multiplier.sum_i[27]*",
  "engine.lanes[2].multiplier.sum_q[1]*",
  "engine.step_shifts[30]*",
  "engine.step_shifts[7]*",
  "tap_store.live[0].saved[4]*",
  "tap_store.live[0].tap_i[9]*",
  "tap_store.live[1].power[13]*",
  "window.window_i[29]*",
  "window.window_i[37]*",
  "window.window_i[84]*",
  "window.window_i[90]*",
  "window.window_q[101]*",
  "window.window_q[114]*",
  "window.window_q[117]*",
  "window.window_q[121]*",
  # cells that the patch leaves without loads, and their antenna diodes: 383
  "_168479_",
  "_168482_",
  "_168485_",
  "_168491_",
  "_168493_",
  "_168495_",
  "_168497_",
  "_168499_",
  "_168504_",
  "_168508_",
  "_168510_",
  "_168513_",
  "_168514_",
  "_168516_",
  "_168520_",
  "_168526_",
  "_168528_",
  "_168532_",
  "_168534_",
  "_168536_",
  "_168543_",
  "_168545_",
  "_168566_",
  "_168567_",
  "_168570_",
  "_168572_",
  "_168573_",
  "_168607_",
  "_168609_",
  "_168613_",
  "_168615_",
  "_168616_",
  "_168618_",
  "_168622_",
  "_168624_",
  "_168627_",
  "_168629_",
  "_168633_",
  "_168635_",
  "_168637_",
  "_168639_",
  "_168644_",
  "_168645_",
  "_168648_",
  "_168652_",
  "_168657_",
  "_168659_",
  "_168665_",
  "_168666_",
  "_168668_",
  "_168669_",
  "_168690_",
  "_168692_",
  "_168694_",
  "_168696_",
  "_168697_",
  "_168699_",
  "_168701_",
  "_168703_",
  "_168706_",
  "_168710_",
  "_168712_",
  "_168716_",
  "_168717_",
  "_168722_",
  "_168724_",
  "_168726_",
  "_168727_",
  "_168732_",
  "_168734_",
  "_168736_",
  "_168737_",
  "_168739_",
  "_168741_",
  "_168742_",
  "_168769_",
  "_168773_",
  "_168775_",
  "_168778_",
  "_168779_",
  "_168782_",
  "_168787_",
  "_168789_",
  "_168793_",
  "_168794_",
  "_168797_",
  "_168800_",
  "_168802_",
  "_168807_",
  "_168810_",
  "_168815_",
  "_168816_",
  "_168818_",
  "_168820_",
  "_168821_",
  "_168845_",
  "_168847_",
  "_168849_",
  "_168851_",
  "_168852_",
  "_168854_",
  "_168860_",
  "_168862_",
  "_168863_",
  "_168864_",
  "_168865_",
  "_168869_",
  "_168874_",
  "_168878_",
  "_168880_",
  "_168885_",
  "_168887_",
  "_168889_",
  "_168891_",
  "_168892_",
  "_168896_",
  "_168899_",
  "_168903_",
  "_168904_",
  "_168906_",
  "_168908_",
  "_168909_",
  "_168913_",
  "_168916_",
  "_168918_",
  "_168920_",
  "_168922_",
  "_168923_",
  "_168925_",
  "_168945_",
  "_168953_",
  "_168955_",
  "_168956_",
  "_168958_",
  "_168961_",
  "_168962_",
  "_168964_",
  "_168966_",
  "_168989_",
  "_168991_",
  "_168993_",
  "_168995_",
  "_168996_",
  "_168998_",
  "_169002_",
  "_169005_",
  "_169006_",
  "_169007_",
  "_169009_",
  "_169013_",
  "_169015_",
  "_169017_",
  "_169019_",
  "_169021_",
  "_169023_",
  "_169025_",
  "_169026_",
  "_169028_",
  "_169029_",
  "_169052_",
  "_169055_",
  "_169057_",
  "_169062_",
  "_169063_",
  "_169067_",
  "_169070_",
  "_169072_",
  "_169073_",
  "_169074_",
  "_169077_",
  "_169078_",
  "_169081_",
  "_169084_",
  "_169085_",
  "_169088_",
  "_169089_",
  "_169091_",
  "_169092_",
  "_169113_",
  "_169115_",
  "_169117_",
  "_169119_",
  "_169120_",
  "_169122_",
  "_169127_",
  "_169129_",
  "_169132_",
  "_169134_",
  "_169137_",
  "_169139_",
  "_169144_",
  "_169146_",
  "_169150_",
  "_169151_",
  "_169153_",
  "_169158_",
  "_169159_",
  "_169183_",
  "_169185_",
  "_169187_",
  "_169189_",
  "_169190_",
  "_169192_",
  "_169194_",
  "_169199_",
  "_169200_",
  "_169206_",
  "_169207_",
  "_169212_",
  "_169215_",
  "_169217_",
  "_169219_",
  "_169221_",
  "_169223_",
  "_169225_",
  "_169226_",
  "_169248_",
  "_169250_",
  "_169254_",
  "_169256_",
  "_169257_",
  "_169259_",
  "_169262_",
  "_169267_",
  "_169269_",
  "_169271_",
  "_169273_",
  "_169275_",
  "_169277_",
  "_169281_",
  "_169284_",
  "_169285_",
  "_169287_",
  "_169289_",
  "_169291_",
  "_169292_",
  "_169313_",
  "_169316_",
  "_169318_",
  "_169322_",
  "_169323_",
  "_169326_",
  "_169329_",
  "_169330_",
  "_169333_",
  "_169336_",
  "_169337_",
  "_169339_",
  "_169342_",
  "_169344_",
  "_169346_",
  "_169348_",
  "_169350_",
  "_169374_",
  "_169376_",
  "_169378_",
  "_169380_",
  "_169381_",
  "_169383_",
  "_169385_",
  "_169388_",
  "_169389_",
  "_169395_",
  "_169397_",
  "_169399_",
  "_169403_",
  "_169404_",
  "_169405_",
  "_169407_",
  "_169409_",
  "_169410_",
  "_169434_",
  "_169436_",
  "_169439_",
  "_169441_",
  "_169442_",
  "_169444_",
  "_169446_",
  "_169447_",
  "_169448_",
  "_169449_",
  "_169452_",
  "_169453_",
  "_169455_",
  "_169456_",
  "_169459_",
  "_169463_",
  "_169465_",
  "_169469_",
  "_169470_",
  "_169472_",
  "_169474_",
  "_169475_",
  "_169495_",
  "_169499_",
  "_169501_",
  "_169505_",
  "_169506_",
  "_169509_",
  "_169512_",
  "_169516_",
  "_169518_",
  "_169520_",
  "_169522_",
  "_169523_",
  "_169525_",
  "_169529_",
  "_169531_",
  "_169533_",
  "_169535_",
  "_169554_",
  "_169556_",
  "_169558_",
  "_169560_",
  "_169561_",
  "_169563_",
  "_169567_",
  "_169569_",
  "_169571_",
  "_169573_",
  "_169575_",
  "_169577_",
  "_169581_",
  "_169582_",
  "_169586_",
  "_169588_",
  "_169590_",
  "_169591_",
  "_169610_",
  "_169612_",
  "_169614_",
  "_169616_",
  "_169617_",
  "_169619_",
  "_169622_",
  "_169623_",
  "_169627_",
  "_169632_",
  "_169634_",
  "_169635_",
  "_169637_",
  "_169640_",
  "_169641_",
  "_169643_",
  "_169645_",
  "_169646_",
  "_169648_",
  "place15396",
  "place15571",
  "place15572",
  "place15680",
  "place15681",
  "place15682",
  "place15683",
  "place15684",
  "place15685",
  "place15686",
  "place15687",
  "place15690",
  "place15691",
  "place15705",
  "place15837",
  "place15838",
  "place19894",
  "place19895",
  "place19896",
  "place19897",
  "place19898",
  "place19899",
  "place19900",
  "place19901",
  "place19902",
  "place19903",
  "place19904",
  "place19905",
  "place19906",
  "place19907",
  "place19908",
  "place19909",
  "place20113",
  "place20114",
  "place20136",
  "weak_buffer_func_2922850",
  # start cells sized up in place on paths that the ECO's wires slowed: 1
  "place14189",
]
# EXCEPT END

# ECO GOALS
# From the patch's synthesized size P: 1,162 cells of the changed cones in the
# patched netlist, buffers aside (1,130 gates and 32 registers, build/eco/logs/
# cones.log), and its 50 changed register inputs E. The ECO adds at most P
# gates and registers and one buffer, hold cell or diode for each of them,
# removes at most P cells, sizes up and moves at most one start cell for each
# of E, and reroutes at most four nets for each cell of P.
[[goal]]
figure = "cells_added"
max = 2324

[[goal]]
figure = "cells_removed"
max = 1162

[[goal]]
figure = "cells_moved"
max = 50

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 4648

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
