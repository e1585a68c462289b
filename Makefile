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

# ----------------------------------------------------------------------------
# Content dates
# ----------------------------------------------------------------------------

# make and the stock flow follow dates. Before anything else, the top make
# gives each committed file the date at which the build first saw its
# present content (scripts/content_dates.py, manifest in build/), so that a
# new checkout over a kept build folder rebuilds only what a change of
# content reaches.
ifndef BVT_CONTENT_DATES
BVT_CONTENT_DATES := $(shell mkdir -p build && python3 scripts/content_dates.py build/content_dates.tsv 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error scripts/content_dates.py failed: $(BVT_CONTENT_DATES))
endif
$(info $(BVT_CONTENT_DATES))
export BVT_CONTENT_DATES
endif

# The stock flow lists only some hooks as inputs of its steps. A step's
# result goes when one of the files below, which that step reads, is newer
# than it; the stock flow then redoes the step and every step after it.
# Settings and constraints reach synthesis and so every step.
STEP_HOOKS_1_1_yosys_canonicalize.rtlil = flow/config.mk constraints/bvt_func.sdc constraints/bvt_common.tcl
STEP_HOOKS_2_1_floorplan.odb = flow/tracks.tcl flow/scan_replace.tcl flow/floorplan.tcl
STEP_HOOKS_2_4_floorplan_pdn.odb = flow/pdn.tcl flow/pdn_check.tcl
STEP_HOOKS_3_3_place_gp.odb = flow/post_global_place.tcl flow/scan_stitch.tcl flow/fastroute.tcl
STEP_HOOKS_3_5_place_dp.odb = flow/place_report.tcl
STEP_HOOKS_4_1_cts.odb = flow/pre_cts.tcl flow/post_cts.tcl flow/macro_inputs.tcl \
                         flow/port_clocks.tcl flow/port_registers.tcl
STEP_HOOKS_5_1_grt.odb = flow/pre_global_route.tcl flow/fastroute.tcl flow/one_thread.tcl \
                         flow/antenna_guard.tcl
STEP_HOOKS_5_2_route.odb = flow/one_thread.tcl flow/post_route.tcl flow/macro_inputs.tcl
HOOKED_STEPS = 1_1_yosys_canonicalize.rtlil 2_1_floorplan.odb 2_4_floorplan_pdn.odb \
               3_3_place_gp.odb 3_5_place_dp.odb 4_1_cts.odb 5_1_grt.odb 5_2_route.odb

.PHONY: stale-steps
stale-steps:
	@$(foreach step,$(HOOKED_STEPS),scripts/stale_step.sh $(RESULTS)/$(step) $(STEP_HOOKS_$(step)) &&) true

.PHONY: drc-extra-rules antenna-strict synth synth-cells floorplan place cts route final \
        check-floorplan check-floorplan-bad ci-flow ci clean-flow \
        bench mutants xcheck early signoff scan-sim scan-sim-bad picture

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: stale-steps
	$(ORFS) synth

# cells at synthesis, with and without the buffers that the floorplan removes
synth-cells: synth
	@awk '/sg13g2_|RM_IHPSG13/ { cells += $$1; if ($$3 ~ /^sg13g2_buf_/) buffers += $$1 } \
	      END { printf "cells %d, without buffers %d\n", cells, cells - buffers }' \
	      $(REPORTS)/synth_stat.txt

floorplan: stale-steps
	$(ORFS) floorplan

place: stale-steps
	$(ORFS) place

cts: stale-steps
	$(ORFS) cts

route: stale-steps
	$(ORFS) route

final: stale-steps
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Closure stage
# ----------------------------------------------------------------------------

