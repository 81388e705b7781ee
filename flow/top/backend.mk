# ============================================================================
# backend.mk
# Top clock tree, routing, ECO, final views and GDS
# ============================================================================

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-route-image top-signoff

# ---------------------------------------------------------------- settings

# Lane views: the early views for the tree, hold repair and routing, and
# the routed lane's for the routed ECO, the final views and sign-off.
TOP_TREE_VIEWS           ?= $(LANE)/views_early
TOP_FINAL_VIEWS          ?= $(LANE)/views

# clock tree
TOP_BRANCH_GATE          = ICGx4_ASAP7_75t_L
TOP_CLOCK_GATE           = ICGx2_ASAP7_75t_L
TOP_ROOT_MUX             = AO22x2_ASAP7_75t_L
TOP_ROOT_BUFFER          = BUFx16f_ASAP7_75t_L
TOP_TRUNK_BUFFER         = BUFx12f_ASAP7_75t_L
TOP_TRUNK_STEP           = 140
TOP_REGISTER_COLUMNS     = 8
TOP_COLUMN_BUFFER        = BUFx24_ASAP7_75t_L
TOP_HTREE_BUFFER         = BUFx16f_ASAP7_75t_L
TOP_HTREE_OFFSET         = 4
TOP_DELAY_BUFFER         = BUFx4_ASAP7_75t_L
TOP_DELAY_STEP           = 25
TOP_LEAF_TOLERANCE       = 6
TOP_LEAF_CHAIN           = 8
TOP_LEAF_STEP            = 30
TOP_TAP_TOLERANCE        = 10
TOP_TAP_REACH            = 50
TOP_SRAM_LEAD            = 140
# The pairs at the strip's ends find a net 140 ps ahead only beyond 40 um.
TOP_SRAM_REACH           = 80
TOP_SRAM_BUFFER          = BUFx8_ASAP7_75t_L
# delay of the SRAM's own buffer beside its pin, with its 25 fF, at SS (ps)
TOP_SRAM_BUFFER_DELAY    = 35
TOP_CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
TOP_CTS_BUFFERS          = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TOP_CTS_CLUSTER_SIZE     = 16
TOP_CTS_CLUSTER_DIAMETER = 30
TOP_CTS_SETUP_MARGIN     = 10
TOP_HOLD_MARGIN          = 10
TOP_HOLD_BUFFER_PERCENT  = 40
# input ports whose paths into function D pins shift hold repair covers
# (shift_links.tcl)
TOP_SHIFT_HOLD_PORTS     = s_axi_* desc_*
# nets whose wires an ECO session destroys: those of cells within this
# reach (um) of an edited cell in its row, or all
TOP_ECO_RELEASE          = 1.0
# Rounds of rip-up in an ECO's incremental global route. The spine and the
# signal nets were routed apart, and together they leave overflow that the
# incremental route cannot clear: without a limit it ran for over an hour on
# one thread (run top-17), with three rounds it took 207 s and left 71
# tracks of overflow among the 861 nets that it routed, for the detailed
# router.
TOP_ECO_GRT_ITERATIONS   = 3
# setup margin (ps) of the threshold swaps on the final route (eco_vt.tcl),
# and the hold slack (ps) below which a swapped cell goes back to RVT
# (eco_vt_hold.tcl)
TOP_VT_SETUP_MARGIN      = 5
TOP_VT_HOLD_MARGIN       = 5
# input ports whose function D pins get shift hold repair in the last
# session, where the ingress ports join them (run top-34: -7.1 ps at FF from
# ing_carrier[7] after the final route)
TOP_FINAL_SHIFT_HOLD_PORTS = s_axi_* desc_* ing_*
# distance (um) from clk_core's pin centre within which no other port pin
# stays on its edge (eco_pins.tcl)
TOP_PIN_CLEARANCE        = 0.5

# global route
# The layer adjustments are top.mk's, which the trial route shares.
TOP_MAX_ROUTING_LAYER    = M7
# layers of the clock nets above the leaves (trunk, H-tree, register trees)
TOP_CLOCK_LAYERS         = M6-M7
# lowest layer of the clock leaves' routes
TOP_LEAF_MIN_LAYER       = M4
# share of a gcell's tracks on its layer kept for a clock spine net routed
# through it (three times that on the trunk's wide rule)
TOP_SPINE_RESERVE        = 0.12
TOP_GRT_SETUP_MARGIN     = 5
# Repair on the global routes (grt_repair.tcl), hold on them (grt_hold.tcl)
# and a global route of the repaired database from the start
# (5_1_regrt.odb). The detailed routes after the repair's own bounded
# incremental route did not converge in runs top-20 and top-21; with the
# new global route, run top-24's ended clean in 1 hour 39 minutes on eight
# threads, and extracted at SS it read 1,056 slew misses and -138.6 ps
# against 3,140 and -245.3 ps without these stages (run top-23). With 0,
# the global route goes to the detailed router as it is (run top-23).
TOP_GRT_REPAIR           = 1

