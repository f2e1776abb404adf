FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

include flow/config.mk
include flow/layout.mk
include flow/route.mk
include flow/eco.mk
include $(PLATFORM_DIR)/config.mk

SHELL := /bin/bash
BUILD := $(WORK_HOME)
ORFS_RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
export REPORTS := $(BUILD)/reports
export LOGS := $(BUILD)/logs

OPENROAD := openroad -no_init -exit -threads $(THREADS)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
        WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) RTL_DIR=$(RTL_DIR)

COMMON := flow/common.tcl flow/config.mk flow/layout.mk
SYNTH_INPUTS := $(VERILOG_FILES) flow/config.mk $(SDC_FILE)
FLOORPLAN_INPUTS := $(NETLIST) flow/floorplan.tcl $(COMMON) $(SDC_FILE) $(PIN_ORDER_FILE)
PDN_INPUTS := $(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON)
PLACE_INPUTS := $(BUILD)/pdn.odb flow/place.tcl flow/scan_chains.tcl flow/signal_trees.tcl $(COMMON) $(SDC_FILE)

# run a stage unless the content of its inputs matches the stamp of its last good run
# $(1) stage, $(2) inputs, $(3) output, $(4) command
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, skipped"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  set -o pipefail; \
	  $(4) 2>&1 | tee $(LOGS)/$(1).log || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt; \
	  echo $$hash > $(BUILD)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan pdn place repair cts_tree cts global_route detail_route eco final gds views signoff \
        scan-shift scan-shift-fails reset-x reset-x-fails check-spares check-spares-fails check-pins-fails check-floorplan-breaks ci-flow check-floorplan check-floorplan-fails function bench-wait-fails gate-enables-fail early ci picture clean

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(NETLIST),$(ORFS) clean_synth >/dev/null && $(ORFS) synth)
	@grep -A1 "Chip area for top module" $(BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/place.odb,$(OPENROAD) flow/place.tcl)

# each stage ends with the worst setup and hold of both modes (reports/modes.txt)
MODE_REPORTS = for mode in func shift; do REPORT_STAGE=$(1) REPORT_MODE=$$mode $(OPENROAD) flow/mode_report.tcl || exit 1; done
SHIFT_INPUTS := flow/shift_hold.tcl flow/mode_report.tcl $(SHIFT_SDC_FILE)

repair: place
	$(call stage,repair,$(BUILD)/place.odb flow/repair.tcl flow/electrical.tcl flow/mode_report.tcl $(COMMON) $(SDC_FILE) $(SHIFT_SDC_FILE),$(BUILD)/placed.odb,( $(OPENROAD) flow/repair.tcl && $(call MODE_REPORTS,repair) ))

cts_tree: repair
	$(call stage,cts_tree,$(BUILD)/placed.odb flow/cts.tcl flow/spare_leaves.tcl $(COMMON) $(SDC_FILE),$(BUILD)/cts_tree.odb,$(OPENROAD) flow/cts.tcl)

# hold in shift is repaired in a session of its own after each optimizing stage, and func is timed again after it
cts: cts_tree
	$(call stage,cts,$(BUILD)/cts_tree.odb flow/cts_repair.tcl flow/rebuffer_chains.tcl flow/electrical.tcl $(SHIFT_INPUTS) $(COMMON) $(SDC_FILE),$(BUILD)/cts.odb,( $(OPENROAD) flow/cts_repair.tcl && SHIFT_STAGE=cts $(OPENROAD) flow/shift_hold.tcl && REPORT_STAGE=cts REPORT_MODE=func $(OPENROAD) flow/mode_report.tcl ))

global_route: cts
	$(call stage,global_route,$(BUILD)/cts.odb flow/global_route.tcl flow/electrical.tcl $(SHIFT_INPUTS) $(COMMON) flow/route.mk $(SDC_FILE),$(BUILD)/global_route.odb,( $(OPENROAD) flow/global_route.tcl && SHIFT_STAGE=global_route $(OPENROAD) flow/shift_hold.tcl && REPORT_STAGE=global_route REPORT_MODE=func $(OPENROAD) flow/mode_report.tcl ))

detail_route: global_route
	$(call stage,detail_route,$(BUILD)/global_route.odb flow/detail_route.tcl $(COMMON) flow/route.mk,$(BUILD)/route.odb,$(OPENROAD) flow/detail_route.tcl)