# What routing leaves over a limit is repaired on the routed database, timed
# on sign-off's own extraction of it, with the base constraints, by the ECO
# script in two rounds. The first estimates the nets it changes at three
# times the kit's wire RC, since the long nets into the SRAMs are routed
# three to four times their placement length around the macros and the
# kit's RC shows them met; the second, on the extraction of the first, goes
# back to the kit's RC and mends the hold that the first hid (the ECO
# record e02 showed both effects). They are the flow variants "closed_1"
# and "closed".
CLOSED_FIRST   := $(FLOW_BUILD)/results/ihp-sg13g2/bvt/closed_1
CLOSED         := $(FLOW_BUILD)/results/ihp-sg13g2/bvt/closed
CLOSED_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/bvt
CLOSED_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/bvt
ROUTED_SPEF    := $(FLOW_BUILD)/routed_parasitics/parasitics
FIRST_SPEF     := $(FLOW_BUILD)/closed_1_parasitics/parasitics
CLOSURE_INPUTS  = eco/eco.tcl constraints/bvt_func.sdc constraints/bvt_common.tcl \
                  eco/extract.tcl flow/one_thread.tcl flow/fastroute.tcl flow/antenna_guard.tcl \
                  eco/clock_balance.tcl flow/port_registers.tcl

.PHONY: closure
closure: $(CLOSED)/6_final.gds

# round, database, parasitics folder, variant
define closure_round
	mkdir -p $(@D) $(CLOSED_LOGS)/$(4) $(CLOSED_REPORTS)/$(4)
	ECO_ROUND=$(1) ECO_BASE=$(2) ECO_OUTPUT=$@ ECO_REPORTS=$(CLOSED_REPORTS)/$(4) \
	  ECO_SDC=$(CURDIR)/constraints/bvt_func.sdc \
	  ECO_SPEF_SLOW=$(3)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(3)/fast_1p32V_m40C.spef \
	  BVT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 4 -exit eco/eco.tcl \
	  > $(CLOSED_LOGS)/$(4)/closure.log 2>&1 || (tail -20 $(CLOSED_LOGS)/$(4)/closure.log; false)
	grep 'FLW-097[12]\|FLW-0999\|FLW-093[89]' $(CLOSED_LOGS)/$(4)/closure.log
endef

# The stock flow's finish step writes the base GDS again at every call, since
# its merge depends on a phony target, so the closure hangs on the routed
# database, which that step writes only when its own inputs change; the GDS
# need only exist. Otherwise each new call of make signoff would extract,
# close and repair the whole layout again.
$(ROUTED_SPEF)/slow_1p08V_125C.spef $(ROUTED_SPEF)/fast_1p32V_m40C.spef &: $(RESULTS)/6_final.odb | $(RESULTS)/6_final.gds
	signoff run signoff/bvt.toml --only parasitics -D flow=$(FLOW_BUILD) -D variant=base -j 4 \
	  --out $(FLOW_BUILD)/routed_parasitics

$(CLOSED_FIRST)/6_1_fill.odb: $(RESULTS)/6_final.odb $(CLOSURE_INPUTS) \
                              $(ROUTED_SPEF)/slow_1p08V_125C.spef $(ROUTED_SPEF)/fast_1p32V_m40C.spef \
                              | $(RESULTS)/6_final.gds
	$(call closure_round,2,$(RESULTS)/6_final.odb,$(ROUTED_SPEF),closed_1)

$(CLOSED_FIRST)/6_final.gds $(CLOSED_FIRST)/6_final.odb &: $(CLOSED_FIRST)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=closed_1 NUM_CORES=4 do-6_report do-gds

$(FIRST_SPEF)/slow_1p08V_125C.spef $(FIRST_SPEF)/fast_1p32V_m40C.spef &: $(CLOSED_FIRST)/6_final.gds
	signoff run signoff/bvt.toml --only parasitics -D flow=$(FLOW_BUILD) -D variant=closed_1 -j 4 \
	  --out $(FLOW_BUILD)/closed_1_parasitics