# fill
TOP_FILL_CELLS           = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

TOP_BACKEND_SETTINGS = TOP_BRANCH_GATE TOP_CLOCK_GATE TOP_ROOT_MUX TOP_ROOT_BUFFER TOP_TRUNK_BUFFER TOP_TRUNK_STEP \
                       TOP_REGISTER_COLUMNS TOP_COLUMN_BUFFER TOP_HTREE_BUFFER \
                       TOP_HTREE_OFFSET TOP_DELAY_BUFFER TOP_DELAY_STEP TOP_LEAF_TOLERANCE TOP_LEAF_CHAIN TOP_LEAF_STEP TOP_TAP_TOLERANCE TOP_TAP_REACH TOP_SRAM_LEAD TOP_SRAM_REACH TOP_SRAM_BUFFER TOP_SRAM_BUFFER_DELAY TOP_CTS_ROOT_BUFFER TOP_CTS_BUFFERS \
                       TOP_CTS_CLUSTER_SIZE TOP_CTS_CLUSTER_DIAMETER TOP_CTS_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT TOP_SHIFT_HOLD_PORTS TOP_ECO_RELEASE TOP_ECO_GRT_ITERATIONS TOP_VT_SETUP_MARGIN TOP_VT_HOLD_MARGIN TOP_PIN_CLEARANCE \
                       TOP_MAX_ROUTING_LAYER TOP_CLOCK_LAYERS TOP_LEAF_MIN_LAYER TOP_SPINE_RESERVE TOP_GRT_SETUP_MARGIN TOP_GRT_REPAIR TOP_FILL_CELLS

TOP_FUNC_SDC  = constraints/acq_top_func.sdc
TOP_SHIFT_SDC = constraints/acq_top_shift.sdc
TOP_FINAL_LEF = $(TOP_FINAL_VIEWS)/acq_lane.lef
TOP_FINAL_LIB = $(foreach corner,SS FF TT,$(TOP_FINAL_VIEWS)/acq_lane_$(corner).lib)
TOP_TREE_DEPS = $(TOP_TREE_VIEWS)/acq_lane.lef $(foreach corner,SS FF TT,$(TOP_TREE_VIEWS)/acq_lane_$(corner).lib)

# The lane views named here replace the placed lane's views of top.mk.
TOP_STAGE_VIEWS = $(TOP_FINAL_VIEWS)
TOP_BACKEND_ENV = $(TOP_ENV) LANE_VIEWS=$(abspath $(TOP_STAGE_VIEWS)) \
                  FLOW_SHIFT_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) \
                  $(foreach setting,$(TOP_BACKEND_SETTINGS),$(setting)='$($(setting))')
TOP_BACKEND_COMMON = $(TOP_COMMON) flow/common/corners.tcl flow/top/backend.mk flow/top/clock_tree.tcl flow/top/shift_links.tcl \
                     $(TOP_SHIFT_SDC)
TOP_TREE_COMMON    = $(TOP_BACKEND_COMMON) $(TOP_TREE_DEPS)
TOP_FINAL_COMMON   = $(TOP_BACKEND_COMMON) $(TOP_FINAL_LEF) $(TOP_FINAL_LIB)

$(TOP)/4_1_cts.odb $(TOP)/4_2_shift.odb $(TOP)/4_3_hold.odb $(TOP)/5_1_grt.odb $(TOP)/5_1_repair.odb \
    $(TOP)/5_1_shift.odb $(TOP)/5_1_hold.odb $(TOP)/5_1_regrt.odb $(TOP)/5_2_route.odb: private TOP_STAGE_VIEWS = $(TOP_TREE_VIEWS)

# The stages from the tree on run on seven threads, beside a lane run on
# eight. Detailed routing of the top reached 36 GB on seven threads and
# runs alone, on twelve.
TOP_STAGE_TIMEOUT  = 7200
TOP_ROUTE_TIMEOUT  = 28800
TOP_BACKEND_CORES  = 7
TOP_ROUTE_CORES    = 12

