# ============================================================================
# top.mk
# Top-level synthesis, lane views and placement stages
# ============================================================================

TOP            := $(BUILD)/top
TOP_ORFS       := $(TOP)/orfs
TOP_RTL        := $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST    := $(TOP_ORFS)/results/asap7/acq_top/base/1_2_yosys.v
TOP_CORES      ?= 4

LANE_PLACED    := $(LANE)/3_3_place.odb
TOP_LANE_VIEWS := $(TOP)/lane_views

.PHONY: top-synth top-views top-floorplan top-scan top-pdn top-gplace top-resize top-place \
        top-image top-congestion top-crossings clean-top

# ---------------------------------------------------------------- settings

# floorplan
TOP_UTILIZATION     = 52
TOP_DIE_HEIGHT      = 261.9
TOP_MAX_CHANNEL     = 12
TOP_PAIR_CHANNEL    = 11
TOP_MACRO_HALO      = 1
TOP_NORTH_ROWS      = 8

# scan
TOP_SCAN_BAND       = 4

# placement
TOP_PLACE_DENSITY   = 0.50
TOP_NORTH_KEEPOUT   = 1
TOP_MAX_UTILIZATION = 85

# global route adjustments, trial and final
TOP_GRT_LOWER_LAYERS     = M2-M5
TOP_GRT_LOWER_ADJUSTMENT = 0.25
TOP_GRT_UPPER_LAYERS     = M6-M7
TOP_GRT_UPPER_ADJUSTMENT = 0.10

# clock wire estimate of the register trees: resistance (kohm/um) and
# capacitance (fF/um) of the routed layer mix of run top-17's register tree
# nets, weighted by length (scripts/clock_wire_mix.py; setup.tcl says why)
TOP_CLOCK_WIRE_RC = 0.0263 0.166

TOP_SETTINGS = TOP_UTILIZATION TOP_DIE_HEIGHT TOP_MAX_CHANNEL TOP_PAIR_CHANNEL TOP_MACRO_HALO TOP_NORTH_ROWS \
               TOP_SCAN_BAND TOP_PLACE_DENSITY TOP_NORTH_KEEPOUT TOP_MAX_UTILIZATION \
               TOP_GRT_LOWER_LAYERS TOP_GRT_LOWER_ADJUSTMENT TOP_GRT_UPPER_LAYERS TOP_GRT_UPPER_ADJUSTMENT \
               TOP_CLOCK_WIRE_RC

# ---------------------------------------------------------------- synthesis