$(CLOSED)/6_1_fill.odb: $(CLOSED_FIRST)/6_final.gds $(CLOSURE_INPUTS) \
                        $(FIRST_SPEF)/slow_1p08V_125C.spef $(FIRST_SPEF)/fast_1p32V_m40C.spef
	$(call closure_round,3,$(CLOSED_FIRST)/6_final.odb,$(FIRST_SPEF),closed)

$(CLOSED)/6_final.gds $(CLOSED)/6_final.odb &: $(CLOSED)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=closed NUM_CORES=4 do-6_report do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# the placed design against the floorplan and scan targets
check-floorplan:
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SETTINGS=$(DESIGN_CONFIG) $(CHECK_FLOORPLAN)

# The check must refuse settings that break the floorplan, and a placed
# design with 4000 more delay cells, which would close above 59%.
check-floorplan-bad:
	test -f $(RESULTS)/3_place.odb
	! CHECK_DATABASE=$(RESULTS)/3_place.odb \
	  CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_bad_settings.mk $(CHECK_FLOORPLAN)
	mkdir -p $(CHECKS)
	FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(CHECKS)/placed_extra_cells.odb \
	  $(OPENROAD_CHECK) tests/cases/extra_hold_cells.tcl
	! CHECK_DATABASE=$(CHECKS)/placed_extra_cells.odb CHECK_SETTINGS=$(DESIGN_CONFIG) \
	  $(CHECK_FLOORPLAN) > $(CHECKS)/placed_extra_cells.log
	grep -v '^\[INFO' $(CHECKS)/placed_extra_cells.log
	grep -q '^FAIL  utilization' $(CHECKS)/placed_extra_cells.log

# Continuous integration runs the flow through global placement and its
# legalization, because the keep-outs can only be judged on legal places.
ci-flow: stale-steps
	$(ORFS) place
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SETTINGS=$(DESIGN_CONFIG) $(CHECK_FLOORPLAN)
	$(MAKE) check-macro-drivers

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

# SCAN_DATABASE picks another routed database, read only
scan-sim:
	scripts/run_scan_sim.sh $(SCAN_DATABASE)

# the floorplan picture of the README, from the final database
picture:
	PICTURE_DATABASE=$(CLOSED)/6_final.odb PICTURE_BOXES=build/picture_boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture_boxes.txt runs/layout.png

# one scan link opened halfway along chain 3 must fail the shift check
scan-sim-bad:
	mkdir -p build/scan/fault
	SCAN_FAULT_INPUT=$(or $(SCAN_DATABASE),$(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb))) \
	  SCAN_FAULT_OUTPUT=build/scan/fault/broken_chain.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan_broken_chain.tcl
	! SCAN_BUILD=build/scan/fault/sim scripts/run_scan_sim.sh build/scan/fault/broken_chain.odb

# Two chains' last links swapped must fail the shift check: chains 7 and 8,
# which mixes the clocks, chains 2 and 5 of one clock and length, and 7 and 8
# with the first links swapped too, which only the clock of each chain shows.
.PHONY: scan-sim-swapped
scan-sim-swapped:
	mkdir -p build/scan/fault
	for fault in "7 8 0" "2 5 0" "7 8 1"; do \
	  set -- $$fault; \
	  name=swapped_$$1_$$2_$$3; \
	  SCAN_FAULT_CHAINS="$$1 $$2" SCAN_FAULT_HEADS=$$3 \
	    SCAN_FAULT_INPUT=$(or $(SCAN_DATABASE),$(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb))) \
	    SCAN_FAULT_OUTPUT=build/scan/fault/$$name.odb \
	    openroad -no_init -no_splash -exit tests/cases/scan_swapped_tails.tcl || exit 1; \
	  if SCAN_BUILD=build/scan/fault/$$name scripts/run_scan_sim.sh build/scan/fault/$$name.odb; then \
	    echo "scan: $$name passed the shift check" >&2; exit 1; \
	  fi; \
	done