# stage script, input database, output database, extra settings
define top_backend_stage
	mkdir -p $(TOP)/logs $(TOP)/reports
	env $(TOP_BACKEND_ENV) $(4) STAGE_INPUT=$(CURDIR)/$(2) STAGE_OUTPUT=$(CURDIR)/$(3) \
	  STAGE_REPORTS=$(CURDIR)/$(TOP)/reports \
	  timeout $(TOP_STAGE_TIMEOUT) openroad -exit -no_init -threads $(TOP_BACKEND_CORES) $(1) \
	  2>&1 | tee $(TOP)/logs/$(basename $(notdir $(3))).log
endef

# ---------------------------------------------------------------- clock tree and hold

$(TOP)/4_1_cts.odb: $(TOP)/3_3_place.odb flow/top/cts.tcl flow/common/scan.tcl flow/lane/clock_balance.tcl \
                    $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/cts.tcl,$<,$@)

# Shift has no divided clocks, so both corners share a session. Function
# hold is repaired at the fast corner alone.
$(TOP)/4_2_shift.odb: $(TOP)/4_1_cts.odb flow/top/hold.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/hold.tcl,$<,$@,HOLD_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) HOLD_CORNERS='SS FF')

$(TOP)/4_3_hold.odb: $(TOP)/4_2_shift.odb flow/top/hold.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/hold.tcl,$<,$@,HOLD_SDC=$(CURDIR)/$(TOP_FUNC_SDC) HOLD_CORNERS=FF)

# ---------------------------------------------------------------- routing

$(TOP)/5_1_grt.odb: $(TOP)/4_3_hold.odb flow/top/global_route.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/global_route.tcl,$<,$@)

# Slew and setup are repaired on the global routes, which run up to three
# times the placed length round crowded gcells.
$(TOP)/5_1_repair.odb: $(TOP)/5_1_grt.odb flow/top/grt_repair.tcl flow/common/eco.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/grt_repair.tcl,$<,$@)

# The repair's incremental route is bounded to a few rounds, since around
# the spine it does not clear all overflow, and the detailed routes on such
# guides converged too slowly (runs top-20 and top-21). The repaired
# database is therefore routed globally again from the start, spine first,
# as the global route stage routes it. With the repair off, the global
# route goes to the detailed router as it is.
ifeq ($(TOP_GRT_REPAIR),1)
TOP_ROUTE_INPUT = $(TOP)/5_1_regrt.odb
else
TOP_ROUTE_INPUT = $(TOP)/5_1_repair.odb
endif

# Hold on the global routes, one mode a session as after the tree.
$(TOP)/5_1_shift.odb: $(TOP)/5_1_repair.odb flow/top/grt_hold.tcl flow/common/eco.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/grt_hold.tcl,$<,$@,HOLD_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) HOLD_CORNERS='SS FF')

$(TOP)/5_1_hold.odb: $(TOP)/5_1_shift.odb flow/top/grt_hold.tcl flow/common/eco.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/grt_hold.tcl,$<,$@,HOLD_SDC=$(CURDIR)/$(TOP_FUNC_SDC) HOLD_CORNERS=FF)

$(TOP)/5_1_regrt.odb: $(TOP)/5_1_hold.odb flow/top/global_route.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/global_route.tcl,$<,$@)

# override: a TOP_BACKEND_CORES given on the command line (make signoff)
# would otherwise set the route's threads too.
$(TOP)/5_2_route.odb: private override TOP_BACKEND_CORES = $(TOP_ROUTE_CORES)
$(TOP)/5_2_route.odb: $(TOP_ROUTE_INPUT) flow/top/route.tcl $(TOP_TREE_COMMON)
	$(call top_backend_stage,flow/top/route.tcl,$<,$@)

# ---------------------------------------------------------------- routed ECO
# One session for each mode and corner that repairs: slew, setup and hold
# at the slow corner, function hold at the fast corner, then shift hold at
# both. Each reads parasitics extracted in a session before it, because
# extraction drops the router's patches from the database it runs on. Each
# ends at the incremental global route of its edits, and the edited top is
# then routed globally from the start, spine first, as 5_1_regrt.odb is, and
# detailed-routed whole, so that the three cost one detailed route. Run
# top-25's last session routed the whole top on the sessions' incremental
# guides instead, which the bounded rounds had bent round the congestion
# (926 um of guide for a 96 um net of the symbol arbiter): setup at SS
# missed by 771.7 ps at sign-off, and the detailed route took 3 hours 59
# minutes against run top-24's 1 hour 39 on a global route from the start.
TOP_ECO_COMMON = flow/top/eco.tcl flow/common/eco.tcl flow/common/extract.tcl $(TOP_FINAL_COMMON)

