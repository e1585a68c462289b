# ----------------------------------------------------------------------------
# eco.mk
# Timing ECO revision, its checks and both revisions' views
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed database and from sign-off's
# extraction of it. Another base is named on the command line, for example
# make eco ECO_BASE_FLOW=/path/to/flow ECO_BASE_PARASITICS=/path/to/parasitics

ECO_BASE_FLOW       ?= $(FLOW_BUILD)
ECO_BASE_RESULTS     = $(ECO_BASE_FLOW)/results/ihp-sg13g2/bvt/closed
ECO_BASE_PARASITICS ?= $(CURDIR)/build/eco_base_parasitics/parasitics

ECO_FLOW     := $(CURDIR)/build/eco
ECO_FIRST    := $(ECO_FLOW)/results/ihp-sg13g2/bvt/eco_1
ECO_SECOND   := $(ECO_FLOW)/results/ihp-sg13g2/bvt/eco_2
ECO_RESULTS  := $(ECO_FLOW)/results/ihp-sg13g2/bvt/eco
ECO_REPORTS  := $(ECO_FLOW)/reports/ihp-sg13g2/bvt
ECO_LOGS     := $(ECO_FLOW)/logs/ihp-sg13g2/bvt
ECO_MEASURE  := $(ECO_FLOW)/measure
ECO_FIRST_PARASITICS  = $(CURDIR)/build/eco_1_parasitics/parasitics
ECO_SECOND_PARASITICS = $(CURDIR)/build/eco_2_parasitics/parasitics
ECO_PARASITICS       = $(CURDIR)/build/eco_parasitics/parasitics

ECO_OPENROAD = BVT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash
ECO_SIGNOFF  = signoff run signoff/bvt_eco.toml -D base=$(ECO_BASE_FLOW) -D eco=$(ECO_FLOW)

# the stock flow's last steps, on a variant folder of the ECO's own
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) NUM_CORES=4

CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ  = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C

.PHONY: eco eco-base-parasitics eco-parasitics eco-measure-base eco-measure eco-signoff \
        check-macros check-macros-bad views views-base views-eco views-compare views-compare-bad views-summary views-summary-bad \
        drc-extra-rules-eco

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# sign-off's extraction of each revision, one SPEF a corner
ECO_SPEF_FILES = $(foreach corner,slow typ fast,$(CORNER_NAME_$(corner)).spef)

eco-base-parasitics: $(addprefix $(ECO_BASE_PARASITICS)/,$(ECO_SPEF_FILES))

$(addprefix $(CURDIR)/build/eco_base_parasitics/parasitics/,$(ECO_SPEF_FILES)) &: $(ECO_BASE_RESULTS)/6_final.odb
	signoff run signoff/bvt.toml --only parasitics -D flow=$(ECO_BASE_FLOW) -j 4 --out build/eco_base_parasitics

eco-parasitics: $(addprefix $(ECO_PARASITICS)/,$(ECO_SPEF_FILES))

$(addprefix $(ECO_PARASITICS)/,$(ECO_SPEF_FILES)) &: $(ECO_RESULTS)/6_final.gds
	$(ECO_SIGNOFF) --only parasitics -j 4 --out build/eco_parasitics

eco: $(ECO_RESULTS)/6_final.gds

# A round reads a routed database and sign-off's extraction of it, and
# writes its variant's 6_1_fill.odb; the stock flow's last steps then write
# the database, netlist, DEF, SPEF and GDS. The first round starts from the
# base, each other from the one before, and the third is the revision.
ECO_ROUND_INPUTS = eco/eco.tcl constraints/eco/bvt_func.sdc constraints/eco/bvt_limits.tcl \
                   constraints/bvt_func.sdc constraints/bvt_common.tcl \
                   eco/extract.tcl flow/one_thread.tcl flow/fastroute.tcl flow/antenna_guard.tcl

# round, database, parasitics folder, variant
define eco_round
	mkdir -p $(ECO_REPORTS)/$(4) $(ECO_LOGS)/$(4) $(@D)
	ECO_ROUND=$(1) ECO_BASE=$(2) ECO_OUTPUT=$@ ECO_REPORTS=$(ECO_REPORTS)/$(4) \
	  ECO_SPEF_SLOW=$(3)/$(CORNER_NAME_slow).spef ECO_SPEF_FAST=$(3)/$(CORNER_NAME_fast).spef \
	  $(ECO_OPENROAD) -threads 4 -exit eco/eco.tcl > $(ECO_LOGS)/$(4)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/$(4)/eco.log; false)
	grep 'FLW-097[12]\|FLW-0999' $(ECO_LOGS)/$(4)/eco.log