# The base, its closure stage and sign-off, then the ECO revision built on
# it and its sign-off, then the project's own checks and the views. The
# base's sign-off runs beside the ECO build (8 and 4 cores). A step that
# fails is written to build/signoff_failed and the next steps still run, so
# that one pass shows every result; the target fails at the end if any did.
SIGNOFF_FAILED = $(CURDIR)/build/signoff_failed
# SIGNOFF_RECORD=--record makes both sign-off runs write their figures into
# runs/signoff.csv in place of holding them to it
SIGNOFF_RECORD ?=

signoff: final
	mkdir -p build
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) closure
	( $(SIGNOFF) -j 8 $(SIGNOFF_RECORD) --out build/so_base || echo "signoff bvt.toml" >> $(SIGNOFF_FAILED) ) & \
	  base=$$!; \
	  $(MAKE) eco || echo "eco build" >> $(SIGNOFF_FAILED); \
	  wait $$base
	$(MAKE) eco-signoff || echo "signoff bvt_eco.toml" >> $(SIGNOFF_FAILED)
	scripts/run_xcheck.sh || echo xcheck >> $(SIGNOFF_FAILED)
	scripts/run_scan_sim.sh $(CLOSED)/6_final.odb || echo "scan-sim base" >> $(SIGNOFF_FAILED)
	SCAN_BUILD=build/scan/eco scripts/run_scan_sim.sh $(ECO_RESULTS)/6_final.odb || echo "scan-sim eco" >> $(SIGNOFF_FAILED)
	$(MAKE) check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) check-macro-drivers || echo check-macro-drivers >> $(SIGNOFF_FAILED)
	CHECK_DATABASE=$(CLOSED)/6_final.odb $(MAKE) check-utilization || echo check-utilization >> $(SIGNOFF_FAILED)
	CHECK_DATABASE=$(CLOSED)/6_final.odb $(MAKE) check-clocks || echo "check-clocks base" >> $(SIGNOFF_FAILED)
	CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb $(MAKE) check-clocks || echo "check-clocks eco" >> $(SIGNOFF_FAILED)
	$(MAKE) check-macros || echo check-macros >> $(SIGNOFF_FAILED)
	$(MAKE) views || echo views >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:"; cat $(SIGNOFF_FAILED); false; \
	 else echo "make signoff: every step passed"; fi

# The kit's extra DRC rules, once on the closed base's GDS. They take about
# an hour, so sign-off leaves them out as at a release; this target runs
# sign-off's drc check alone from a copy of the configuration with them on.
EXTRA_RULES_CONFIG = build/bvt_extra_rules.toml

drc-extra-rules:
	mkdir -p build
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/bvt.toml > $(EXTRA_RULES_CONFIG)
	grep -q '^extra_rules = true$$' $(EXTRA_RULES_CONFIG)
	signoff run $(EXTRA_RULES_CONFIG) --only drc -D flow=$(FLOW_BUILD) -j 4 --out build/so_drc_extra

# A stricter copy of the kit's antenna deck, on both revisions' GDS. The
# kit's deck counts a gate as protected when any diffusion reaches its net,
# even through a metal above the one it judges; the copy, made here from the
# kit's deck by sed and never committed, counts only antenna diodes. It
# takes about 15 minutes a revision. The report lists each gate over the
# ratio; it judges nothing, and the run record gives the figures.
ANTENNA_DECKS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT = $(CURDIR)/build/antenna_strict

