# ============================================================================
# config.mk
# ORFS synthesis of the top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = acq_top
export DESIGN_NICKNAME = acq_top

TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
                            $(TOP_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/acq_top_func.sdc

# The lane is read for its ports alone and kept as a black box, because the
# top is placed against the lane's own placed views.
export SYNTH_BLACKBOXES   = acq_lane

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(PROJECT_ROOT)/flow/common/asap7.mk
