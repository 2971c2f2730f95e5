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
.PHONY: check-flow check-floorplan check-floorplan-faults early
.PHONY: ci ci-signoff ci-model ci-flow ci-early ci-floorplan

all: final

# flow stages
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

clean:
	rm -rf $(WORK)

# checks on the placed design
check-flow: place
	python3 scripts/check_flow.py --logs $(LOGS) --reports $(REPORTS)

check-floorplan: place
	python3 scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk --reports $(REPORTS)

check-floorplan-faults: place
	python3 tests/check_floorplan_faults.py --odb $(PLACED) --config flow/config.mk --reports $(REPORTS) \
		--work $(WORK)/faults

early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED) --out build/signoff-early

# continuous integration
CI_STEPS := ci-signoff ci-model ci-flow ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff-ci

ci-model:
	python3 -m pytest -q model

# The hooks and constraints are no prerequisites of ORFS's own steps, so CI
# always builds afresh.
ci-flow:
	rm -rf $(WORK)
	$(MAKE) --no-print-directory check-flow

ci-early: early

ci-floorplan: check-floorplan check-floorplan-faults
