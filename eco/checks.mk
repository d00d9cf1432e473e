# ==========================================================================
#  checks.mk   Own checks on the ECO's top
# ==========================================================================
ECO_CHECKS := eco-flat-timing eco-scan-shift eco-ir eco-tm2-spacing eco-floorplan \
              eco-withdrawn eco-xcheck
.PHONY: eco-own-checks $(ECO_CHECKS)

# Flat timing of the ECO's top with the release's trackers
eco-flat-timing: $(ECO)/final.v $(ECO_SPEF) $(TRK)/final.odb
	FLAT_OUT=build/eco/flat FLAT_SETTINGS=eco/flat_timing.tcl scripts/flat_timing.sh lovosice

eco-scan-shift: $(ECO)/final.v $(TRK)/final.odb
	$(SCAN_SHIFT) $(SCAN_TOP) --work build/eco/scan $(ECO)/final.v $(TRK)/final.v

eco-ir: $(ECO)/final.odb $(ECO_SPEF) $(TRK)/final.odb
	IR_SETTINGS=eco/ir_settings.tcl THREADS=3 scripts/ir_total.sh

eco-tm2-spacing: $(ECO)/final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(ECO)/final.gds --report build/eco/tm2/lovosice.lyrdb

eco-floorplan: $(ECO)/final.odb
	CHECK_ODB=$(ECO)/final.odb $(OPENROAD) scripts/check_floorplan_top.tcl

eco-withdrawn: $(ECO)/1_synth.v $(ECO)/final.odb
	scripts/check_withdrawn.sh $(ECO)/1_synth.v $(ECO)/final.v $(ECO)/final.def $(ECO)/final.odb

# The four-state check reads rtl/ from where it runs, so it runs in a tree
# whose rtl/ is the patched copy.
ECO_XCHECK := build/eco/xcheck
eco-xcheck: eco-rtl
	rm -rf $(ECO_XCHECK)/tree
	mkdir -p $(ECO_XCHECK)/tree
	ln -s $(abspath $(PATCHED)/rtl) $(ECO_XCHECK)/tree/rtl
	ln -s $(CURDIR)/tb $(ECO_XCHECK)/tree/tb
	ln -s $(CURDIR)/tests $(ECO_XCHECK)/tree/tests
	cd $(ECO_XCHECK)/tree && XCHECK_DIR=$(abspath $(ECO_XCHECK))/work $(CURDIR)/scripts/xcheck.sh

# Every check, each run even when another failed
eco-own-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; \
	echo "ECO own checks: all passed"