antenna-strict:
	mkdir -p $(ANTENNA_STRICT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_STRICT)/strict.drc
	grep -q '"d" => diode, var =>' $(ANTENNA_STRICT)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(' $(ANTENNA_STRICT)/strict.drc
	grep -q "^script_dir = '$(ANTENNA_DECKS)'$$" $(ANTENNA_STRICT)/strict.drc
	rm -f $(ANTENNA_STRICT)/base.lyrdb $(ANTENNA_STRICT)/eco.lyrdb
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(CLOSED)/6_final.gds -rd topcell=bvt \
	  -rd report=$(ANTENNA_STRICT)/base.lyrdb > $(ANTENNA_STRICT)/base.log 2>&1
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(ECO_RESULTS)/6_final.gds -rd topcell=bvt \
	  -rd report=$(ANTENNA_STRICT)/eco.lyrdb > $(ANTENNA_STRICT)/eco.log 2>&1
	python3 scripts/report_antenna_strict.py $(ANTENNA_STRICT)/base.lyrdb > $(ANTENNA_STRICT)/base.txt
	python3 scripts/report_antenna_strict.py $(ANTENNA_STRICT)/eco.lyrdb > $(ANTENNA_STRICT)/eco.txt
	cat $(ANTENNA_STRICT)/base.txt $(ANTENNA_STRICT)/eco.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/test_content_dates.sh
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_ci
	scripts/run_xcheck.sh
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad
	$(MAKE) check-macro-drivers-bad
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Physical checks
# ----------------------------------------------------------------------------

CHECKS         := $(CURDIR)/build/checks
OPENROAD_CHECK  = openroad -no_init -no_splash -threads 4 -exit
FAULT_BASE      = $(RESULTS)/4_cts.odb

.PHONY: check-utilization check-utilization-bad check-clocks check-clocks-bad

# both run on CHECK_DATABASE, or else on the newest built database
check-utilization:
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD_CHECK) scripts/check_utilization.tcl

check-clocks:
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD_CHECK) scripts/check_clocks.tcl

# a core cut to 85% of its height, and 4000 more hold cells
check-utilization-bad:
	mkdir -p $(CHECKS)
	FAULT_INPUT=$(FAULT_BASE) FAULT_OUTPUT=$(CHECKS)/shrink_core.odb \
	  $(OPENROAD_CHECK) tests/cases/shrink_core.tcl
	! CHECK_DATABASE=$(CHECKS)/shrink_core.odb $(OPENROAD_CHECK) scripts/check_utilization.tcl \
	  > $(CHECKS)/shrink_core.log
	grep -v '^\[INFO' $(CHECKS)/shrink_core.log
	grep -q '^FAIL  utilization' $(CHECKS)/shrink_core.log
	FAULT_INPUT=$(FAULT_BASE) FAULT_OUTPUT=$(CHECKS)/extra_hold_cells.odb \
	  $(OPENROAD_CHECK) tests/cases/extra_hold_cells.tcl
	! CHECK_DATABASE=$(CHECKS)/extra_hold_cells.odb $(OPENROAD_CHECK) scripts/check_utilization.tcl \
	  > $(CHECKS)/extra_hold_cells.log
	grep -v '^\[INFO' $(CHECKS)/extra_hold_cells.log
	grep -q '^FAIL  hold buffer share' $(CHECKS)/extra_hold_cells.log

# The macro read clocks already miss, so the fault must turn the fabric
# interface, which passes, into a miss.
check-clocks-bad:
	mkdir -p $(CHECKS)
	FAULT_INPUT=$(FAULT_BASE) FAULT_OUTPUT=$(CHECKS)/delay_fabric_register_clock.odb \
	  $(OPENROAD_CHECK) tests/cases/delay_fabric_register_clock.tcl
	! CHECK_DATABASE=$(CHECKS)/delay_fabric_register_clock.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_CHECK) scripts/check_clocks.tcl > $(CHECKS)/delay_fabric_register_clock.log
	grep -v '^\[INFO' $(CHECKS)/delay_fabric_register_clock.log
	grep -q '^FAIL  fabric' $(CHECKS)/delay_fabric_register_clock.log

# ----------------------------------------------------------------------------
# ECO revision and the hand-off views of both revisions
# ----------------------------------------------------------------------------

include eco/eco.mk

include scripts/rtl_reports.mk