# the last timing repairs on the routed database, with extracted parasitics, in rounds: each extracts the last
# round's result, repairs and routes again, and the rounds stop once one finds nothing to repair or after
# ECO_ROUNDS (flow/eco.mk)
ECO_COMMAND = ( $(OPENROAD) flow/guides.tcl || exit 1; rm -f $(REPORTS)/eco.txt; \
  for round in $$(seq 1 $(ECO_ROUNDS)); do \
    ECO_ROUND=$$round ECO_MODE=func $(OPENROAD) flow/extract.tcl || exit 1; \
    ECO_ROUND=$$round ECO_MODE=func $(OPENROAD) flow/eco.tcl || exit 1; \
    if ! grep -q "^repaired 0" $(REPORTS)/eco_round_func.txt; then \
      ECO_ROUND=$$round ECO_MODE=shift $(OPENROAD) flow/extract.tcl || exit 1; \
    fi; \
    ECO_ROUND=$$round ECO_MODE=shift $(OPENROAD) flow/eco.tcl || exit 1; \
    if grep -q "^repaired 0" $(REPORTS)/eco_round_func.txt && grep -q "^repaired 0" $(REPORTS)/eco_round_shift.txt; then \
      break; \
    fi; \
  done; \
  ECO_ROUND=$(ECO_ROUNDS) ECO_MODE=shift $(OPENROAD) flow/extract.tcl || exit 1; \
  for mode in func shift; do \
    REPORT_STAGE=eco REPORT_MODE=$$mode $(OPENROAD) flow/mode_report.tcl || exit 1; \
  done )
eco: detail_route
	$(call stage,eco,$(BUILD)/route.odb $(BUILD)/global_route.odb flow/extract.tcl flow/guides.tcl flow/eco.tcl flow/rebuffer_chains.tcl flow/mode_report.tcl $(COMMON) flow/route.mk flow/eco.mk $(SDC_FILE) $(SHIFT_SDC_FILE),$(BUILD)/eco.odb,$(ECO_COMMAND))

final: eco
	$(call stage,final,$(BUILD)/eco.odb flow/final.tcl $(COMMON) flow/route.mk,$(BUILD)/final.odb,ORFS_RESULTS=$(ORFS_RESULTS) $(OPENROAD) flow/final.tcl)

# the platform's KLayout technology, with the LEF paths counted from the DEF's folder, streams the DEF and
# merges the cells' and macros' GDS
ORFS_OBJECTS := $(BUILD)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base
gds: final
	@mkdir -p $(ORFS_OBJECTS)
	cp $(TECH_LEF) $(ORFS_OBJECTS)/klayout_tech.lef
	$(ORFS) do-klayout do-gds-merged
	cp $(ORFS_RESULTS)/6_1_merged.gds $(BUILD)/final.gds

# hand-off views of A0 and B0: GDS, LEF, netlist, SDC for each mode, and SPEF and Liberty for each corner
VIEWS_A0 ?= $(BUILD)/views/a0
VIEWS_B0 ?= $(BUILD)/views/b0
views: gds
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(BUILD)/final.odb VIEW_DIR=$(VIEWS_A0) $(OPENROAD) flow/views.tcl || exit 1; \
	done
	cp $(BUILD)/final.gds $(VIEWS_A0)/xs_coder.gds
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(abspath $(B0_BUILD))/final.odb VIEW_DIR=$(VIEWS_B0) $(OPENROAD) flow/views.tcl || exit 1; \
	done
	cp $(B0_BUILD)/final.gds $(VIEWS_B0)/xs_coder.gds

