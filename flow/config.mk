# MARKHOR-HPE on ASAP7, read by the ORFS Makefile
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = markhor_hpe
export DESIGN_NICKNAME = markhor_hpe
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/markhor_hpe_func.sdc
# The tree step sources the SDC again after SDC_FILE has been cleared.
export MARKHOR_SDC = $(SDC_FILE)

# memories
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS ?= slow fast
# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because
# of the 'when' on its clock arc, so in shift mode (scan_en at 1) every gated
# register went untimed in the flow, while the sign-off, which drops that
# condition, found hold misses at 668 of them. make puts copies of the
# sequential libraries without it in $(WORK_HOME)/lib.
export MARKHOR_LIB_DIR = $(WORK_HOME)/lib
markhor_icg_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(MARKHOR_LIB_DIR)/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call markhor_icg_libs,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call markhor_icg_libs,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# synthesis
# -booth maps each multiply to a radix-4 Booth-encoded multiplier and
# -arith_tree turns chains of adds and multiply-adds into carry-save adder
# trees with one final adder; without them Yosys maps a multiply to an array
# of adders. The service multiply, delay plus jitter and the due time are one
# pipeline stage each: with the array they were 30 to 35 cells deep and missed
# setup at SS by 17.2 ps on route_10; on the same RTL and floorplan, placement
# read -31.88 ps without the two options and -2.48 ps with them (run
# route_11).
export SYNTH_ARGS = -noabc -booth -arith_tree
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066

# floorplan
# The outline is frozen at RTL freeze (specification, RTL freeze). It was sized
# from the frozen netlist at 53% utilisation, an aspect of 1.3 and a 2.16 um
# margin, on a 1.08 um grid.
export DIE_AREA = 0 0 197.64 154.44
export CORE_AREA = 2.16 2.16 195.48 152.28
export MARKHOR_UTILIZATION = 0.53
export MARKHOR_UTILIZATION_MAX = 0.58
export MARKHOR_ASPECT = 1.3
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_centre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# leaves of an estimated load up to 20 fF on a BUFx6f (flow/clock.tcl): 3 fF
# under the load where it becomes slower than the BUFx12 at SS
export MARKHOR_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export MARKHOR_LEAF_MAX_LOAD = 20
# latest clk_core register after the root delay, on placement estimates: the
# clock report's 350 ps less 25 ps for routing (flow/clock.tcl)
export MARKHOR_ROOT_CORE_LATEST = 325
# registers of the state loop, on leaf buffers of their own (flow/clock.tcl)
export MARKHOR_LOOP_LAUNCH = u_hop_pipeline.departure_c6*
export MARKHOR_LOOP_CAPTURE = u_hop_pipeline.base_start_c5*
export SKIP_CTS_REPAIR_TIMING = 1
# registers that launch or capture a path with less setup slack at SS than
# this (ps) go to SLVT, at the tree step and at global routing (flow/setup.tcl)
export MARKHOR_REGISTER_SLVT_MARGIN = 30
# scan chains ordered again along the tree (flow/scan_order.tcl); 0 keeps
# the placement's order
export MARKHOR_SCAN_ORDER ?= 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
# Scan inputs are repaired to the hold target at FF (3.3 ps, Release 1.2's
# figure) plus the 95th percentile of how much better the stage's estimate
# reads than the extracted slack on Release 1.2: 3.7 ps on placement
# parasitics after the tree and 3.5 ps on global routing's (run cts_8).
# The other endpoints keep HOLD_SLACK_MARGIN, because their gap is wider
# (95th percentile 4.4 ps at D pins and 11.8 ps at memory pins) and a miss
# there costs several cells in the routing session.
export MARKHOR_HOLD_MARGIN_SCAN = 7
export MARKHOR_GRT_HOLD_MARGIN_SCAN = 7
# Nets grew in detailed routing after the last slew repair at global route
# (58 pins up to 15% over the limit on the first routed run), and the change
# on the routed database cannot add buffers, so slew and capacitance are
# repaired 20% short of their limits ahead of routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global routing: setup repair only (flow/grt_setup_only.tcl), then clock
# delays where setup at SS is under the margin and hold (flow/grt_eco.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup_only.tcl
export MARKHOR_GRT_SKEW_MARGIN = 10
# BUFx6f leaves over this clock slew at SS go back to BUFx12 (flow/grt_eco.tcl)
export MARKHOR_GRT_LEAF_SLEW = 60
export MARKHOR_GRT_SKEW_OUT_MARGIN = 20
export MARKHOR_GRT_SKEW_LATEST = 330
export MARKHOR_GRT_LAUNCH_IN_MARGIN = 60
# clk_core registers of a crossing with a divided clock are clocked no more
# than this before the latest register of its crossings (flow/grt_eco.tcl)
export MARKHOR_GRT_CROSSING_SKEW = 60

# final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The last hold and slew misses are mended in the detailed-routing session,
# where the router keeps its routing (flow/route_eco.tcl): delay cells ahead
# of every endpoint under MARKHOR_ROUTE_HOLD_MARGIN ps of hold at FF whose
# setup slack at SS is at least MARKHOR_ROUTE_HOLD_SETUP ps, one for every
# MARKHOR_ROUTE_HOLD_STEP ps it lacks, and slew repair with
# MARKHOR_ROUTE_SLEW_MARGIN percent of margin.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl
export MARKHOR_ROUTE_HOLD_MARGIN = 5
export MARKHOR_ROUTE_HOLD_SETUP = 30
export MARKHOR_ROUTE_HOLD_STEP = 8
export MARKHOR_ROUTE_SLEW_MARGIN = 5
# setup repair in the routing session, to this margin at SS (flow/route_eco.tcl)
export MARKHOR_ROUTE_SETUP_MARGIN = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# runs
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS ?= 0

# change on the routed database, ahead of the filler cells (see the Makefile)
export MARKHOR_ECO_SETUP_MARGIN = 10
export MARKHOR_ECO_HOLD_MARGIN = 5
export MARKHOR_ECO_HOLD_SETUP_SLACK = 60
# threshold-voltage recovery on the routed database (flow/recover.tcl): a
# logic cell moves from SLVT to LVT where every path through it keeps 20 ps
# of setup slack at SS after the change, and from LVT to RVT where 60 ps stay.
# The 20 ps are the gap between the flow's slack on the first routing and the
# sign-off's seen on route_7 (-29.3 against -29.0 ps) many times over, and
# leave the routed-database change room for its next swaps; RVT is about
# twice as slow as LVT at SS, so its margin is three times as wide.
export MARKHOR_RECOVER_MARGIN = 20
export MARKHOR_RECOVER_RVT_MARGIN = 60
# A recovered cell may leave at most 288 ps of slew at SS on the pins it drives,
# 10% under the sign-off's 0.32 ns; a cell that drives a pin over the 320 ps
# limit moves one threshold voltage faster (flow/recover.tcl)
export MARKHOR_RECOVER_SLEW = 288
export MARKHOR_RECOVER_SLEW_LIMIT = 320
