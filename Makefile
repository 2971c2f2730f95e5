# MARKHOR-HPE hop engine, ASAP7

DESIGN := markhor_hpe
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK ?= build/$(DESIGN)
FLOW_VARIANT ?= base
RESULTS := $(WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
PLACED := $(RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
	$(if $(VERILOG_FILES),'VERILOG_FILES=$(VERILOG_FILES)')

.PHONY: all synth floorplan place cts route final clean
.PHONY: check-flow check-flow-faults check-floorplan check-floorplan-faults early timing
.PHONY: ci ci-signoff ci-model ci-flow ci-early ci-floorplan

all: final

# flow stages
# ORFS does not know our hooks, so a change to a hook drops every result from
# its stage on, and a change to the settings drops every result from the
# floorplan on.
CTS_HOOKS := flow/clock_centre.tcl flow/clock.tcl flow/useful_skew.tcl flow/scan_order.tcl flow/hold.tcl
GRT_HOOKS := flow/grt_setup_only.tcl flow/grt_eco.tcl flow/grt_overflow.tcl
ROUTE_HOOKS := flow/route_eco.tcl flow/route_extract.tcl flow/route_probe.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_apply.tcl \
	flow/eco_load.tcl flow/final_rc.tcl flow/recover.tcl
FLOW_INPUTS := flow/config.mk $(filter-out $(CTS_HOOKS) $(GRT_HOOKS) $(ROUTE_HOOKS),$(wildcard flow/*.tcl))

$(RESULTS)/flow.stamp: $(FLOW_INPUTS) $(WORK)/lib/icg.stamp
	rm -f $(RESULTS)/[23456]_*
	mkdir -p $(RESULTS)
	touch $@

synth:
	$(ORFS) $@

# memory views without their placeholder energies, for the sign-off's power
$(WORK)/lib/macros.stamp: scripts/macro_power_libs.py
	python3 scripts/macro_power_libs.py --out $(WORK)/lib
	touch $@

# sequential libraries without the 'when' on the ICG clock arc (flow/config.mk)
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(WORK)/lib/icg.stamp:
	mkdir -p $(WORK)/lib
	for lib in $(ASAP7_LIB)/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
		sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(WORK)/lib/$$(basename $$lib); \
		test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $(WORK)/lib/$$(basename $$lib)) -eq 0 || exit 1; \
		test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $$lib) -gt 0 || exit 1; \
	done
	touch $@

floorplan place: $(RESULTS)/flow.stamp
	$(ORFS) $@

# The tree step builds and balances the trees and repairs setup with the slow
# corner alone: with both corners loaded, a divided clock's latency at SS is
# taken with the fast corner's delay up to its divider, which read the divided
# clocks 56 ps early on route_5 and left them that late after routing.
# flow/scan_order.tcl then orders the scan chains again against the tree.
# flow/hold.tcl then lists the hold misses at each corner alone, repairs those
# in functional mode at both corners, and repairs shift mode at the fast
# corner alone. It writes 4_cts.odb, which global routing reads.
HOLD_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/flow.stamp constraints/markhor_hpe_func.sdc constraints/markhor_hpe_shift.sdc $(CTS_HOOKS)
	rm -f $(RESULTS)/[456]_* $(RESULTS)/route.guide
	$(ORFS) $(abspath $(RESULTS))/4_1_cts.odb CORNERS=slow
	cp constraints/markhor_hpe_func.sdc $(RESULTS)/markhor_func.sdc
	cp constraints/markhor_hpe_shift.sdc $(RESULTS)/markhor_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_order.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_1_scan_order \
		MARKHOR_SCAN_IN=4_1_cts.odb MARKHOR_SCAN_OUT=4_1_scan.odb
	test $(RESULTS)/4_1_scan.odb -nt $(RESULTS)/4_1_cts.odb
	rm -f $(RESULTS)/4_2_hold_ends_*.txt
	$(HOLD_RUN) CORNERS=slow MARKHOR_MODE=func MARKHOR_HOLD_PROBE=1 RUN_LOG_NAME_STEM=4_2_hold_probe_slow \
		MARKHOR_HOLD_IN=4_1_scan.odb
	$(HOLD_RUN) CORNERS=fast MARKHOR_MODE=func MARKHOR_HOLD_PROBE=1 RUN_LOG_NAME_STEM=4_2_hold_probe_fast \
		MARKHOR_HOLD_IN=4_1_scan.odb
	test -f $(RESULTS)/4_2_hold_ends_slow.txt -a -f $(RESULTS)/4_2_hold_ends_fast.txt
	$(HOLD_RUN) 'CORNERS=slow fast' MARKHOR_MODE=func RUN_LOG_NAME_STEM=4_2_hold_func \
		MARKHOR_HOLD_IN=4_1_scan.odb MARKHOR_HOLD_OUT=4_2_hold_func.odb
	$(HOLD_RUN) CORNERS=fast MARKHOR_MODE=shift RUN_LOG_NAME_STEM=4_2_hold_shift \
		MARKHOR_HOLD_IN=4_2_hold_func.odb MARKHOR_HOLD_OUT=4_cts.odb
	test $(RESULTS)/4_2_hold_func.odb -nt $(RESULTS)/4_1_scan.odb
	test $@ -nt $(RESULTS)/4_2_hold_func.odb

# Global routing repairs setup with the slow corner alone
# (flow/grt_setup_only.tcl): with both corners loaded, the clk_qtr paths from
# the source memories read up to 87.5 ps of setup miss that neither corner
# alone shows.
# flow/grt_eco.tcl then clocks later the clk_core registers that still miss
# setup at SS and repairs hold, on global routing's parasitics, and writes
# 5_1_grt.odb again; 5_1_grt_base.odb keeps the router's own result. Detailed
# routing and the threshold-voltage change on the routed database
# (flow/eco.tcl and flow/eco_apply.tcl) run with the slow corner alone.
# 5_2_route_drt.odb keeps the router's result, and 5_2_route.odb becomes the
# changed copy.
route: $(RESULTS)/5_eco.stamp
	$(ORFS) route CORNERS=slow

# global routing alone, to judge a change before detailed routing
.PHONY: grt
grt: $(RESULTS)/5_1_grt_eco.stamp

GRT_ECO = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_eco.tcl
$(RESULTS)/5_1_grt_eco.stamp: $(RESULTS)/4_cts.odb $(GRT_HOOKS)
	rm -f $(RESULTS)/[56]_* $(RESULTS)/route.guide
	$(ORFS) $(abspath $(RESULTS))/5_1_grt.odb CORNERS=slow
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_base.odb
	rm -f $(RESULTS)/5_1_hold_ends_*.txt $(RESULTS)/5_1_hold_room.txt
	$(GRT_ECO) CORNERS=fast MARKHOR_GRT_STEP=room RUN_LOG_NAME_STEM=5_1_grt_eco_room \
		MARKHOR_GRT_IN=5_1_grt_base.odb
	test -f $(RESULTS)/5_1_hold_room.txt
	$(GRT_ECO) CORNERS=slow MARKHOR_GRT_STEP=skew RUN_LOG_NAME_STEM=5_1_grt_eco_skew \
		MARKHOR_GRT_IN=5_1_grt_base.odb MARKHOR_GRT_OUT=5_1_grt_skew.odb
	$(GRT_ECO) CORNERS=slow MARKHOR_GRT_STEP=probe RUN_LOG_NAME_STEM=5_1_grt_eco_probe_slow \
		MARKHOR_GRT_IN=5_1_grt_skew.odb
	$(GRT_ECO) CORNERS=fast MARKHOR_GRT_STEP=probe RUN_LOG_NAME_STEM=5_1_grt_eco_probe_fast \
		MARKHOR_GRT_IN=5_1_grt_skew.odb
	test -f $(RESULTS)/5_1_hold_ends_slow.txt -a -f $(RESULTS)/5_1_hold_ends_fast.txt
	$(GRT_ECO) 'CORNERS=slow fast' MARKHOR_GRT_STEP=hold RUN_LOG_NAME_STEM=5_1_grt_eco_hold \
		MARKHOR_GRT_IN=5_1_grt_skew.odb MARKHOR_GRT_OUT=5_1_grt_hold.odb
	$(GRT_ECO) CORNERS=fast MARKHOR_GRT_STEP=shift RUN_LOG_NAME_STEM=5_1_grt_eco_shift \
		MARKHOR_GRT_IN=5_1_grt_hold.odb MARKHOR_GRT_OUT=5_1_grt.odb
	test $(RESULTS)/5_1_grt_skew.odb -nt $(RESULTS)/5_1_grt_base.odb
	test $(RESULTS)/5_1_grt_hold.odb -nt $(RESULTS)/5_1_grt_skew.odb
	test $(RESULTS)/5_1_grt.odb -nt $(RESULTS)/5_1_grt_hold.odb
	touch $@

$(RESULTS)/5_eco.stamp: $(RESULTS)/5_1_grt_eco.stamp $(ROUTE_HOOKS)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) $(abspath $(RESULTS))/5_2_route.odb CORNERS=slow
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	rm -f $(RESULTS)/5_eco_swaps.txt $(RESULTS)/5_eco_hold_*.txt
	cp constraints/markhor_hpe_func.sdc $(RESULTS)/markhor_func.sdc
	cp constraints/markhor_hpe_shift.sdc $(RESULTS)/markhor_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl CORNERS=fast MARKHOR_MODE=func RUN_LOG_NAME_STEM=5_2_eco_hold_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl CORNERS=fast MARKHOR_MODE=shift RUN_LOG_NAME_STEM=5_2_eco_hold_shift
	test -f $(RESULTS)/5_eco_hold_func.txt -a -f $(RESULTS)/5_eco_hold_shift.txt -a -f $(RESULTS)/5_eco_hold_ends_func.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_2_eco
	test -f $(RESULTS)/5_eco_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	test $(RESULTS)/5_2_route.odb -nt $(RESULTS)/5_eco_swaps.txt
	rm -f $(RESULTS)/5_recover_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/recover.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_3_recover
	test -f $(RESULTS)/5_recover_swaps.txt
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_3_recover_apply \
		MARKHOR_APPLY_IN=5_2_route_eco.odb MARKHOR_APPLY_SWAPS=5_recover_swaps.txt
	test $(RESULTS)/5_2_route.odb -nt $(RESULTS)/5_recover_swaps.txt
	touch $@

final: route
	$(ORFS) finish

clean:
	rm -rf $(WORK)

# checks on the placed design
check-flow: place
	python3 scripts/check_flow.py --logs $(LOGS) --reports $(REPORTS)

check-flow-faults: place
	python3 tests/check_flow_faults.py --logs $(LOGS) --reports $(REPORTS) --work $(WORK)/faults/flow

check-floorplan: place
	python3 scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk --reports $(REPORTS)

check-floorplan-faults: place
	python3 tests/check_floorplan_faults.py --odb $(PLACED) --config flow/config.mk --reports $(REPORTS) \
		--work $(WORK)/faults/floorplan

# placed slack per mode, for example make timing MODE=shift
MODE ?= func
timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(MODE) MODE=$(MODE)

early: place $(WORK)/lib/macros.stamp
	signoff run signoff/$(DESIGN).toml -D work=$(WORK) --early $(PLACED) --out build/signoff-early

# continuous integration
# CI builds in a folder of its own, which it empties first, so that a local
# make ci leaves the working build alone.
CI_STEPS := ci-signoff ci-model ci-flow ci-early ci-floorplan
CI_WORK := build/ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step WORK=$(CI_WORK); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff: $(WORK)/lib/macros.stamp
	signoff run signoff/$(DESIGN).toml -D work=$(WORK) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

ci-model:
	python3 -m pytest -q model

# The hooks and constraints are no prerequisites of ORFS's own steps, so CI
# always builds afresh.
ci-flow:
	rm -rf $(WORK)
	$(MAKE) --no-print-directory check-flow check-flow-faults

ci-early: early

ci-floorplan: check-floorplan check-floorplan-faults

# project checks
.PHONY: xcheck xcheck-netlist xcheck-faults scan-shift scan-shift-faults vt-share vt-share-faults

xcheck:
	python3 scripts/reset_xcheck.py

xcheck-netlist: synth
	python3 scripts/reset_xcheck.py --netlist $(RESULTS)/1_2_yosys.v

xcheck-faults:
	python3 tests/reset_xcheck_faults.py

scan-shift: place
	python3 scripts/scan_shift.py --odb $(PLACED) --chains $(REPORTS)/markhor_scan_chains.rpt

scan-shift-faults: place
	python3 tests/scan_shift_faults.py --odb $(PLACED) --chains $(REPORTS)/markhor_scan_chains.rpt

# SLVT share of the placed database, or of another with VT_DESIGN=
VT_DESIGN ?= $(PLACED)
vt-share: place
	python3 scripts/vt_share.py $(VT_DESIGN)

vt-share-faults:
	python3 tests/vt_share_faults.py

# clock insertion and skew of the routed design, at both corners
FINAL := $(RESULTS)/6_final.odb
.PHONY: clock-report clock-report-faults signoff

clock-report: final
	python3 scripts/clock_report.py --odb $(FINAL) --spef $(RESULTS)/6_final.spef --work $(WORK)/clock_report

clock-report-faults: final
	python3 tests/clock_report_faults.py --odb $(FINAL) --spef $(RESULTS)/6_final.spef --work $(WORK)/faults/clock

# hand-off views of the routed design
# Each corner is written in an OpenROAD session of its own with 4 threads, one
# after the other, and the sessions log into the views' work folder, so the
# run's build is only read. SPEF= (empty) extracts the parasitics in each
# session instead of copying the flow's. The typical session reads copies of
# the TT sequential libraries without the ICG condition, which the recipe makes
# in the work folder. The corner sessions read the functional SDC without its
# port delays, loads and drivers, and leave the figures of the arcs that they
# measure in the work folder for the check. Two more sessions a corner read
# each mode's SDC as the flow does and write it back with the port budgets
# resolved at that corner (VIEWS_MODE). VIEWS_RUN names the run of the database for the manifest, for
# example VIEWS_RUN=release_5. VIEWS_FINAL= takes another database than the
# build's final one.
VIEWS_FINAL ?= $(FINAL)
SPEF ?= $(VIEWS_FINAL:.odb=.spef)
VIEWS ?= $(WORK)/views
VIEWS_WORK = $(abspath $(VIEWS))/work
VIEWS_SESSION = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl NUM_CORES=4 \
	LOG_DIR=$(VIEWS_WORK) OBJECTS_DIR=$(VIEWS_WORK) REPORTS_DIR=$(VIEWS_WORK) RESULTS_DIR=$(VIEWS_WORK) \
	VIEWS_ODB=$(abspath $(VIEWS_FINAL)) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_LIB_DIR=$(VIEWS_WORK)/lib VIEWS_SDC=$(VIEWS_WORK)/markhor_hpe_views.sdc \
	VIEWS_INTERFACE=$(CURDIR)/doc/interface.rst VIEWS_CONSTRAINTS=$(CURDIR)/constraints
VIEWS_CHECK = --views $(VIEWS) --odb $(VIEWS_FINAL) --libraries $(VIEWS_WORK) --arcs $(VIEWS_WORK) \
	--run $(VIEWS_RUN)
.PHONY: views views-faults

# The database is built first, after the rest of the Makefile is read.
.SECONDEXPANSION:
views: $$(if $$(filter $$(FINAL),$$(VIEWS_FINAL)),final,$$(VIEWS_FINAL))
	@test -n "$(VIEWS_RUN)" || { echo "views: name the run of the database, for example VIEWS_RUN=release_5"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_WORK)/lib
	cp $(VIEWS_FINAL:.odb=.gds) $(VIEWS)/markhor_hpe.gds
	grep -v -E '^ *set_(driving_cell|load|input_delay|output_delay) ' constraints/markhor_hpe_func.sdc > $(VIEWS_WORK)/markhor_hpe_views.sdc
	$(if $(SPEF),for corner in slow typical fast; do cp $(SPEF) $(VIEWS)/markhor_hpe_$$corner.spef || exit 1; done)
	for lib in $(ASAP7_LIB)/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib; do \
		sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(VIEWS_WORK)/lib/$$(basename $$lib); \
		test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $(VIEWS_WORK)/lib/$$(basename $$lib)) -eq 0 || exit 1; \
		test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $$lib) -gt 0 || exit 1; \
	done
	for corner in slow typical fast; do \
		$(VIEWS_SESSION) VIEWS_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
		for mode in func shift; do \
			$(VIEWS_SESSION) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
		done; \
	done
	python3 scripts/list_views.py --views $(VIEWS) --run $(VIEWS_RUN) --odb $(VIEWS_FINAL) --spef '$(SPEF)'
	python3 scripts/check_views.py $(VIEWS_CHECK) --work $(VIEWS_WORK)/check

views-faults: views
	python3 tests/check_views_faults.py $(VIEWS_CHECK) --work $(VIEWS_WORK)/faults

# layout and clock tree pictures of the routed design
.PHONY: pictures pictures-faults
pictures: final
	python3 scripts/routed_picture.py --odb $(FINAL) --out $(WORK)/pictures/routed.png --work $(WORK)/pictures/layout
	python3 scripts/clock_picture.py --odb $(FINAL) --out $(WORK)/pictures/clock.png --work $(WORK)/pictures/clock

pictures-faults: final
	python3 tests/pictures_faults.py --odb $(FINAL) --work $(WORK)/faults/pictures

# whole sign-off
# Every level is built to GDS from the sources, then the sign-off command and
# the project's own checks run on it. Each step runs even if one before it
# failed, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_STEPS := clock-report xcheck xcheck-netlist xcheck-final scan-shift-final vt-share-final \
	macro-power macro-power-faults pictures hold-cells release-targets

signoff: final $(WORK)/lib/macros.stamp
	@failed=0; \
	echo "== signoff run"; \
	signoff run signoff/$(DESIGN).toml -D work=$(WORK) -j $(NUM_CORES) --out $(SIGNOFF_OUT) || failed=$$((failed + 1)); \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step WORK=$(WORK) || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

.PHONY: xcheck-final scan-shift-final vt-share-final macro-power macro-power-faults
# memory power against the specification's budgets, from the sign-off run's power
macro-power:
	python3 scripts/macro_power.py --signoff $(SIGNOFF_OUT)

macro-power-faults:
	python3 tests/macro_power_faults.py --signoff $(SIGNOFF_OUT) --work $(WORK)/faults/macro_power

xcheck-final: final
	python3 scripts/reset_xcheck.py --netlist $(RESULTS)/6_final.v --work $(WORK)/xcheck_final

# The chains are ordered again once the tree is built (flow/scan_order.tcl).
scan-shift-final: final
	python3 scripts/scan_shift.py --odb $(FINAL) --chains $(REPORTS)/markhor_scan_chains_ordered.rpt

vt-share-final: final
	python3 scripts/vt_share.py $(FINAL)

# Release 1.3's own targets, against Release 1.2 (release_4): at most half of
# its 4,287 hold cells (hold* by name), an SLVT share no higher than its
# 12.11% (5,807 of 47,966), clk_core insertion at SS within 335 ps (the other
# clocks scaled the same way) and every skew at least 20 ps inside its limit
.PHONY: hold-cells release-targets
RELEASE_1_2_HOLD_CELLS := 4287

hold-cells: final
	python3 scripts/hold_cells.py --odb $(FINAL) --spef $(RESULTS)/6_final.spef \
		--max $$(( $(RELEASE_1_2_HOLD_CELLS) / 2 )) --json $(WORK)/hold_cells.json --work $(WORK)/hold_cells

release-targets: final
	python3 scripts/vt_share.py $(FINAL) --limit 12.11
	python3 scripts/clock_report.py --odb $(FINAL) --spef $(RESULTS)/6_final.spef --work $(WORK)/clock_report_targets \
		--skew-limit 60 --crossing-limit 60 --insertion-scale 0.9571