# the whole flow to GDS, the project's own checks on the final database, then the sign-off command; A0's sign-off
# runs beside B0's ECO and sign-off, each with its own log. The check 'record' holds a run's main figures to
# runs/signoff.csv; a run after a change that moves them renews the file with SIGNOFF_RECORD=--record, and the
# file is committed with the run's record
SIGNOFF_RECORD ?=
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_spares.tcl || status=1; \
	scripts/scan_shift.sh $(BUILD)/final.odb || status=1; \
	mkdir -p $(BUILD)/logs; \
	signoff run signoff/xs_coder.toml -j $(THREADS) $(SIGNOFF_RECORD) > $(BUILD)/logs/signoff_a0.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory b0_eco || status=1; \
	$(MAKE) --no-print-directory b0-xor || status=1; \
	SIM_DIR=$(abspath $(B0_BUILD))/sim scripts/scan_shift.sh $(abspath $(B0_BUILD))/final.odb || status=1; \
	for variant in a0 b0; do \
	  dir=$$([ $$variant = a0 ] && echo $(BUILD) || echo $(abspath $(B0_BUILD))); \
	  CHECK_DB=$$dir/final.odb CHECK_SPEF_SLOW=$$dir/route_slow.spef CHECK_SPEF_FAST=$$dir/route_fast.spef \
	    CHECK_SDC=$(abspath $(SDC_FILE)) $(OPENROAD) scripts/electrical_margins.tcl > $(BUILD)/logs/margins_$$variant.log 2>&1; \
	  rc=$$?; tail -1 $(BUILD)/logs/margins_$$variant.log; \
	  if [ $$rc -ne 0 ] && ! { [ $$rc -eq 1 ] && grep -q "^FAIL .* nets over" $(BUILD)/logs/margins_$$variant.log; }; then status=1; fi; \
	done; \
	signoff run signoff/xs_coder_b0.toml -j $(THREADS) $(SIGNOFF_RECORD) > $(BUILD)/logs/signoff_b0.log 2>&1 & b0=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	wait $$a0 || status=1; \
	wait $$b0 || status=1; \
	cat $(BUILD)/logs/signoff_a0.log $(BUILD)/logs/signoff_b0.log; \
	exit $$status

# through placement; every stage exits non-zero on its own checks, and both modes are read again here
ci-flow: place
	CHECK_STAGE=place MODE_SDC=$(SDC_FILE) $(OPENROAD) flow/check_sdc.tcl
	CHECK_STAGE=place MODE_SDC=$(SHIFT_SDC_FILE) $(OPENROAD) flow/check_sdc.tcl

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy whose bank 4 leaves channel 0 20 um narrower than the least width
check-floorplan-fails:
	CHECK_SOURCE=$(BUILD)/place.odb CHECK_DB=$(BUILD)/moved_bank.odb $(OPENROAD) scripts/move_bank.tcl
	! CHECK_DB=$(BUILD)/moved_bank.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/moved_bank.log 2>&1
	grep -q "^FAIL channel" $(LOGS)/moved_bank.log
	@echo "check_floorplan fails on the moved bank, as it must"

# the project's own checks; each has a twin that must fail on a broken copy
SPARES_DB ?= $(BUILD)/place.odb

check-spares:
	CHECK_DB=$(SPARES_DB) $(OPENROAD) scripts/check_spares.tcl

# the check must fail on a copy without the spare clusters of a 150 um window in the east region, on one whose
# first clk spare flop is clocked from the pclk port net, and on one whose first tied clk spare flop stands over
# 100 um from any clocked flop; SPARES_SOURCE may be any stage's database, with or without the clock tree
SPARES_SOURCE ?= $(BUILD)/place.odb
check-spares-fails:
	@mkdir -p $(LOGS)
	CHECK_SOURCE=$(SPARES_SOURCE) CHECK_DB=$(BUILD)/removed_spares.odb $(OPENROAD) scripts/remove_spares.tcl
	! CHECK_DB=$(BUILD)/removed_spares.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/removed_spares.log 2>&1
	grep -q "^FAIL square" $(LOGS)/removed_spares.log
	@echo "check_spares fails without the spares of one window, as it must"
	CHECK_SOURCE=$(SPARES_SOURCE) CHECK_DB=$(BUILD)/misclocked_spare.odb $(OPENROAD) scripts/misclock_spare.tcl
	! CHECK_DB=$(BUILD)/misclocked_spare.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/misclocked_spare.log 2>&1
	grep -q "^FAIL spare_clk_1_flop/CLK is on" $(LOGS)/misclocked_spare.log
	@echo "check_spares fails with a clk spare flop on the pclk port net, as it must"
	CHECK_SOURCE=$(SPARES_SOURCE) CHECK_DB=$(BUILD)/stranded_spare.odb $(OPENROAD) scripts/strand_spare.tcl
	! CHECK_DB=$(BUILD)/stranded_spare.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/stranded_spare.log 2>&1
	grep -q "^FAIL leaf: spare_clk_[0-9]*_flop, tied, has no clk" $(LOGS)/stranded_spare.log
	@echo "check_spares fails with a tied spare flop far from any clock leaf, as it must"