endef

$(ECO_FIRST)/6_1_fill.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_ROUND_INPUTS) \
                           $(ECO_BASE_PARASITICS)/$(CORNER_NAME_slow).spef \
                           $(ECO_BASE_PARASITICS)/$(CORNER_NAME_fast).spef
	$(call eco_round,1,$<,$(ECO_BASE_PARASITICS),eco_1)

$(ECO_FIRST)/6_final.gds: $(ECO_FIRST)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=eco_1 do-6_report do-gds

$(addprefix $(ECO_FIRST_PARASITICS)/,$(ECO_SPEF_FILES)) &: $(ECO_FIRST)/6_final.gds
	$(ECO_SIGNOFF) -D variant=eco_1 --only parasitics -j 4 --out build/eco_1_parasitics

$(ECO_SECOND)/6_1_fill.odb: $(ECO_FIRST)/6_final.gds $(ECO_ROUND_INPUTS) \
                            $(ECO_FIRST_PARASITICS)/$(CORNER_NAME_slow).spef \
                            $(ECO_FIRST_PARASITICS)/$(CORNER_NAME_fast).spef
	$(call eco_round,2,$(ECO_FIRST)/6_final.odb,$(ECO_FIRST_PARASITICS),eco_2)

$(ECO_SECOND)/6_final.gds: $(ECO_SECOND)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=eco_2 do-6_report do-gds

$(addprefix $(ECO_SECOND_PARASITICS)/,$(ECO_SPEF_FILES)) &: $(ECO_SECOND)/6_final.gds
	$(ECO_SIGNOFF) -D variant=eco_2 --only parasitics -j 4 --out build/eco_2_parasitics

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SECOND)/6_final.gds $(ECO_ROUND_INPUTS) \
                             $(ECO_SECOND_PARASITICS)/$(CORNER_NAME_slow).spef \
                             $(ECO_SECOND_PARASITICS)/$(CORNER_NAME_fast).spef
	$(call eco_round,3,$(ECO_SECOND)/6_final.odb,$(ECO_SECOND_PARASITICS),eco)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco-signoff:
	$(ECO_SIGNOFF) -j 8 $(SIGNOFF_RECORD) --out build/so_eco

# ----------------------------------------------------------------------------
# What the ECO limits leave to repair, at each corner and mode
# ----------------------------------------------------------------------------

ECO_CASES = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))

eco-measure-base: $(addprefix $(ECO_MEASURE)/base_,$(addsuffix .txt,$(ECO_CASES)))
	@cat $^ | awk '$$1 ~ /^(mode|corner|setup_wns_ns|setup_endpoints_missing|hold_wns_ns|hold_endpoints_missing|pins_over_transition|nets_over_transition|pins_over_capacitance)$$/'

eco-measure: $(addprefix $(ECO_MEASURE)/eco_,$(addsuffix .txt,$(ECO_CASES)))
	@cat $^ | awk '$$1 ~ /^(mode|corner|setup_wns_ns|setup_endpoints_missing|hold_wns_ns|hold_endpoints_missing|pins_over_transition|nets_over_transition|pins_over_capacitance)$$/'