# ECO database, its input, SDC, corners, repairs
define top_eco_stage
	$(call top_backend_stage,flow/common/extract.tcl,$(2),$(TOP)/reports/$(basename $(notdir $(1)))_in.spef)
	$(call top_backend_stage,flow/top/eco.tcl,$(2),$(1),ECO_SPEF=$(CURDIR)/$(TOP)/reports/$(basename $(notdir $(1)))_in.spef ECO_SDC=$(CURDIR)/$(3) ECO_CORNERS='$(4)' ECO_REPAIR='$(5)')
endef

$(TOP)/5_3_eco_slow.odb: $(TOP)/5_2_route.odb $(TOP_ECO_COMMON)
	$(call top_eco_stage,$@,$<,$(TOP_FUNC_SDC),SS,slew setup hold)

$(TOP)/5_4_eco_hold.odb: $(TOP)/5_3_eco_slow.odb $(TOP_ECO_COMMON)
	$(call top_eco_stage,$@,$<,$(TOP_FUNC_SDC),FF,hold)

$(TOP)/5_5_eco_shift.odb: $(TOP)/5_4_eco_hold.odb $(TOP_ECO_COMMON)
	$(call top_eco_stage,$@,$<,$(TOP_SHIFT_SDC),SS FF,hold)

$(TOP)/5_6_eco_grt.odb: $(TOP)/5_5_eco_shift.odb flow/top/global_route.tcl $(TOP_FINAL_COMMON)
	$(call top_backend_stage,flow/top/global_route.tcl,$<,$@)

$(TOP)/5_7_eco_route.odb: private override TOP_BACKEND_CORES = $(TOP_ROUTE_CORES)
$(TOP)/5_7_eco_route.odb: $(TOP)/5_6_eco_grt.odb flow/top/route.tcl $(TOP_FINAL_COMMON)
	$(call top_backend_stage,flow/top/route.tcl,$<,$@)

# The new route leaves setup misses where its wires differ from those that
# the sessions read. They are repaired at the slow corner by threshold
# swaps alone, which keep every wire (eco_vt.tcl). Function hold at FF and
# shift hold at SS and FF then get a session each, in which a swapped cell
# on a path with less hold slack than the margin goes back to RVT
# (eco_vt_hold.tcl).
TOP_VT_SWAPS = $(TOP)/reports/5_8_eco_vt_swaps.txt
TOP_VT_ENV   = ECO_SPEF=$(CURDIR)/$(TOP)/reports/5_8_eco_vt_in.spef ECO_SWAPS=$(CURDIR)/$(TOP_VT_SWAPS)

$(TOP)/5_8_eco_vt.odb: $(TOP)/5_7_eco_route.odb flow/top/eco_vt.tcl flow/top/eco_vt_hold.tcl $(TOP_ECO_COMMON)
	$(call top_backend_stage,flow/common/extract.tcl,$<,$(TOP)/reports/5_8_eco_vt_in.spef)
	$(call top_backend_stage,flow/top/eco_vt.tcl,$<,$(TOP)/5_8_eco_vt_setup.odb,$(TOP_VT_ENV) ECO_SDC=$(CURDIR)/$(TOP_FUNC_SDC) ECO_CORNERS=SS)
	$(call top_backend_stage,flow/top/eco_vt_hold.tcl,$(TOP)/5_8_eco_vt_setup.odb,$(TOP)/5_8_eco_vt_func.odb,$(TOP_VT_ENV) ECO_SDC=$(CURDIR)/$(TOP_FUNC_SDC) ECO_CORNERS=FF)
	$(call top_backend_stage,flow/top/eco_vt_hold.tcl,$(TOP)/5_8_eco_vt_func.odb,$@,$(TOP_VT_ENV) ECO_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) ECO_CORNERS='SS FF')

# ---------------------------------------------------------------- final views

TOP_FINAL := $(TOP)/6_final.odb