# the check must fail on a copy whose pins coef_data[0] and coef_data[63] trade places
check-pins-fails:
	CHECK_SOURCE=$(BUILD)/place.odb CHECK_DB=$(BUILD)/swapped_pins.odb $(OPENROAD) scripts/swap_pins.tcl
	! CHECK_DB=$(BUILD)/swapped_pins.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/swapped_pins.log 2>&1
	grep -q "^FAIL north pins" $(LOGS)/swapped_pins.log
	@echo "check_floorplan fails on the swapped pins, as it must"

BREAK_SOURCE ?= $(BUILD)/place.odb

# every item of check_floorplan must fail, and fail alone, on a copy of the database or the settings with one fault
check-floorplan-breaks:
	@mkdir -p $(LOGS); failed=0; \
	for entry in \
	  "orientation|u_coef_store/g_bank\[0\]\.u_sram/u_macro is R270, its pin edge must face east into channel 0" \
	  "table_edge|u_count_store/g_table\[1\]\.u_table/u_macro is MX" \
	  "pin_side|port apb_sel is on the elsewhere edge, not west" \
	  "density|region input density .* is more than" \
	  "utilization|utilization .* is outside" \
	  "halo|u_count_store/g_table\[1\]\.u_table/u_macro has no halo" \
	  "scan|1 flops have no scan input" \
	  "routing_layer|MAX_ROUTING_LAYER is TopMetal2, above Metal5" \
	  "pin_layer|pin layer TopMetal1 is above Metal5" \
	  "scan_chains|SCAN_CHAINS is 7, the specification has 8"; do \
	  kind=$${entry%%|*}; pattern=$${entry#*|}; log=$(LOGS)/broken_$$kind.log; \
	  database=$(BUILD)/broken_$$kind.odb; config=flow/config.mk; \
	  case $$kind in \
	    routing_layer) edit='s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' ;; \
	    pin_layer) edit='s/^export PIN_LAYERS = .*/export PIN_LAYERS = Metal2 Metal3 TopMetal1/' ;; \
	    scan_chains) edit='s/^export SCAN_CHAINS = .*/export SCAN_CHAINS = 7/' ;; \
	    *) edit= ;; \
	  esac; \
	  rm -f $$log $$database; \
	  if [ -n "$$edit" ]; then \
	    database=$(BREAK_SOURCE); config=$(BUILD)/broken_$$kind.mk; \
	    sed "$$edit" flow/config.mk > $$config; \
	  else \
	    CHECK_SOURCE=$(BREAK_SOURCE) CHECK_DB=$$database BREAK=$$kind \
	      $(OPENROAD) scripts/break_floorplan.tcl >> $$log 2>&1; \
	  fi; \
	  if [ ! -f $$database ]; then \
	    echo "$$kind: $$database is missing, see $$log"; failed=1; \
	  elif CHECK_CONFIG=$$config CHECK_DB=$$database $(OPENROAD) scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "$$kind: check_floorplan passed on the broken copy"; failed=1; \
	  elif ! grep -q "^FAIL $$pattern" $$log; then \
	    echo "$$kind: check_floorplan failed without FAIL $$pattern"; failed=1; \
	  elif [ "$$(grep -c '^FAIL' $$log)" != 1 ]; then \
	    echo "$$kind: check_floorplan reported more than the one fault"; failed=1; \
	  else \
	    echo "$$kind: $$(grep '^FAIL' $$log)"; \
	  fi; \
	done; \
	exit $$failed

SCAN_DB ?= $(BUILD)/place.odb

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB)

# the shift check must fail on chain 3 alone when one of its flops is taken out of shift
scan-shift-fails:
	@mkdir -p $(LOGS)
	! scripts/scan_shift.sh --cut-chain 3 $(BUILD)/place.odb > $(LOGS)/scan_shift_cut.log 2>&1
	grep -q "^FAIL chain 3:" $(LOGS)/scan_shift_cut.log
	test $$(grep -c "^PASS chain" $(LOGS)/scan_shift_cut.log) -eq 7
	@echo "scan_shift fails on the cut chain 3, as it must"

reset-x: synth
	scripts/reset_x.sh $(NETLIST)

# the reset check must fail when the flop that drives cs_valid has its reset tied inactive
reset-x-fails: synth
	@mkdir -p $(LOGS)
	! scripts/reset_x.sh --tie-reset cs_valid $(NETLIST) > $(LOGS)/reset_x_tied.log 2>&1
	grep -q "^UNKNOWN cs_valid" $(LOGS)/reset_x_tied.log
	grep -q "^FAIL reset x" $(LOGS)/reset_x_tied.log
	@echo "reset_x fails with the reset of cs_valid tied inactive, as it must"

