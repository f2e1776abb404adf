export PLATFORM = ihp-sg13g2
export DESIGN_NAME = xs_coder
export DESIGN_NICKNAME = xs_coder

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WORK_HOME ?= $(PROJECT_ROOT)/build/xs_coder

# sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/xs_pkg.sv $(filter-out %/xs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/xs_coder_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/xs_coder_shift.sdc
export PIN_ORDER_FILE = $(PROJECT_ROOT)/constraints/pin_order.txt

# macros
export BANK_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export TABLE_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef \
                         $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
# map and report at the slow corner that timing is signed off at
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# xs_clock_gate instantiates sg13g2_slgcp_1, which the platform lists as dont_use
export override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# floorplan
export REMOVE_ABC_BUFFERS = 1
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 3
export REGION_TOLERANCE = 10
export ASPECT_RATIO = 1.3
# outline fixed at the second RTL freeze (seven lanes): the cell area of trial T4 after the clock tree at 53% of
# the core less the macros, with scripts/freeze_outline.tcl
export CORE_WIDTH = 2180.16
export CORE_HEIGHT = 1678.32
# cell area that the clock tree and its repairs add after placement, measured in the first full pass
export LATER_GROWTH = 1.09
export CHANNEL_MIN = 60
# the bank channels carry all the banks' wiring north, so the bank row is filled below the target
export BANK_ROW_UTILIZATION = 45
# with the count tables in a row the logic regions read 58.7% on average at placement, and the register strip at
# 45% was 11.5 points below that (trial T12), beyond the 10 points that the regions may differ by
export REGS_UTILIZATION = 50
export MACRO_HALO = 10
# space between the backs of neighbouring banks (um)
export BANK_GAP = 3.84
# the count tables stand side by side under the north edge (row), or stacked at the head of the middle column or
# at its foot, TABLE_CORRIDOR clear of the middle regions (head) or of the bank row's halo (foot)
export TABLE_STACK ?= row
export TABLE_CORRIDOR ?= 30
export SCAN_CHAINS = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# global route's range ends one layer higher, with no capacity there (flow/common.tcl)
export ROUTE_CEILING_LAYER = TopMetal1
export PIN_LAYERS = Metal2 Metal3
