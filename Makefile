# ----------------------------------------------------------------------------
# Makefile
# Implementation targets of the bvt block
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
FLOW_BUILD    := $(CURDIR)/build/flow
RESULTS       := $(FLOW_BUILD)/results/ihp-sg13g2/bvt/base
REPORTS       := $(FLOW_BUILD)/reports/ihp-sg13g2/bvt/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME)

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: synth synth-cells floorplan place cts route final \
        check-floorplan check-floorplan-bad ci-flow ci clean-flow \
        bench mutants xcheck early signoff

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

# cells at synthesis, with and without the buffers that the floorplan removes
synth-cells: synth
	@awk '/sg13g2_|RM_IHPSG13/ { cells += $$1; if ($$3 ~ /^sg13g2_buf_/) buffers += $$1 } \
	      END { printf "cells %d, without buffers %d\n", cells, cells - buffers }' \
	      $(REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# the placed design against the floorplan and scan targets
check-floorplan:
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SETTINGS=$(DESIGN_CONFIG) $(CHECK_FLOORPLAN)

# the check must refuse settings that break the floorplan
check-floorplan-bad:
	test -f $(RESULTS)/3_place.odb
	! CHECK_DATABASE=$(RESULTS)/3_place.odb \
	  CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_bad_settings.mk $(CHECK_FLOORPLAN)

# Continuous integration runs the flow through global placement and its
# legalization, because the keep-outs can only be judged on legal places.
ci-flow:
	$(ORFS) place
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SETTINGS=$(DESIGN_CONFIG) $(CHECK_FLOORPLAN)

# ----------------------------------------------------------------------------
# Function and sign-off
# ----------------------------------------------------------------------------

SIGNOFF = signoff run signoff/bvt.toml

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) --only mutants,coverage -j 4 --out build/signoff_mutants

xcheck:
	scripts/run_xcheck.sh

early: ci-flow
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff_early

signoff: final
	$(SIGNOFF) -j 8

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_ci
	scripts/run_xcheck.sh
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_BUILD)