function:
	signoff run signoff/xs_coder.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/../signoff/function
	python3 -m pytest -q model

# the bench must fail a precinct that waits for its predecessor in a run that keeps cs_ready within the allowance
bench-wait-fails:
	WORK=$(BUILD)/bench_wait THREADS=$(THREADS) scripts/bench_wait_fails.sh

# each clock gate's idle assertion must fail on a copy of the RTL that keeps that gate's enable high while its unit
# is idle
gate-enables-fail:
	WORK=$(BUILD)/broken_gates THREADS=$(THREADS) scripts/gate_enables_fail.sh

early: place
	signoff run signoff/xs_coder.toml --early $(BUILD)/place.odb -j $(THREADS) --out $(BUILD)/../signoff/early

ci: function bench-wait-fails gate-enables-fail b0-function b0-fails b0-antenna-fails ci-flow early check-floorplan check-floorplan-fails check-pins-fails check-floorplan-breaks check-spares check-spares-fails \
    scan-shift scan-shift-fails reset-x reset-x-fails

# layout picture of a stage's database, for the run records
PICTURE_STAGE ?= placed
picture:
	PICTURE_DB=$(BUILD)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(BUILD)/$(PICTURE_STAGE).boxes $(OPENROAD) scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py $(BUILD)/$(PICTURE_STAGE).boxes runs/$(PICTURE_STAGE).png

clean:
	rm -rf $(BUILD)

# an OpenROAD script of one's own with the flow's settings, to inspect a stage's database
inspect:
	$(OPENROAD) $(SCRIPT)

# B0 respin: the patches of eco/ on copies of rtl/ and the bench in B0_BUILD, never on rtl/ or tb/
B0_BUILD ?= build/b0
B0_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: b0-rtl b0-cases b0-function b0-fails

b0-rtl:
	rm -rf $(B0_BUILD)/rtl $(B0_BUILD)/tb
	mkdir -p $(B0_BUILD)/tb
	cp -r rtl $(B0_BUILD)/rtl
	cp tb/xs_coder_tb.sv $(B0_BUILD)/tb/
	patch -s -p1 -d $(B0_BUILD) < eco/b0_rtl.patch
	patch -s -p1 -d $(B0_BUILD) < eco/b0_tb.patch

# the B0 programs, tests/cases/b0_*.hex
b0-cases:
	python3 eco/b0_cases.py

# model tests, programs as generated, the A0 runs with B0's expectations and B0's own runs, the register
# file's bit alone, and the gate count of each change
b0-function: b0-rtl
	python3 -m pytest -q eco/test_model_b0.py
	rm -rf $(B0_BUILD)/cases
	python3 eco/b0_cases.py --output $(B0_BUILD)/cases > /dev/null
	for file in $(B0_BUILD)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "tests/cases/$$(basename $$file) is stale, run make b0-cases"; exit 1; }; \
	done
	mapfile -t runs < <($(B0_RUNS)); \
	eco/b0_bench.sh $(B0_BUILD)/rtl $(B0_BUILD)/tb/xs_coder_tb.sv $(B0_BUILD)/bench "$${runs[@]}" "+test=reserve" "+test=no_fit"
	eco/b0_regs.sh $(B0_BUILD)/rtl $(B0_BUILD)/regs
	eco/b0_gates.sh rtl $(B0_BUILD)/rtl $(B0_BUILD)/gates

# every B0 check must fail on a copy with one fault
b0-fails: b0-rtl
	eco/b0_fails.sh $(B0_BUILD)