# Port pins next to clk_core's pin move clear of it, and their nets are
# routed again (eco_pins.tcl).
$(TOP)/5_9_eco_pins.odb: private override TOP_BACKEND_CORES = $(TOP_ROUTE_CORES)
$(TOP)/5_9_eco_pins.odb: $(TOP)/5_8_eco_vt.odb flow/top/eco_pins.tcl $(TOP_ECO_COMMON)
	$(call top_backend_stage,flow/top/eco_pins.tcl,$<,$@)

# A last slew session at SS and a shift hold session at SS and FF on the
# final wires, whose edits are then routed with every other wire kept. The
# earlier sessions read the first route, and the route from the start
# after them leaves pins over the slew limit (run top-34: 280 at SS) and
# shift hold misses at FF that no session saw.
$(TOP)/5_10_eco_slew.odb: $(TOP)/5_9_eco_pins.odb $(TOP_ECO_COMMON)
	$(call top_eco_stage,$@,$<,$(TOP_FUNC_SDC),SS,slew)

$(TOP)/5_11_eco_shift.odb: $(TOP)/5_10_eco_slew.odb $(TOP_ECO_COMMON)
	$(call top_backend_stage,flow/common/extract.tcl,$<,$(TOP)/reports/5_11_eco_shift_in.spef)
	$(call top_backend_stage,flow/top/eco.tcl,$<,$@,ECO_SPEF=$(CURDIR)/$(TOP)/reports/5_11_eco_shift_in.spef \
	  ECO_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) ECO_CORNERS='SS FF' ECO_REPAIR=hold TOP_SHIFT_HOLD_PORTS='$(TOP_FINAL_SHIFT_HOLD_PORTS)')

$(TOP)/5_12_eco_route.odb: private override TOP_BACKEND_CORES = $(TOP_ROUTE_CORES)
$(TOP)/5_12_eco_route.odb: $(TOP)/5_11_eco_shift.odb flow/top/route.tcl $(TOP_FINAL_COMMON)
	$(call top_backend_stage,flow/top/route.tcl,$<,$@)

$(TOP_FINAL) $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: \
    $(TOP)/5_12_eco_route.odb flow/top/finish.tcl $(TOP_FINAL_COMMON)
	$(call top_backend_stage,flow/top/finish.tcl,$<,$(TOP_FINAL))

$(TOP)/5_2_route.odb $(TOP)/5_3_eco_slow.odb $(TOP)/5_4_eco_hold.odb $(TOP)/5_5_eco_shift.odb \
    $(TOP)/5_7_eco_route.odb $(TOP)/5_9_eco_pins.odb $(TOP)/5_12_eco_route.odb: \
    TOP_STAGE_TIMEOUT = $(TOP_ROUTE_TIMEOUT)

top-cts:   $(TOP)/4_3_hold.odb
top-grt:   $(TOP_ROUTE_INPUT)
top-route: $(TOP)/5_2_route.odb
top-eco:   $(TOP)/5_12_eco_route.odb
top-final: $(TOP_FINAL)

# ---------------------------------------------------------------- GDS
# The technology file lists its LEFs relative to the DEF's folder, so it is
# written beside the DEF, with joined paths as the lane's.
TOP_LEFS      = $(LANE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_FINAL_LEF)
# The kit ships no layout for the SRAM, which stays an empty cell in the
# stream.
TOP_GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(LANE)/6_final.gds

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_FINAL_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP)
	sed -i 's|<lefdef>|<lefdef>\n   <joined-paths>true</joined-paths>|' $@
	grep -q '<joined-paths>true</joined-paths>' $@

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(TOP_GDS_CELLS)
	GDS_ALLOW_EMPTY=fakeram_256x128 timeout 3600 klayout -zz -rd design_name=acq_top -rd in_def=$(CURDIR)/$< \
	  -rd in_files="$(abspath $(TOP_GDS_CELLS))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(CURDIR)/$(TOP)/klayout.lyt -rd out_file=$(CURDIR)/$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_final_gds.log

top-gds: $(TOP)/6_final.gds

# ---------------------------------------------------------------- picture

$(TOP)/6_final.png: $(TOP)/6_final.def scripts/layout_picture.py
	timeout 600 $(PYTHON_EXE) scripts/layout_picture.py $< $@ \
	  --lef $(filter-out %tech_1x_201209.lef,$(TOP_LEFS))

top-route-image: $(TOP)/6_final.png

# ---------------------------------------------------------------- sign-off

top-signoff: $(TOP_FINAL) $(TOP)/6_final.gds
	signoff run signoff/acq_top.toml --out build/signoff/acq_top
