# ----------------------------------------------------------------------------
# rtl_reports.mk
# Macro driver check and clock gating report
# ----------------------------------------------------------------------------

# included by the Makefile, which sets RESULTS and OPENROAD_CHECK

.PHONY: check-macro-drivers check-macro-drivers-bad report-clock-gating

# every register drives the inputs of macros within 150 um of each other
check-macro-drivers:
	CHECK_DATABASE=$(RESULTS)/3_place.odb $(OPENROAD_CHECK) scripts/check_macro_drivers.tcl

# POWER_REPORT adds the flip-flop and clock tree power of each unit
report-clock-gating:
	CHECK_DATABASE=$(RESULTS)/1_synth.odb CHECK_POWER=$(POWER_REPORT) \
	  $(OPENROAD_CHECK) scripts/report_clock_gating.tcl

# one address bit of the farthest macro moved onto its partner's net
check-macro-drivers-bad:
	mkdir -p $(CHECKS)
	FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(CHECKS)/shared_macro_driver.odb \
	  $(OPENROAD_CHECK) tests/cases/shared_macro_driver.tcl
	! CHECK_DATABASE=$(CHECKS)/shared_macro_driver.odb $(OPENROAD_CHECK) scripts/check_macro_drivers.tcl \
	  > $(CHECKS)/shared_macro_driver.log