# B0 metal-only ECO: the patched RTL synthesized with A0's settings, its changed and new registers mapped onto
# spares of A0's final database, the touched nets routed again, extraction and GDS in B0_BUILD
B0_START ?= $(BUILD)/final.odb
B0_SYNTH = $(abspath $(B0_BUILD))/synth
B0_NETLIST = $(B0_SYNTH)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
B0_RESULTS = $(abspath $(B0_BUILD))/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
B0_OBJECTS = $(abspath $(B0_BUILD))/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base
B0_ROUTE_ITERATIONS ?= 64
# B0_ROUTE=0 stops after the netlist edit, with edited.odb and edited.v in B0_BUILD
B0_ROUTE ?= 1
B0_MAX_GATES ?= 30
B0_CHAIN_BALANCE ?= 0.05
# rounds of B0's antenna repair by lifted guides (flow/b0_antenna.tcl)
B0_ANTENNA_ROUNDS ?= 3
B0_ENV = WORK_HOME=$(abspath $(B0_BUILD)) REPORTS=$(abspath $(B0_BUILD))/reports LOGS=$(abspath $(B0_BUILD))/logs \
         B0_BUILD=$(abspath $(B0_BUILD)) B0_START=$(abspath $(B0_START)) B0_RESULTS=$(B0_RESULTS) \
         B0_FLAT=$(abspath $(B0_BUILD))/b0_flat.v B0_ROUTE_ITERATIONS=$(B0_ROUTE_ITERATIONS) B0_ROUTE=$(B0_ROUTE) \
         B0_MAX_GATES=$(B0_MAX_GATES) B0_CHAIN_BALANCE=$(B0_CHAIN_BALANCE) B0_ANTENNA_ROUNDS=$(B0_ANTENNA_ROUNDS)

.PHONY: b0-synth b0_eco b0-eco-fails b0-antenna-fails b0-xor b0-xor-fails

b0-synth: b0-rtl
	$(MAKE) --no-print-directory synth WORK_HOME=$(B0_SYNTH) RTL_DIR=$(abspath $(B0_BUILD))/rtl

b0_eco: b0-synth
	@mkdir -p $(B0_BUILD)/logs $(B0_OBJECTS) $(abspath $(B0_BUILD))/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
	B0_NETLIST=$(B0_NETLIST) $(B0_ENV) $(OPENROAD) eco/b0_netlist.tcl > $(B0_BUILD)/logs/b0_netlist.log
	set -o pipefail; $(B0_ENV) $(OPENROAD) flow/b0_eco.tcl 2>&1 | tee $(B0_BUILD)/logs/b0_eco.log
ifneq ($(B0_ROUTE),0)
	$(B0_ENV) $(OPENROAD) flow/extract.tcl > $(B0_BUILD)/logs/b0_extract.log
	cp $(TECH_LEF) $(B0_OBJECTS)/klayout_tech.lef
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(B0_BUILD)) NUM_CORES=$(THREADS) do-klayout do-gds-merged
	cp $(B0_RESULTS)/6_1_merged.gds $(B0_BUILD)/final.gds
endif

# the check of the edited netlist must refuse it with one spare mux's data inputs swapped, and with the no-fit
# bit's read merge lost
b0-eco-fails:
	for fault in mux merge; do \
	  ! $(PYTHON_EXE) eco/b0_patch.py --check $(B0_BUILD)/edited.v --fault $$fault --flops $(B0_BUILD)/new_flops.txt \
	    --a0 $(B0_BUILD)/a0.v --b0 $(B0_BUILD)/b0_flat.v --liberty $(SLOW_LIB_FILES) $(ADDITIONAL_SLOW_LIBS) \
	    --work $(B0_BUILD)/check_$$fault > $(B0_BUILD)/logs/check_$$fault.log 2>&1 || exit 1; \
	  grep -q "^FAIL b0 patch: the patched netlist differs" $(B0_BUILD)/logs/check_$$fault.log || exit 1; \
	  echo "the B0 netlist check fails on the $$fault fault, as it must"; \
	done

# the reader of check_antennas' report in B0's antenna repair must refuse a report it cannot place or that names
# fewer nets than the count, and read a well-formed one
b0-antenna-fails:
	WORK=$(abspath $(B0_BUILD))/antenna_fails $(OPENROAD) scripts/b0_antenna_fails.tcl

# base layers of A0 and B0 must be identical
B0_XOR_A0 ?= $(BUILD)/final.gds
b0-xor:
	$(PYTHON_EXE) scripts/base_xor.py $(B0_XOR_A0) $(B0_BUILD)/final.gds

# the XOR must fail on a copy of A0's GDS with one standard cell moved by four sites
b0-xor-fails:
	@mkdir -p $(B0_BUILD)/logs
	! $(PYTHON_EXE) scripts/base_xor.py --move-one-cell 4 $(B0_XOR_A0) $(B0_XOR_A0) > $(B0_BUILD)/logs/xor_moved.log 2>&1
	grep -q "^FAIL base layers" $(B0_BUILD)/logs/xor_moved.log
	@echo "base_xor fails on the moved cell, as it must"
