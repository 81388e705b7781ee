# ============================================================================
# config.mk
# ORFS synthesis of the lane
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = acq_lane
export DESIGN_NICKNAME = acq_lane

LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))

export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/common/acq_pkg.sv \
                         $(PROJECT_ROOT)/rtl/common/acq_clock_gate.sv \
                         $(LANE_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/acq_lane_func.sdc

include $(PROJECT_ROOT)/flow/common/asap7.mk