ORFS_TOP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(CURDIR)/$(TOP_ORFS) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(TOP_NETLIST): $(wildcard rtl/common/*.sv) $(LANE_RTL) $(TOP_RTL) \
                flow/top/config.mk flow/common/asap7.mk flow/common/synth.tcl \
                constraints/acq_top_func.sdc
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) $(CURDIR)/$@

top-synth: $(TOP_NETLIST)

# ---------------------------------------------------------------- lane views

# One session for each corner. The LEF comes with the slow view.
ABSTRACT_ENV = $(STAGE_ENV) FLOW_SDC=$(CURDIR)/constraints/acq_lane_func.sdc \
               STAGE_INPUT=$(CURDIR)/$(LANE_PLACED) STAGE_OUTPUT=$(CURDIR)/$(TOP_LANE_VIEWS)

$(TOP_LANE_VIEWS)/acq_lane.lef $(TOP_LANE_VIEWS)/acq_lane_SS.lib &: $(LANE_PLACED) \
    flow/top/lane_abstract.tcl flow/common/abstract.tcl constraints/acq_lane_func.sdc $(SEQ_LIBERTY)
	mkdir -p $(TOP)/logs
	env $(ABSTRACT_ENV) ABSTRACT_CORNER=SS timeout 1800 openroad -exit -no_init \
	  flow/top/lane_abstract.tcl 2>&1 | tee $(TOP)/logs/lane_views_SS.log

$(TOP_LANE_VIEWS)/acq_lane_%.lib: $(LANE_PLACED) \
    flow/top/lane_abstract.tcl constraints/acq_lane_func.sdc $(SEQ_LIBERTY)
	mkdir -p $(TOP)/logs
	env $(ABSTRACT_ENV) ABSTRACT_CORNER=$* timeout 1800 openroad -exit -no_init \
	  flow/top/lane_abstract.tcl 2>&1 | tee $(TOP)/logs/lane_views_$*.log

TOP_VIEWS := $(TOP_LANE_VIEWS)/acq_lane.lef $(foreach corner,SS FF TT,$(TOP_LANE_VIEWS)/acq_lane_$(corner).lib)

top-views: $(TOP_VIEWS)

# ---------------------------------------------------------------- stages

TOP_ENV = $(STAGE_ENV) FLOW_SDC=$(CURDIR)/constraints/acq_top_func.sdc \
          LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) \
          $(foreach setting,$(TOP_SETTINGS),$(setting)='$($(setting))')
TOP_COMMON = flow/top/setup.tcl flow/common/open.tcl flow/top/top.mk constraints/acq_top_func.sdc \
             $(SEQ_LIBERTY) $(TOP_VIEWS)

# stage script, input, output database
define top_stage
	mkdir -p $(TOP)/logs $(TOP)/reports
	env $(TOP_ENV) STAGE_INPUT=$(CURDIR)/$(2) STAGE_OUTPUT=$(CURDIR)/$(3) \
	  STAGE_REPORTS=$(CURDIR)/$(TOP)/reports \
	  timeout 7200 openroad -exit -no_init -threads $(TOP_CORES) $(1) \
	  2>&1 | tee $(TOP)/logs/$(basename $(notdir $(3))).log
endef

$(TOP)/2_1_floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/floorplan.tcl,$<,$@)

$(TOP)/2_2_scan.odb: $(TOP)/2_1_floorplan.odb flow/common/scan_swap.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/common/scan_swap.tcl,$<,$@)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_scan.odb flow/top/pdn.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/pdn.tcl,$<,$@)

$(TOP)/3_1_gplace.odb: $(TOP)/2_3_pdn.odb flow/top/global_place.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/global_place.tcl,$<,$@)

$(TOP)/3_2_resize.odb: $(TOP)/3_1_gplace.odb flow/top/resize.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/resize.tcl,$<,$@)

$(TOP)/3_3_place.odb: $(TOP)/3_2_resize.odb flow/top/detail_place.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/detail_place.tcl,$<,$@)

# ---------------------------------------------------------------- pictures and congestion

$(TOP)/reports/place.png $(TOP)/reports/congestion.png &: $(TOP)/3_3_place.odb flow/top/image.tcl
	mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(CURDIR)/$< STAGE_OUTPUT=$(CURDIR)/$(@D) \
	  timeout 600 openroad -gui -exit -no_init flow/top/image.tcl 2>&1 | tee $(TOP)/logs/image.log

$(TOP)/reports/congestion.rpt: $(TOP)/3_3_place.odb flow/top/congestion.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/congestion.tcl,$<,$@)

$(TOP)/reports/strip_crossings.txt: $(TOP)/3_3_place.odb flow/top/strip_crossings.tcl
	mkdir -p $(@D)
	env STAGE_INPUT=$(CURDIR)/$< timeout 900 openroad -exit -no_init flow/top/strip_crossings.tcl \
	  2>&1 | tee $(TOP)/logs/strip_crossings.log | grep -E '^(cut|  )' > $@

top-image:      $(TOP)/reports/place.png
top-congestion: $(TOP)/reports/congestion.rpt
top-crossings:  $(TOP)/reports/strip_crossings.txt

top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan:      $(TOP)/2_2_scan.odb
top-pdn:       $(TOP)/2_3_pdn.odb
top-gplace:    $(TOP)/3_1_gplace.odb
top-resize:    $(TOP)/3_2_resize.odb
top-place:     $(TOP)/3_3_place.odb

clean-top:
	rm -rf $(TOP)
