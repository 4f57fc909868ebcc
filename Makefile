SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
RTL_DIR ?= rtl
LANES ?= 4
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk RTL_DIR=$(RTL_DIR) LANES=$(LANES)
# Global placement and the later stages order work by heap address, so two runs
# of one input place differently unless address-space randomisation is off and
# the heap starts alike. setarch -R turns randomisation off where the host allows
# it, and each stage starts with the same few environment variables, since Tcl
# copies the environment into the heap. Runs repeat only where both hold and the
# checkout's path has the same length.
NORAND := $(shell setarch -R true >/dev/null 2>&1 && echo setarch -R)
STAGE_ENV = env -i PATH="$$PATH" HOME=/tmp TMPDIR=/tmp LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
OPENROAD = $(NORAND) openroad -exit -no_init -threads 8
STAGE_OPENROAD = $(NORAND) $(STAGE_ENV) $(1) openroad -exit -no_init -threads 8

BUILD = build/flow
HASH = $(BUILD)/hash
STAGES = $(BUILD)/stages
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
SYNTH_DIR = $(BUILD)/orfs/results/ihp-sg13g2/ikaite_eq/base
SYNTH_ODB = $(SYNTH_DIR)/1_synth.odb

RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
SDC = $(sort $(wildcard constraints/*.sdc))
SETUP = flow/setup.tcl

.PHONY: all synth floorplan scan pdn global-place place timing-place ci ci-flow early \
  check-floorplan check-floorplan-bad check-sram-fanin check-sram-fanin-bad lanes picture reset-xcheck reset-xcheck-bad scan-shift clean FORCE \
  stitch cts repair global-route route eco final gds timing-tree signoff own-checks
all: timing-place check-floorplan

# CONTENT HASHES
# Stages rerun when the content of their inputs changes, not their dates. Each
# stage's inputs are hashed into build/flow/hash/STAGE.sha, which is rewritten
# only when the hash moves.
define hash_rule
$(HASH)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call hash_rule,synth,$(RTL) flow/config.mk))
$(eval $(call hash_rule,floorplan,$(SETUP) flow/floorplan.tcl $(SDC) $(SYNTH_DIR)/1_2_yosys.v))
$(eval $(call hash_rule,scan,$(SETUP) flow/scan.tcl $(STAGES)/2_floorplan.odb))
$(eval $(call hash_rule,pdn,$(SETUP) flow/pdn.tcl $(STAGES)/3_scan.odb))
$(eval $(call hash_rule,global_place,$(SETUP) flow/global_place.tcl $(STAGES)/4_pdn.odb))
$(eval $(call hash_rule,place,$(SETUP) flow/detail_place.tcl $(STAGES)/5_1_global.odb))
$(eval $(call hash_rule,timing_place,$(SETUP) flow/timing.tcl $(SDC) $(STAGES)/5_place.odb))
$(eval $(call hash_rule,stitch,$(SETUP) flow/scan_stitch.tcl $(SDC) $(STAGES)/5_place.odb))
$(eval $(call hash_rule,cts,$(SETUP) flow/cts.tcl $(SDC) $(STAGES)/5_2_stitch.odb))
$(eval $(call hash_rule,repair,$(SETUP) flow/repair.tcl $(SDC) $(STAGES)/6_cts.odb))
$(eval $(call hash_rule,repair_shift,$(SETUP) flow/repair_shift.tcl $(SDC) $(STAGES)/7_1_repair.odb))
$(eval $(call hash_rule,global_route,$(SETUP) flow/global_route.tcl $(SDC) $(STAGES)/7_repair.odb))
$(eval $(call hash_rule,route,$(SETUP) flow/route.tcl $(STAGES)/8_1_global_route.odb))
$(eval $(call hash_rule,eco_func,$(SETUP) flow/eco.tcl $(SDC) $(STAGES)/8_route.odb))
$(eval $(call hash_rule,eco_shift,$(SETUP) flow/eco.tcl $(SDC) $(STAGES)/8_2_eco.odb))
$(eval $(call hash_rule,eco_electrical,$(SETUP) flow/eco_electrical.tcl $(SDC) $(STAGES)/8_3_eco.odb))
$(eval $(call hash_rule,finish,$(SETUP) flow/finish.tcl $(SDC) $(STAGES)/8_4_eco.odb))

# SYNTHESIS
# ORFS's own stages up to and including synthesis.
synth: $(SYNTH_ODB)
$(SYNTH_ODB) $(SYNTH_DIR)/1_2_yosys.v: $(HASH)/synth.sha
	@test -n "$(RTL)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth

# OWN STAGES
define stage_rule
$(STAGES)/$(1).odb: $(HASH)/$(2).sha
	@mkdir -p $(LOGS)
	$$(call STAGE_OPENROAD,$(4)) $(3) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/$(1).log
endef

$(eval $(call stage_rule,2_floorplan,floorplan,flow/floorplan.tcl))
$(eval $(call stage_rule,3_scan,scan,flow/scan.tcl))
$(eval $(call stage_rule,4_pdn,pdn,flow/pdn.tcl))
$(eval $(call stage_rule,5_1_global,global_place,flow/global_place.tcl))
$(eval $(call stage_rule,5_place,place,flow/detail_place.tcl))
$(eval $(call stage_rule,5_2_stitch,stitch,flow/scan_stitch.tcl))
$(eval $(call stage_rule,6_cts,cts,flow/cts.tcl))
$(eval $(call stage_rule,7_1_repair,repair,flow/repair.tcl))
$(eval $(call stage_rule,7_repair,repair_shift,flow/repair_shift.tcl))
$(eval $(call stage_rule,8_1_global_route,global_route,flow/global_route.tcl))
$(eval $(call stage_rule,8_route,route,flow/route.tcl))
$(eval $(call stage_rule,8_2_eco,eco_func,flow/eco.tcl,ECO_MODE=func))
$(eval $(call stage_rule,8_3_eco,eco_shift,flow/eco.tcl,ECO_MODE=shift))
$(eval $(call stage_rule,8_4_eco,eco_electrical,flow/eco_electrical.tcl))
$(eval $(call stage_rule,9_final,finish,flow/finish.tcl))

floorplan: $(STAGES)/2_floorplan.odb
scan: $(STAGES)/3_scan.odb
pdn: $(STAGES)/4_pdn.odb
global-place: $(STAGES)/5_1_global.odb
place: $(STAGES)/5_place.odb
stitch: $(STAGES)/5_2_stitch.odb
cts: $(STAGES)/6_cts.odb
repair: $(STAGES)/7_repair.odb
global-route: $(STAGES)/8_1_global_route.odb
route: $(STAGES)/8_route.odb
eco: $(STAGES)/8_4_eco.odb
final: $(STAGES)/9_final.odb

# GDS
# KLayout streams the final DEF over the cells' and SRAMs' GDS, as ORFS does.
# The technology file sits beside the DEF, since its LEF paths count from there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
define gds_rule
$(1)/9_final.gds: $(1)/9_final.odb
	@mkdir -p $(LOGS)
	$$$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(1)/9_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=ikaite_eq -rd in_def=$(1)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/9_gds.log 2>&1 || { tail -30 $(1)/9_gds.log; exit 1; }
	@! grep -E '^\[ERROR|ERROR' $(1)/9_gds.log
endef
gds: $(STAGES)/9_final.gds
$(eval $(call gds_rule,$(STAGES)))

# PLACED TIMING
# Slow corner, ideal clocks, both modes.
timing-place: $(REPORTS)/5_place.timing
$(REPORTS)/5_place.timing: $(HASH)/timing_place.sha
	@mkdir -p $(LOGS) $(REPORTS)
	for mode in func shift; do \
	  STAGE=5_place MODE=$$mode $(OPENROAD) flow/timing.tcl > $(LOGS)/timing_5_place_$$mode.log 2>&1 || { tail -30 $(LOGS)/timing_5_place_$$mode.log; exit 1; }; \
	  ! grep -E '^\[ERROR|^Error' $(LOGS)/timing_5_place_$$mode.log; \
	done
	cat $(REPORTS)/5_place_func.summary.rpt $(REPORTS)/5_place_shift.summary.rpt | tee $@

# TIMING AFTER THE TREE
# Both modes at the three corners with propagated clocks. A stage that has its
# own SPEF (9_final) is timed on the extracted parasitics.
TREE_STAGE ?= 9_final
.PHONY: timing-tree
timing-tree: $(STAGES)/$(TREE_STAGE).odb
	@mkdir -p $(LOGS) $(REPORTS)
	for mode in func shift; do \
	  STAGE=$(TREE_STAGE) MODE=$$mode $(OPENROAD) flow/timing_tree.tcl > $(LOGS)/timing_$(TREE_STAGE)_$$mode.log 2>&1 || { tail -30 $(LOGS)/timing_$(TREE_STAGE)_$$mode.log; exit 1; }; \
	  ! grep -E '^\[ERROR|^Error' $(LOGS)/timing_$(TREE_STAGE)_$$mode.log; \
	done
	cat $(REPORTS)/$(TREE_STAGE)_func.summary.rpt $(REPORTS)/$(TREE_STAGE)_shift.summary.rpt | tee $(REPORTS)/$(TREE_STAGE).timing

# CLOCK AND HOLD REPORTS
# Both read the repaired database by default. After routing, give the final
# database and its extracted SPEF, or the slow, typ and fast SPEF files in that
# order (CLOCK_SPEF) to time each corner on its own parasitics.
CLOCK_ODB ?= $(STAGES)/7_repair.odb
CLOCK_SPEF ?=
HOLD_ODB ?= $(STAGES)/7_repair.odb
.PHONY: clock-report clock-report-bad hold-report hold-report-bad
clock-report: $(CLOCK_ODB)
	@mkdir -p $(REPORTS)
	python3 scripts/clock_report.py $(CLOCK_ODB) $(CLOCK_SPEF) | tee $(REPORTS)/clock_$(basename $(notdir $(CLOCK_ODB))).rpt

hold-report: $(HOLD_ODB)
	@mkdir -p $(REPORTS) $(LOGS)
	ODB=$(HOLD_ODB) $(OPENROAD) scripts/hold_report.tcl > $(LOGS)/hold_report.log 2>&1 || { tail -30 $(LOGS)/hold_report.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/hold_report.log
	sed -n '/^cause/,$$p' $(LOGS)/hold_report.log | tee $(REPORTS)/hold_$(basename $(notdir $(HOLD_ODB))).rpt

# The bad cases must fail: one register's clock sits behind six delay cells, and
# dummy hold cells take 9% of the area.
clock-report-bad: $(STAGES)/6_cts.odb
	@mkdir -p $(LOGS) $(BUILD)/cases/clock_logs
	ODB=$(STAGES)/6_cts.odb $(OPENROAD) tests/cases/clock_bad/make_bad.tcl > $(LOGS)/clock_bad_make.log 2>&1 || { tail -30 $(LOGS)/clock_bad_make.log; exit 1; }
	if CLOCK_REPORT_LOGS=$(BUILD)/cases/clock_logs python3 scripts/clock_report.py $(BUILD)/cases/clock_bad.odb > $(LOGS)/clock_report_bad.log 2>&1; then \
	  echo "clock_report passed a bad tree"; exit 1; fi
	grep -E '^FAIL .*skew.*sym_tvalid' $(LOGS)/clock_report_bad.log

hold-report-bad: $(STAGES)/7_repair.odb
	@mkdir -p $(LOGS)
	ODB=$(STAGES)/7_repair.odb $(OPENROAD) tests/cases/hold_bad/make_bad.tcl > $(LOGS)/hold_bad_make.log 2>&1 || { tail -30 $(LOGS)/hold_bad_make.log; exit 1; }
	if ODB=$(BUILD)/cases/hold_bad.odb $(OPENROAD) scripts/hold_report.tcl > $(LOGS)/hold_report_bad.log 2>&1 \
	  && ! grep -qE '^\[ERROR|^Error' $(LOGS)/hold_report_bad.log; then \
	  echo "hold_report passed a bad database"; exit 1; fi
	grep -E '^FAIL' $(LOGS)/hold_report_bad.log

# CI
# Synthesis through global placement, then the constraints of every mode, the
# macros and the supplies are checked on the globally placed design.
ci-flow: $(STAGES)/5_1_global.odb
	@mkdir -p $(LOGS)
	for mode in flow func shift; do \
	  MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 || { tail -30 $(LOGS)/ci_$$mode.log; exit 1; }; \
	  ! grep -E '^\[ERROR|^Error' $(LOGS)/ci_$$mode.log; \
	  ! grep -E '^(\[WARNING STA|Warning).*(not found|no match)' $(LOGS)/ci_$$mode.log; \
	done
	ODB=$(STAGES)/5_1_global.odb GLOBAL=1 $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_global.log 2>&1 || { tail -30 $(LOGS)/check_floorplan_global.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/check_floorplan_global.log
	ODB=$(STAGES)/5_1_global.odb $(OPENROAD) scripts/check_sram_fanin.tcl > $(LOGS)/check_sram_fanin_global.log 2>&1 || { tail -30 $(LOGS)/check_sram_fanin_global.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/check_sram_fanin_global.log

EARLY_ODB ?= $(STAGES)/5_place.odb
early: $(EARLY_ODB)
	signoff run signoff/ikaite_eq.toml --early $(EARLY_ODB)

# Every landing: the sign-off tool's function checks, the model's own tests,
# the SWITCHES saturation bench and its bad case, the bench's training runs
# built at three lanes, the flow through global placement with its checks, the
# early sign-off run on that database, and the floorplan and SRAM fan-in checks
# on their bad cases. The goals are left to the whole run, since the outline's
# need a layout.
ci:
	signoff run signoff/ikaite_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	python3 -m pytest -q model
	$(MAKE) --no-print-directory switch-count
	$(MAKE) --no-print-directory switch-count-bad
	$(MAKE) --no-print-directory bench-lanes3
	$(MAKE) --no-print-directory bench-lanes3-bad
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early EARLY_ODB=$(STAGES)/5_1_global.odb
	$(MAKE) --no-print-directory check-floorplan-bad BAD_STAGE=5_1_global
	$(MAKE) --no-print-directory check-sram-fanin-bad BAD_STAGE=5_1_global
	@echo "ci: 7 passed, 0 failed"

# LAYOUT PICTURE
# doc/images/placed.png is generated from the placed database by this target.
picture: $(STAGES)/5_place.odb
	@mkdir -p $(BUILD)/picture doc/images
	echo "read_db $(STAGES)/5_place.odb; write_def $(BUILD)/picture/5_place.def" | openroad -exit -no_init > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/picture/5_place.def doc/images/placed.png

# doc/images/routed.png is generated from the final GDS by this target.
.PHONY: picture-routed
picture-routed: $(STAGES)/9_final.gds
	@mkdir -p doc/images
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(STAGES)/9_final.gds doc/images/routed.png

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(STAGES)/5_place.odb
	@mkdir -p $(LOGS)
	ODB=$(STAGES)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { tail -30 $(LOGS)/check_floorplan.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/check_floorplan.log

# The bad case must fail: its SRAM address register has a live asynchronous clear.
BAD_STAGE ?= 5_place
BAD_GLOBAL = $(if $(filter 5_1_global,$(BAD_STAGE)),GLOBAL=1)
check-floorplan-bad: $(STAGES)/$(BAD_STAGE).odb
	@mkdir -p $(LOGS) $(BUILD)/cases
	ODB=$(STAGES)/$(BAD_STAGE).odb $(OPENROAD) tests/cases/floorplan_bad/make_bad.tcl > $(LOGS)/floorplan_bad_make.log 2>&1 || { tail -30 $(LOGS)/floorplan_bad_make.log; exit 1; }
	if $(BAD_GLOBAL) ODB=$(BUILD)/cases/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1 \
	  && ! grep -qE '^\[ERROR|^Error' $(LOGS)/check_floorplan_bad.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -E 'FAIL' $(LOGS)/check_floorplan_bad.log

# SRAM FAN-IN CHECK
# Every clear and set in the fan-in of the SRAM pins must come from registers of
# the same clock, with test_mode and scan_en held at 0.
check-sram-fanin: $(STAGES)/5_place.odb
	@mkdir -p $(LOGS)
	ODB=$(STAGES)/5_place.odb $(OPENROAD) scripts/check_sram_fanin.tcl > $(LOGS)/check_sram_fanin.log 2>&1 || { tail -30 $(LOGS)/check_sram_fanin.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/check_sram_fanin.log
	grep -E '^(sram_fanin|PASS sram_fanin)' $(LOGS)/check_sram_fanin.log

# The bad case must fail twice: a configuration register behind bank0's address
# register is cleared from the eq_rst_n pin, and the address register from the
# clk_fe reset synchronizer.
check-sram-fanin-bad: $(STAGES)/$(BAD_STAGE).odb
	@mkdir -p $(LOGS) $(BUILD)/cases
	ODB=$(STAGES)/$(BAD_STAGE).odb $(OPENROAD) tests/cases/sram_fanin_bad/make_bad.tcl > $(LOGS)/sram_fanin_bad_make.log 2>&1 || { tail -30 $(LOGS)/sram_fanin_bad_make.log; exit 1; }
	if ODB=$(BUILD)/cases/sram_fanin_bad.odb $(OPENROAD) scripts/check_sram_fanin.tcl > $(LOGS)/check_sram_fanin_bad.log 2>&1 \
	  && ! grep -qE '^\[ERROR|^Error' $(LOGS)/check_sram_fanin_bad.log; then \
	  echo "check_sram_fanin passed a bad fan-in"; exit 1; fi
	grep -E 'RESET_B reached from input port eq_rst_n$$' $(LOGS)/check_sram_fanin_bad.log
	grep -E 'RESET_B driven by fe_reset_sync\.stage2.* on clk_fe, not clk_eq$$' $(LOGS)/check_sram_fanin_bad.log
	grep -E '^FAIL sram_fanin' $(LOGS)/check_sram_fanin_bad.log

# RESET AND SCAN SIMULATIONS
# Four-state check that no control output is unknown after reset, on the RTL and
# the synthesized netlist, and a shift through every stitched chain.
reset-xcheck: $(SYNTH_DIR)/1_2_yosys.v
	scripts/reset_xcheck.sh $(RTL_DIR)
	scripts/reset_xcheck.sh $(SYNTH_DIR)/1_2_yosys.v

# The bad case must fail: sym_tvalid has lost its reset.
reset-xcheck-bad:
	rm -rf build/simcheck/reset_bad && mkdir -p build/simcheck/reset_bad $(LOGS)
	cp $(RTL_DIR)/*.v build/simcheck/reset_bad/
	sed -i "/head_valid  <= 1'b0;/d" build/simcheck/reset_bad/sym_out.v
	if scripts/reset_xcheck.sh build/simcheck/reset_bad > $(LOGS)/reset_xcheck_bad.log 2>&1; then \
	  echo "reset_xcheck passed a lost reset"; exit 1; fi
	grep 'sym_tvalid unknown' $(LOGS)/reset_xcheck_bad.log

scan-shift: $(STAGES)/5_2_stitch.odb
	python3 scripts/scan_shift.py $(STAGES)/5_2_stitch.odb --chains $(REPORTS)/scan_chains.txt --threads 3

# The bad case must fail: a flop of chain 3 is cleared by another flop of its
# chain during shift.
.PHONY: scan-shift-bad
scan-shift-bad: $(STAGES)/5_2_stitch.odb
	@mkdir -p $(LOGS) $(BUILD)/cases
	ODB=$(STAGES)/5_2_stitch.odb CHAINS=$(REPORTS)/scan_chains.txt $(OPENROAD) tests/cases/scan_bad/make_bad.tcl > $(LOGS)/scan_bad_make.log 2>&1 || { tail -30 $(LOGS)/scan_bad_make.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LOGS)/scan_bad_make.log
	if python3 scripts/scan_shift.py $(BUILD)/cases/scan_bad.odb --chains $(REPORTS)/scan_chains.txt --out build/simcheck/scan_shift_bad --threads 3 > $(LOGS)/scan_shift_bad.log 2>&1; then \
	  echo "scan_shift passed a chain that clears itself"; exit 1; fi
	grep -E '^TRACE FAIL .* cleared by the flop' $(LOGS)/scan_shift_bad.log
	grep -E 'SHIFT FAIL chain 3 ' $(LOGS)/scan_shift_bad.log
	grep -E '^SCAN SHIFT FAIL: .*shift FAILED' $(LOGS)/scan_shift_bad.log

# SIGN-OFF
# From a clean checkout: the flow to GDS, the hand-off views, every check of the
# sign-off tool in both modes at every corner, then the project's own checks on
# the final views and the views against the layout, and the SWITCHES saturation
# bench. Each part runs even when an earlier one fails, and the target fails if
# any did.
SIGNOFF_OUT ?= build/signoff/ikaite_eq
SIGNOFF_ARGS ?=
FINAL = $(STAGES)/9_final
.PHONY: signoff own-checks
signoff: $(FINAL).gds
	@mkdir -p $(REPORTS)
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/ikaite_eq.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(REPORTS)/signoff.txt || status=1; \
	grep -q '^SIGNOFF PASS' $(REPORTS)/signoff.txt || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory switch-count || status=1; \
	exit $$status

# The project's own checks on the final database, its SPEF and its netlist.
OWN_REPORTS ?= $(REPORTS)
OWN_LOGS ?= $(LOGS)
OWN_RTL ?= $(RTL_DIR)
SIMCHECK ?= build/simcheck
own-checks: $(FINAL).gds
	@mkdir -p $(OWN_REPORTS) $(OWN_LOGS)
	failed=""; \
	python3 scripts/scan_shift.py $(FINAL).odb --chains $(OWN_REPORTS)/scan_chains.txt --out $(SIMCHECK)/scan_shift_final --threads 3 \
	  > $(OWN_LOGS)/own_scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	tail -1 $(OWN_LOGS)/own_scan_shift.log; \
	scripts/reset_xcheck.sh $(OWN_RTL) > $(OWN_LOGS)/own_reset_rtl.log 2>&1 || failed="$$failed reset_xcheck_rtl"; \
	tail -1 $(OWN_LOGS)/own_reset_rtl.log; \
	scripts/reset_xcheck.sh $(FINAL).v > $(OWN_LOGS)/own_reset_final.log 2>&1 || failed="$$failed reset_xcheck_final"; \
	tail -1 $(OWN_LOGS)/own_reset_final.log; \
	CLOCK_REPORT_LOGS=$(OWN_LOGS) python3 scripts/clock_report.py $(FINAL).odb $(FINAL)_slow.spef $(FINAL)_typ.spef $(FINAL)_fast.spef > $(OWN_REPORTS)/clock_9_final.rpt 2>&1 || failed="$$failed clock_report"; \
	tail -1 $(OWN_REPORTS)/clock_9_final.rpt; \
	ODB=$(FINAL).odb $(OPENROAD) scripts/hold_report.tcl > $(OWN_LOGS)/own_hold.log 2>&1 && ! grep -qE '^\[ERROR|^Error' $(OWN_LOGS)/own_hold.log || failed="$$failed hold_report"; \
	sed -n '/^cause/,$$p' $(OWN_LOGS)/own_hold.log > $(OWN_REPORTS)/hold_9_final.rpt; tail -1 $(OWN_REPORTS)/hold_9_final.rpt; \
	ODB=$(FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_LOGS)/own_floorplan.log 2>&1 && ! grep -qE '^\[ERROR|^Error' $(OWN_LOGS)/own_floorplan.log || failed="$$failed check_floorplan"; \
	grep -E '^(PASS|FAIL) utilization' $(OWN_LOGS)/own_floorplan.log; tail -1 $(OWN_LOGS)/own_floorplan.log; \
	ODB=$(FINAL).odb $(OPENROAD) scripts/check_sram_fanin.tcl > $(OWN_LOGS)/own_sram_fanin.log 2>&1 && ! grep -qE '^\[ERROR|^Error' $(OWN_LOGS)/own_sram_fanin.log || failed="$$failed sram_fanin"; \
	grep -E '^(PASS|FAIL) sram_fanin' $(OWN_LOGS)/own_sram_fanin.log || tail -1 $(OWN_LOGS)/own_sram_fanin.log; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: 7 passed"

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF, SDC and the hold-buffer report of the final
# database, built into build/handoff. The LEF and the Liberty files are committed
# under lef/ and lib/, and sign-off compares them with these ([[rebuilt]]).
# The targets name no stage file as a prerequisite, so that they never start the
# flow. The scripts stop when a file of build/flow/stages is missing.
HANDOFF = build/handoff
HANDOFF_LIBS ?= $(HANDOFF)/lib
.PHONY: handoff handoff-check handoff-check-bad handoff-views
# The committed LEF and Liberty views are copies of the built ones, made here.
handoff-views:
	cp $(HANDOFF)/lef/ikaite_eq.lef lef/
	cp $(HANDOFF)/lib/ikaite_eq_*.lib lib/

handoff:
	@mkdir -p $(HANDOFF)
	$${PYTHON_EXE:-python3} scripts/handoff/build.py | tee $(HANDOFF)/handoff.txt

# Each Liberty view against the flat timing of the routed block, the LEF under a
# chip grid on TopMetal2 and with every signal pin routed, and the pin table of
# the integration notes against the one generated from the LEF.
HANDOFF_LEF ?= $(HANDOFF)/lef/ikaite_eq.lef
CHIP = LEF=$(1) TOP=$(2)/top.v OUT=$(2) openroad -exit -no_init -threads 4 scripts/handoff/chip.tcl
handoff-check:
	@mkdir -p $(HANDOFF)/check $(HANDOFF)/logs
	python3 scripts/handoff/check.py --lib-dir $(HANDOFF_LIBS) --out $(HANDOFF)/check | tee $(HANDOFF)/check.txt
	$(call CHIP,$(HANDOFF_LEF),$(HANDOFF)/check) > $(HANDOFF)/logs/chip.log 2>&1 || { tail -30 $(HANDOFF)/logs/chip.log; exit 1; }
	grep -E '^TRACKS|^GRID|^ROUTE|^ANTENNA|^  [0-9]+ rounds|^chip:' $(HANDOFF)/logs/chip.log | tee -a $(HANDOFF)/check.txt
	python3 -c "import sys; sys.exit(open('$(HANDOFF)/pins.rst').read() not in open('doc/integration.rst').read())" \
	  || { echo "the pin table of doc/integration.rst differs from $(HANDOFF)/pins.rst"; exit 1; }
	@echo "pin table of doc/integration.rst equals $(HANDOFF)/pins.rst"

# The bad cases must fail: a fast view written with all three corners loaded, a
# LEF that obstructs TopMetal2, LEFs with clk_eq buried under the obstructions or
# moved off its track, and a LEF whose clk_eq has lost its antenna values.
handoff-check-bad:
	@mkdir -p $(HANDOFF)/bad/lib $(HANDOFF)/logs
	MODE=func CORNER=fast LOAD_CORNERS="slow typ fast" OUT=$(HANDOFF)/bad/lib/ikaite_eq_func_fast.lib \
	  openroad -exit -no_init -threads 4 scripts/handoff/views.tcl > $(HANDOFF)/logs/views_bad.log 2>&1 || { tail -30 $(HANDOFF)/logs/views_bad.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(HANDOFF)/logs/views_bad.log
	if python3 scripts/handoff/check.py --views func/fast --lib-dir $(HANDOFF)/bad/lib --out $(HANDOFF)/bad/check > $(HANDOFF)/check_bad.txt 2>&1; then \
	  echo "handoff-check passed a view written with three corners"; exit 1; fi
	grep -E '^FAIL func fast \S+: differs by' $(HANDOFF)/check_bad.txt | head -5
	grep -E '^func +fast +[0-9]' $(HANDOFF)/check_bad.txt
	python3 scripts/handoff/bad_lef.py topmetal2 $(HANDOFF_LEF) $(HANDOFF)/bad/topmetal2.lef
	if $(call CHIP,$(HANDOFF)/bad/topmetal2.lef,$(HANDOFF)/bad/check) > $(HANDOFF)/logs/chip_topmetal2.log 2>&1; then \
	  echo "the chip check passed a LEF that obstructs TopMetal2"; exit 1; fi
	grep -E 'PDN-0006|^GRID .* [1-9][0-9]* without' $(HANDOFF)/logs/chip_topmetal2.log
	python3 scripts/handoff/bad_lef.py buried $(HANDOFF_LEF) $(HANDOFF)/bad/buried.lef
	if $(call CHIP,$(HANDOFF)/bad/buried.lef,$(HANDOFF)/bad/check) > $(HANDOFF)/logs/chip_buried.log 2>&1; then \
	  echo "the chip check passed a LEF with a buried pin"; exit 1; fi
	grep -E 'GRT-0116|^ROUTE .* ([1-9][0-9]* unrouted|[1-9][0-9]* violations)' $(HANDOFF)/logs/chip_buried.log
	python3 scripts/handoff/bad_lef.py shifted $(HANDOFF_LEF) $(HANDOFF)/bad/shifted.lef
	if $(call CHIP,$(HANDOFF)/bad/shifted.lef,$(HANDOFF)/bad/check) > $(HANDOFF)/logs/chip_shifted.log 2>&1; then \
	  echo "the chip check passed a LEF with a pin off its track"; exit 1; fi
	grep -E '^TRACKS [1-9][0-9]* signal pins off' $(HANDOFF)/logs/chip_shifted.log
	python3 scripts/handoff/bad_lef.py noantenna $(HANDOFF_LEF) $(HANDOFF)/bad/noantenna.lef
	if python3 scripts/handoff/build.py --check-lef $(HANDOFF)/bad/noantenna.lef > $(HANDOFF)/logs/lef_noantenna.log 2>&1; then \
	  echo "the abstract's check passed a LEF whose clk_eq has no antenna values"; exit 1; fi
	grep -E '^FAIL lef: .* without their antenna values' $(HANDOFF)/logs/lef_noantenna.log

# SWITCH COUNTER
# SWITCHES saturates only after 65,535 switches, which the bench's twelve runs
# cannot afford. tests/switch_count_tb.sv drives 65,537 of them on the RTL
# (about 20 s of simulation), and its bad case must fail on a counter that wraps.
SWITCH_COUNT = build/switch_count
SWITCH_COUNT_MODELS = $(foreach m,$(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/$(m).v)
define switch_count
	rm -rf $(SWITCH_COUNT)/$(1)/obj && mkdir -p $(SWITCH_COUNT)/$(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL \
	  --timescale 1ns/1ps -CFLAGS -O2 --Mdir $(SWITCH_COUNT)/$(1)/obj --top-module switch_count_tb -o switch_count \
	  tests/switch_count_tb.sv $(2)/*.v $(SWITCH_COUNT_MODELS) > $(SWITCH_COUNT)/$(1)/build.log 2>&1 \
	  || { tail -20 $(SWITCH_COUNT)/$(1)/build.log; exit 1; }
	$(SWITCH_COUNT)/$(1)/obj/switch_count > $(SWITCH_COUNT)/$(1)/run.log 2>&1 || true
endef

.PHONY: switch-count switch-count-bad
switch-count:
	$(call switch_count,good,$(RTL_DIR))
	grep -E '^(INFO|SWITCH COUNT)' $(SWITCH_COUNT)/good/run.log
	grep -q '^SWITCH COUNT PASS' $(SWITCH_COUNT)/good/run.log

switch-count-bad:
	rm -rf $(SWITCH_COUNT)/bad && mkdir -p $(SWITCH_COUNT)/bad && cp -r $(RTL_DIR) $(SWITCH_COUNT)/bad/rtl
	patch -d $(SWITCH_COUNT)/bad -p1 -s < tests/faults/switches_wrap.patch
	$(call switch_count,bad,$(SWITCH_COUNT)/bad/rtl)
	if grep -q '^SWITCH COUNT PASS' $(SWITCH_COUNT)/bad/run.log; then \
	  echo "the switch count passed a SWITCHES counter that wraps"; exit 1; fi
	grep '^SWITCH COUNT FAIL SWITCHES 00000001 after 65537 switches' $(SWITCH_COUNT)/bad/run.log

# THREE LANES
# The sign-off bench runs the RTL at its default of four lanes. The training
# runs are built at three lanes as well, and the bad case must fail: there the
# commit of taps 0, 3 and 6 takes the previous symbol's train bit.
BENCH_LANES = build/bench_lanes
.PHONY: bench-lanes3 bench-lanes3-bad
bench-lanes3:
	scripts/bench_lanes.sh 3 $(RTL_DIR) $(BENCH_LANES)/lanes3 +test=training

bench-lanes3-bad:
	rm -rf $(BENCH_LANES)/bad && mkdir -p $(BENCH_LANES)/bad && cp -r $(RTL_DIR) $(BENCH_LANES)/bad/rtl
	patch -d $(BENCH_LANES)/bad -p1 -s < tests/faults/commit_early_train.patch
	if scripts/bench_lanes.sh 3 $(BENCH_LANES)/bad/rtl $(BENCH_LANES)/bad/run +test=training > $(BENCH_LANES)/bad/bench.log 2>&1; then \
	  echo "the three-lane training run passed a commit gated by the previous symbol"; exit 1; fi
	grep -E '^BENCH LANES FAIL 3 lanes' $(BENCH_LANES)/bad/bench.log

# LANE COUNTS
# Cell counts at three, four and five lanes, each in its own ORFS variant. The
# three syntheses run side by side, one thread each.
lanes:
	@mkdir -p $(REPORTS) $(LOGS)
	for lanes in 3 4 5; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk RTL_DIR=$(RTL_DIR) LANES=$$lanes FLOW_VARIANT=lanes$$lanes synth > $(LOGS)/lanes$$lanes.log 2>&1 & \
	done; \
	wait
	for lanes in 3 4 5; do \
	  printf 'LANES %s ' $$lanes; \
	  awk '/cells$$/ {cells=$$1} /sg13g2_buf_|tiehi|tielo|RM_IHPSG13/ {skip+=$$1} END {print cells - skip}' \
	    $(BUILD)/orfs/reports/ihp-sg13g2/ikaite_eq/lanes$$lanes/synth_stat.txt; \
	done | tee $(REPORTS)/lanes.txt

clean:
	rm -rf $(BUILD)/orfs $(HASH) $(STAGES) $(REPORTS) $(LOGS)