# one thread a session, so that make -j4 stays within four
$(ECO_MEASURE)/base_%.txt: eco/measure.tcl constraints/eco/bvt_limits.tcl eco-base-parasitics
	mkdir -p $(ECO_MEASURE)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_REVISION=eco \
	  VIEWS_DATABASE=$(ECO_BASE_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(ECO_BASE_PARASITICS)/$(CORNER_NAME_$(word 2,$(subst _, ,$*))).spef \
	  MEASURE_OUTPUT=$@ $(ECO_OPENROAD) -threads 1 -exit eco/measure.tcl > $(ECO_MEASURE)/base_$*.log 2>&1

$(ECO_MEASURE)/eco_%.txt: eco/measure.tcl constraints/eco/bvt_limits.tcl eco-parasitics
	mkdir -p $(ECO_MEASURE)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_REVISION=eco \
	  VIEWS_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(ECO_PARASITICS)/$(CORNER_NAME_$(word 2,$(subst _, ,$*))).spef \
	  MEASURE_OUTPUT=$@ $(ECO_OPENROAD) -threads 1 -exit eco/measure.tcl > $(ECO_MEASURE)/eco_$*.log 2>&1

# ----------------------------------------------------------------------------
# Frozen macros
# ----------------------------------------------------------------------------

# The ECO may move up to 3% of the cells, so sign-off's placement freeze
# can't be kept and this check holds the macros alone.
CHECK_MACROS = $(ECO_OPENROAD) -threads 1 -exit scripts/check_macros_frozen.tcl

check-macros:
	CHECK_BASE=$(ECO_BASE_RESULTS)/6_final.odb CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb $(CHECK_MACROS)

# one background bank shifted by a routing pitch must fail the check
check-macros-bad:
	mkdir -p $(CHECKS)
	FAULT_INPUT=$(ECO_RESULTS)/6_final.odb FAULT_OUTPUT=$(CHECKS)/move_macro.odb \
	  $(ECO_OPENROAD) -threads 1 -exit tests/cases/move_macro.tcl
	! CHECK_BASE=$(ECO_BASE_RESULTS)/6_final.odb CHECK_DATABASE=$(CHECKS)/move_macro.odb \
	  $(CHECK_MACROS) > $(CHECKS)/move_macro.log
	grep -v '^\[INFO' $(CHECKS)/move_macro.log
	grep -q '^FAIL  macro u_background.gen_bank.*1.*u_sram.u_macro at' $(CHECKS)/move_macro.log

# The kit's extra DRC rules on the ECO revision's GDS, as drc-extra-rules
# runs them on the base's: sign-off's drc check alone, from a copy of the
# configuration with them on.
ECO_EXTRA_RULES_CONFIG = build/bvt_eco_extra_rules.toml

drc-extra-rules-eco:
	mkdir -p build
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/bvt_eco.toml > $(ECO_EXTRA_RULES_CONFIG)
	grep -q '^extra_rules = true$$' $(ECO_EXTRA_RULES_CONFIG)
	signoff run $(ECO_EXTRA_RULES_CONFIG) --only drc -D base=$(ECO_BASE_FLOW) -D eco=$(ECO_FLOW) -j 4 \
	  --out build/so_drc_extra_eco

# ----------------------------------------------------------------------------
# Hand-off views of both revisions
# ----------------------------------------------------------------------------

# Each revision's SPEF is sign-off's extraction of it, and its Liberty
# models are timed on that SPEF.
REVISION_VIEWS     := $(CURDIR)/build/views
VIEWS_DATABASE_base = $(ECO_BASE_RESULTS)/6_final.odb
VIEWS_DATABASE_eco  = $(ECO_RESULTS)/6_final.odb
VIEWS_SPEF_base     = $(ECO_BASE_PARASITICS)
VIEWS_SPEF_eco      = $(ECO_PARASITICS)
VIEWS_WRITE         = $(ECO_OPENROAD) -threads 1 -exit

# revision, then corner
define corner_views
$(REVISION_VIEWS)/$(1)/bvt_$(2).spef: $(VIEWS_SPEF_$(1))/$(CORNER_NAME_$(2)).spef
	mkdir -p $$(@D)
	cp $$< $$@

# one corner a session, or the fast model gets slow arcs
$(REVISION_VIEWS)/$(1)/bvt_$(2).lib: $(REVISION_VIEWS)/$(1)/bvt_$(2).spef flow/views/write_timing.tcl flow/views/load_design.tcl
	VIEWS_REVISION=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=func VIEWS_DATABASE=$(VIEWS_DATABASE_$(1)) \
	  VIEWS_SPEF=$$< VIEWS_OUTPUT=$$@ $(VIEWS_WRITE) flow/views/write_timing.tcl
endef

# revision
define revision_views
$(REVISION_VIEWS)/$(1)/bvt.gds: $(dir $(VIEWS_DATABASE_$(1)))6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(REVISION_VIEWS)/$(1)/bvt.v: $(VIEWS_DATABASE_$(1)) flow/views/write_netlist.tcl
	mkdir -p $$(@D)
	VIEWS_DATABASE=$$< VIEWS_OUTPUT=$$@ $(VIEWS_WRITE) flow/views/write_netlist.tcl

$(REVISION_VIEWS)/$(1)/bvt.lef: $(VIEWS_DATABASE_$(1)) flow/views/write_abstract.tcl
	mkdir -p $$(@D)
	VIEWS_DATABASE=$$< VIEWS_OUTPUT=$$@ $(VIEWS_WRITE) flow/views/write_abstract.tcl

$(REVISION_VIEWS)/$(1)/bvt_pins.csv: $(VIEWS_DATABASE_$(1)) flow/views/write_pins.tcl
	mkdir -p $$(@D)
	VIEWS_DATABASE=$$< VIEWS_OUTPUT=$$@ $(VIEWS_WRITE) flow/views/write_pins.tcl

$(REVISION_VIEWS)/$(1)/bvt_%.sdc: $(REVISION_VIEWS)/$(1)/bvt_slow.spef flow/views/write_constraints.tcl flow/views/load_design.tcl
	VIEWS_REVISION=$(1) VIEWS_CORNER=slow VIEWS_MODE=$$* VIEWS_DATABASE=$(VIEWS_DATABASE_$(1)) \
	  VIEWS_SPEF=$$< VIEWS_OUTPUT=$$@ $(VIEWS_WRITE) flow/views/write_constraints.tcl

$(foreach corner,slow typ fast,$(eval $(call corner_views,$(1),$(corner))))

views-$(1): $(addprefix $(REVISION_VIEWS)/$(1)/,bvt.gds bvt.v bvt.lef bvt_pins.csv bvt_func.sdc bvt_shift.sdc \
                                                bvt_slow.spef bvt_typ.spef bvt_fast.spef bvt_slow.lib bvt_typ.lib bvt_fast.lib)
endef

$(foreach revision,base eco,$(eval $(call revision_views,$(revision))))

# the two revisions must keep one pin order and one abstract outline
views-compare: $(addprefix $(REVISION_VIEWS)/,base/bvt.lef base/bvt_pins.csv eco/bvt.lef eco/bvt_pins.csv)
	tclsh scripts/compare_views.tcl $(REVISION_VIEWS)/base $(REVISION_VIEWS)/eco

views: views-base views-eco views-compare

# per-clock figures of the six timing models (integration notes, section 10)
views-summary: $(foreach revision,base eco,$(foreach corner,slow typ fast,$(REVISION_VIEWS)/$(revision)/bvt_$(corner).lib))
	python3 scripts/liberty_summary.py $^ > $(REVISION_VIEWS)/summary.txt
	cat $(REVISION_VIEWS)/summary.txt

# a model whose hold arcs were taken out must stop the summary
views-summary-bad: $(REVISION_VIEWS)/base/bvt_fast.lib
	mkdir -p $(CHECKS)/no_hold
	sed 's/timing_type : hold_rising;/timing_type : hold_rising_removed;/' $< > $(CHECKS)/no_hold/bvt_fast.lib
	! python3 scripts/liberty_summary.py $(CHECKS)/no_hold/bvt_fast.lib > $(CHECKS)/no_hold.log 2>&1
	cat $(CHECKS)/no_hold.log
	grep -q 'timing_type hold_rising_removed not expected' $(CHECKS)/no_hold.log

# one port moved along its edge must fail the comparison, and so must an
# abstract that lost one pin's antenna areas
views-compare-bad: $(addprefix $(REVISION_VIEWS)/,base/bvt.lef base/bvt_pins.csv)
	mkdir -p $(CHECKS)/move_pin
	FAULT_INPUT=$(ECO_RESULTS)/6_final.odb FAULT_OUTPUT=$(CHECKS)/move_pin.odb \
	  $(ECO_OPENROAD) -threads 1 -exit tests/cases/move_pin.tcl
	VIEWS_DATABASE=$(CHECKS)/move_pin.odb VIEWS_OUTPUT=$(CHECKS)/move_pin/bvt.lef \
	  $(VIEWS_WRITE) flow/views/write_abstract.tcl
	VIEWS_DATABASE=$(CHECKS)/move_pin.odb VIEWS_OUTPUT=$(CHECKS)/move_pin/bvt_pins.csv \
	  $(VIEWS_WRITE) flow/views/write_pins.tcl
	! tclsh scripts/compare_views.tcl $(REVISION_VIEWS)/base $(CHECKS)/move_pin > $(CHECKS)/move_pin.log
	cat $(CHECKS)/move_pin.log
	grep -q '^FAIL  pin order: base .me_valid,' $(CHECKS)/move_pin.log
	grep -q '^FAIL  abstract pin me_valid differs' $(CHECKS)/move_pin.log
	mkdir -p $(CHECKS)/no_antenna
	cp $(REVISION_VIEWS)/base/bvt_pins.csv $(CHECKS)/no_antenna/
	awk '/^ *PIN me_valid$$/ { pin = 1 } /^ *END me_valid$$/ { pin = 0 } !(pin && /ANTENNA/)' \
	  $(REVISION_VIEWS)/base/bvt.lef > $(CHECKS)/no_antenna/bvt.lef
	! tclsh scripts/compare_views.tcl $(REVISION_VIEWS)/base $(CHECKS)/no_antenna > $(CHECKS)/no_antenna.log
	cat $(CHECKS)/no_antenna.log
	grep -q '^FAIL  antenna areas: 1 pins have them in one revision only: me_valid$$' $(CHECKS)/no_antenna.log
