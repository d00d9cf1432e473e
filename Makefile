# ==========================================================================
#  Makefile   Lovosice-CE implementation flow
# ==========================================================================
SHELL       := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS  ?= 8
# The placer, the tree builder and the router give a different layout at
# each thread count, so every released figure is from THREADS=8, and the
# layout is built at that count only. ANY_THREADS=1 builds at another
# count; its figures are of another layout and are not the release's.
ifneq ($(THREADS),8)
ifneq ($(ANY_THREADS),1)
$(error THREADS=$(THREADS): the released layouts and their figures are from THREADS=8; set ANY_THREADS=1 to build another layout at this count)
endif
endif
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY := openroad -python -no_splash -exit
PYTHON_EXE ?= python3
YOSYS    := TMPDIR=/tmp yosys -c
STAMP    := scripts/stamp.sh

KIT      := build/kit
TRK      := build/trk
TOP      := build/top
TRK_JSON ?= designs/rls_tracker.json
TOP_JSON ?= designs/lovosice.json

# The build folder is a link into the cache, which a new machine lacks.
$(shell mkdir -p $(shell readlink -f build))

.PHONY: FORCE
FORCE:

# Stage runner: folder, stage, design, command. The log stays in the
# folder and its tail is shown when the stage fails.
define run
	@mkdir -p $(1)/logs $(1)/reports
	@echo "[$(3)] $(2)"
	@start=$$(date +%s); \
	if ! DESIGN=$(3) THREADS=$(THREADS) $(4) > $(1)/logs/$(2).log 2>&1; then \
	  tail -n 40 $(1)/logs/$(2).log; echo "[$(3)] $(2) failed, log $(1)/logs/$(2).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "[$(3)] $(2) done in $$seconds s"; \
	sed -i "/^$(2) /d" $(1)/reports/runtimes.txt 2>/dev/null || true; \
	printf "%-16s %6d s\n" $(2) $$seconds >> $(1)/reports/runtimes.txt
endef

# ==========================================================================
#  Kit
# ==========================================================================
.PHONY: kit
kit: $(KIT)/manifest

$(KIT)/kit.stamp: FORCE
	@$(STAMP) $@ scripts/make_kit.sh FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

$(KIT)/manifest: $(KIT)/kit.stamp
	scripts/make_kit.sh $(KIT)

# ==========================================================================
#  Levels
# ==========================================================================
# One set of stage rules per level: folder, design, level name, design
# description, floorplan script, grid script, what the floorplan needs
# beyond the netlist, and the layouts and LEFs of hardened blocks.
KIT_LEFS := $(addprefix $(KIT)/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
              RM_IHPSG13_1P_256x32_c2_bm_bist.lef)
KIT_GDS  := $(addprefix $(KIT)/ihp-sg13g2/gds/,sg13g2_stdcell.gds RM_IHPSG13_1P_256x32_c2_bm_bist.gds)
define level
$(1)/files.txt: FORCE
	@scripts/design_files.sh $(4) $$@

$(1)/synth.stamp: $(1)/files.txt $(KIT)/manifest FORCE
	@$(STAMP) $$@ flow/synth.tcl flow/kit.tcl flow/$(2).tcl#synthesis @$(1)/files.txt $(KIT)/manifest
$(1)/1_synth.v: $(1)/synth.stamp
	$$(call run,$(1),synth,$(2),$(YOSYS) flow/synth.tcl)

$(1)/floorplan.stamp: $(1)/1_synth.v $(7) FORCE
	@$(STAMP) $$@ flow/common.tcl flow/kit.tcl flow/$(5) flow/$(2).tcl#floorplan \
	  flow/pins_$(3).tcl constraints/$(2).sdc $(1)/1_synth.v $(KIT)/manifest $(7)
$(1)/2_floorplan.odb: $(1)/floorplan.stamp
	$$(call run,$(1),floorplan,$(2),$(OPENROAD) flow/$(5))

$(1)/scan.stamp: $(1)/2_floorplan.odb FORCE
	@$(STAMP) $$@ flow/common.tcl flow/scan.tcl flow/$(2).tcl#scan constraints/$(2).sdc $(1)/2_floorplan.odb
$(1)/3_scan.odb: $(1)/scan.stamp
	$$(call run,$(1),scan,$(2),$(OPENROAD) flow/scan.tcl)

$(1)/pdn.stamp: $(1)/3_scan.odb FORCE
	@$(STAMP) $$@ flow/common.tcl flow/$(6) flow/$(2).tcl#power $(1)/3_scan.odb
$(1)/4_pdn.odb: $(1)/pdn.stamp
	$$(call run,$(1),pdn,$(2),$(OPENROAD) flow/$(6))

$(1)/global_place.stamp: $(1)/4_pdn.odb FORCE
	@$(STAMP) $$@ flow/common.tcl flow/global_place.tcl flow/diodes.tcl flow/pins_$(3).tcl flow/stitch_$(3).tcl \
	  flow/$(2).tcl#placement flow/$(2).tcl#floorplan flow/$(2).tcl#scan flow/$(2).tcl#extraction \
	  constraints/$(2).sdc $(1)/4_pdn.odb
$(1)/5_global_place.odb: $(1)/global_place.stamp
	$$(call run,$(1),global_place,$(2),$(OPENROAD) flow/global_place.tcl)

$(1)/place.stamp: $(1)/5_global_place.odb FORCE
	@$(STAMP) $$@ flow/common.tcl flow/place.tcl flow/spares.tcl flow/$(2).tcl#placement flow/$(2).tcl#extraction \
	  constraints/$(2).sdc $(1)/5_global_place.odb
$(1)/6_place.odb: $(1)/place.stamp
	$$(call run,$(1),place,$(2),$(OPENROAD) flow/place.tcl)

$(1)/cts.stamp: $(1)/6_place.odb $(7) FORCE
	@$(STAMP) $$@ flow/common.tcl flow/reports.tcl flow/cts.tcl flow/clock_$(3).tcl flow/$(2).tcl#clock \
	  flow/$(2).tcl#placement flow/$(2).tcl#extraction constraints/$(2).sdc $(1)/6_place.odb $(7)
$(1)/7_cts.odb: $(1)/cts.stamp
	$$(call run,$(1),cts,$(2),$(OPENROAD) flow/cts.tcl)

$(1)/global_route.stamp: $(1)/7_cts.odb $(7) FORCE
	@$(STAMP) $$@ flow/common.tcl flow/reports.tcl flow/global_route.tcl flow/diodes.tcl \
	  flow/$(2).tcl#routing flow/$(2).tcl#clock flow/$(2).tcl#placement flow/$(2).tcl#extraction \
	  constraints/$(2).sdc $(1)/7_cts.odb $(7)
$(1)/8_grt.odb: $(1)/global_route.stamp
	$$(call run,$(1),global_route,$(2),$(OPENROAD) flow/global_route.tcl)

$(1)/route.stamp: $(1)/8_grt.odb FORCE
	@$(STAMP) $$@ flow/common.tcl flow/antenna.tcl flow/route.tcl flow/$(2).tcl#routing \
	  flow/$(2).tcl#clock flow/$(2).tcl#eco $(1)/8_grt.odb $(7)
$(1)/9_route.odb: $(1)/route.stamp
	$$(call run,$(1),route,$(2),$(OPENROAD) flow/route.tcl)

$(1)/eco.stamp: $(1)/9_route.odb $(7) FORCE
	@$(STAMP) $$@ flow/common.tcl flow/reports.tcl flow/antenna.tcl flow/diodes.tcl flow/eco.tcl flow/extract.tcl flow/$(2).tcl#eco flow/$(2).tcl#extraction \
	  flow/$(2).tcl#routing flow/$(2).tcl#clock flow/$(2).tcl#placement constraints/$(2).sdc $(1)/9_route.odb $(7)
$(1)/10_eco.odb: $(1)/eco.stamp
	$$(call run,$(1),eco,$(2),$(OPENROAD) flow/eco.tcl)

$(1)/finish.stamp: $(1)/10_eco.odb $(7) FORCE
	@$(STAMP) $$@ flow/common.tcl flow/reports.tcl flow/finish.tcl flow/$(2).tcl#finish flow/$(2).tcl#extraction \
	  constraints/$(2).sdc $(1)/10_eco.odb $(7)
$(1)/final.odb: $(1)/finish.stamp
	$$(call run,$(1),finish,$(2),$(OPENROAD) flow/finish.tcl)

$(1)/gds.stamp: $(1)/final.odb $(8) FORCE
	@$(STAMP) $$@ scripts/stream_gds.py $(1)/final.def $(KIT)/manifest $(8)
$(1)/final.gds: $(1)/gds.stamp
	$$(call run,$(1),gds,$(2),klayout -zz -r scripts/stream_gds.py -rd design=$(2) \
	  -rd kit=$(KIT)/ihp-sg13g2 -rd def_file=$(1)/final.def -rd out_file=$(1)/final.gds \
	  -rd lefs="$(KIT_LEFS) $(9)" -rd layouts="$(KIT_GDS) $(8)")

# Pictures: cells and macros of the placement, and the routed layout
$(1)/images/place.png: $(1)/6_place.odb scripts/layout_image.py
	@mkdir -p $(1)/images
	$$(call run,$(1),image_place,$(2),klayout -zz -r scripts/layout_image.py \
	  -rd kit=$(KIT)/ihp-sg13g2 -rd layout=$(1)/6_place.def -rd lefs="$(KIT_LEFS) $(9)" \
	  -rd show="189/4 50/4 126/4" -rd out_file=$$@)
$(1)/images/route.png: $(1)/final.gds scripts/layout_image.py
	@mkdir -p $(1)/images
	$$(call run,$(1),image_route,$(2),klayout -zz -r scripts/layout_image.py \
	  -rd kit=$(KIT)/ihp-sg13g2 -rd layout=$(1)/final.gds -rd out_file=$$@)

.PHONY: synth-$(3) floorplan-$(3) scan-$(3) pdn-$(3) global-place-$(3) place-$(3) clean-$(3)
.PHONY: cts-$(3) global-route-$(3) route-$(3) eco-$(3) finish-$(3) gds-$(3) images-$(3)
synth-$(3):        $(1)/1_synth.v
floorplan-$(3):    $(1)/2_floorplan.odb
scan-$(3):         $(1)/3_scan.odb
pdn-$(3):          $(1)/4_pdn.odb
global-place-$(3): $(1)/5_global_place.odb
place-$(3):        $(1)/6_place.odb
cts-$(3):          $(1)/7_cts.odb
global-route-$(3): $(1)/8_grt.odb
route-$(3):        $(1)/9_route.odb
eco-$(3):          $(1)/10_eco.odb
finish-$(3):       $(1)/final.odb
gds-$(3):          $(1)/final.gds
images-$(3):       $(1)/images/place.png $(1)/images/route.png

clean-$(3):
	rm -rf $(1)
endef

# --------------------------------------------------------------------------
#  rls_tracker
# --------------------------------------------------------------------------
$(eval $(call level,$(TRK),rls_tracker,trk,$(TRK_JSON),floorplan_trk.tcl,pdn_trk.tcl,,,))

# Views of the routed tracker for the top, one corner a session
VIEWS := $(TRK)/views/rls_tracker.lef $(foreach corner,slow typ fast,$(TRK)/views/rls_tracker_$(corner).lib)

$(TRK)/abstract.stamp: $(TRK)/final.odb FORCE
	@$(STAMP) $@ flow/common.tcl flow/abstract.tcl flow/rls_tracker.tcl#abstract \
	  flow/rls_tracker.tcl#extraction constraints/rls_tracker.sdc $(TRK)/final.odb \
	  $(foreach corner,slow typ fast,$(TRK)/final_$(corner).spef)
$(VIEWS) &: $(TRK)/abstract.stamp
	$(call run,$(TRK),abstract_slow,rls_tracker,CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TRK),abstract_typ,rls_tracker,CORNER=typ $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TRK),abstract_fast,rls_tracker,CORNER=fast $(OPENROAD) flow/abstract.tcl)

.PHONY: abstract-trk views-trk
abstract-trk: $(VIEWS)
views-trk:    $(VIEWS)

# --------------------------------------------------------------------------
#  lovosice
# --------------------------------------------------------------------------
$(eval $(call level,$(TOP),lovosice,top,$(TOP_JSON),floorplan_top.tcl,pdn_top.tcl,$(VIEWS),$(TRK)/final.gds,$(TRK)/views/rls_tracker.lef))

# ==========================================================================
#  Both levels to GDS
# ==========================================================================
.PHONY: signoff-build images-congestion
signoff-build: $(TRK)/final.gds $(TOP)/final.gds images-trk images-top images-congestion

# Congestion of the top's global route, from its guides
images-congestion: $(TOP)/images/congestion.png
$(TOP)/images/congestion.png: $(TOP)/8_grt.odb scripts/congestion_map.py
	@mkdir -p $(TOP)/images
	python3 scripts/congestion_map.py $@

# ==========================================================================
#  Checks
# ==========================================================================
.PHONY: check-withdrawn check-floorplan-trk check-floorplan-top check-cases ci-flow

# Every netlist and layout that exists, at both levels
check-withdrawn: $(TRK)/1_synth.v $(TRK)/5_global_place.odb
	scripts/check_withdrawn.sh $(wildcard $(TRK)/*_*.v $(TRK)/*_*.odb $(TRK)/*_*.def \
	  $(TOP)/*_*.v $(TOP)/*_*.odb $(TOP)/*_*.def)

check-floorplan-trk: $(TRK)/5_global_place.odb
	DESIGN=rls_tracker $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/6_place.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan_top.tcl

# Each check must fail on its bad case: the two check scripts, and the
# flow's own stage checks on bad constraints, macros and supplies.
define refuse
	@mkdir -p $(TRK)/cases/$(2)
	@cp $(3) $(TRK)/cases/$(2)/
	@if DESIGN=rls_tracker FLOW_CASE=$(2) FLOW_SETTINGS=tests/cases/rls_tracker_flow_cases.tcl \
	    $(OPENROAD) flow/$(1) > $(TRK)/cases/$(2)/stage.log 2>&1; then \
	  echo "check-cases: $(1) accepted the $(2) case"; exit 1; \
	fi
	@grep -q "$(4)" $(TRK)/cases/$(2)/stage.log || \
	  { tail -n 5 $(TRK)/cases/$(2)/stage.log; echo "check-cases: $(2) failed without '$(4)'"; exit 1; }
	@echo "check-cases: $(1) refused the $(2) case ($(4))"
endef

check-cases: $(TRK)/1_synth.v $(TRK)/3_scan.odb $(TRK)/5_global_place.odb $(TOP)/6_place.odb
	! scripts/check_withdrawn.sh tests/cases/withdrawn_sram.v
	! CHECK_SETTINGS=tests/cases/rls_tracker_bad_floorplan.tcl DESIGN=rls_tracker \
	  $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_SETTINGS=tests/cases/lovosice_bad_floorplan.tcl CHECK_ODB=$(TOP)/6_place.odb \
	  $(OPENROAD) scripts/check_floorplan_top.tcl
	$(call refuse,floorplan_trk.tcl,unmatched,$(TRK)/1_synth.v,matches nothing)
	$(call refuse,floorplan_trk.tcl,unconstrained,$(TRK)/1_synth.v,check_setup found problems)
	$(call refuse,floorplan_trk.tcl,overlap,$(TRK)/1_synth.v,illegal macros)
	$(call refuse,pdn_trk.tcl,supply,$(TRK)/3_scan.odb,Check connectivity failed)
	@mkdir -p $(TRK)/cases/stray_flop $(TRK)/cases/spare_flops $(TOP)/cases/stray_flop $(TOP)/cases/spare_flops
	python3 tests/cases/spare_flops.py $(TRK)/1_synth.v $(TRK)/cases/stray_flop/1_synth.v --stray stray_sdfrbpq_1_0
	! DESIGN=rls_tracker FLOW_SETTINGS=tests/cases/rls_tracker_stray_flop.tcl $(OPENROAD) flow/floorplan_trk.tcl \
	  > $(TRK)/cases/stray_flop/stage.log 2>&1
	grep -Eq '^check_setup: [0-9]+ unclocked clock pins of spare flops' $(TRK)/cases/stray_flop/stage.log
	grep -q '^  stray_sdfrbpq_1_0/CLK$$' $(TRK)/cases/stray_flop/stage.log
	CASE_ODB=$(TRK)/5_global_place.odb CASE_OUT=$(TRK)/cases/spare_flops/5_global_place.odb \
	  $(OPENROAD) tests/cases/spare_flops.tcl > $(TRK)/cases/spare_flops/odb.log
	DESIGN=rls_tracker CHECK_ODB=$(TRK)/cases/spare_flops/5_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(TRK)/cases/spare_flops/check.log
	grep -Eq '^info  [0-9]+ spare flops' $(TRK)/cases/spare_flops/check.log
	CASE_ODB=$(TRK)/5_global_place.odb CASE_OUT=$(TRK)/cases/stray_flop/5_global_place.odb \
	  CASE_STRAY=stray_sdfrbpq_1_0 $(OPENROAD) tests/cases/spare_flops.tcl > $(TRK)/cases/stray_flop/odb.log
	! DESIGN=rls_tracker CHECK_ODB=$(TRK)/cases/stray_flop/5_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(TRK)/cases/stray_flop/check.log
	grep -q '^FAIL  chains hold [0-9]* of [0-9]* scan flops' $(TRK)/cases/stray_flop/check.log
	CASE_ODB=$(TOP)/6_place.odb CASE_OUT=$(TOP)/cases/spare_flops/6_place.odb \
	  $(OPENROAD) tests/cases/spare_flops.tcl > $(TOP)/cases/spare_flops/odb.log
	CHECK_ODB=$(TOP)/cases/spare_flops/6_place.odb $(OPENROAD) scripts/check_floorplan_top.tcl \
	  > $(TOP)/cases/spare_flops/check.log
	grep -Eq '^info  [0-9]+ spare flops' $(TOP)/cases/spare_flops/check.log
	CASE_ODB=$(TOP)/6_place.odb CASE_OUT=$(TOP)/cases/stray_flop/6_place.odb \
	  CASE_STRAY=stray_sdfrbpq_1_0 $(OPENROAD) tests/cases/spare_flops.tcl > $(TOP)/cases/stray_flop/odb.log
	! CHECK_ODB=$(TOP)/cases/stray_flop/6_place.odb $(OPENROAD) scripts/check_floorplan_top.tcl \
	  > $(TOP)/cases/stray_flop/check.log
	grep -q '^FAIL  chains hold [0-9]* of [0-9]* spine scan flops' $(TOP)/cases/stray_flop/check.log
	@echo "check-cases: every check failed on its bad case"

ci-flow: check-withdrawn check-floorplan-trk
	@cat $(TRK)/reports/runtimes.txt $(TRK)/reports/global_place_summary.rpt

# The model's arithmetic against a double-precision RLS, and the check's
# refusal of two earlier arithmetics: release 1.2's must fail the tracking,
# fade and power cases, and release 1.4's the strong-bin cases
REFERENCE_JOBS ?= 8
REFERENCE_OLD  := build/reference/old_model.py
REFERENCE_LOG  := build/reference/old_model.log
REFERENCE_14   := build/reference/model_1_4.py
REFERENCE_14_LOG := build/reference/model_1_4.log
.PHONY: reference reference-cases
reference:
	python3 scripts/check_reference.py --jobs $(REFERENCE_JOBS)

reference-cases:
	@mkdir -p build/reference
	git show 91863d8:model/lovosice_model.py > $(REFERENCE_OLD)
	! python3 scripts/check_reference.py --model $(REFERENCE_OLD) --jobs $(REFERENCE_JOBS) \
	  --case tracking --case fade --case power > $(REFERENCE_LOG)
	grep -q '^      tracking: P indefinite in [0-9]* bins' $(REFERENCE_LOG)
	grep -q '^      fade: block |e|^2 outside x3 of the reference' $(REFERENCE_LOG)
	grep -q '^      power: E/ee - 1 = ' $(REFERENCE_LOG)
	@grep '^check_reference: FAIL' $(REFERENCE_LOG)
	git show bf044b8:model/lovosice_model.py > $(REFERENCE_14)
	! python3 scripts/check_reference.py --model $(REFERENCE_14) --jobs $(REFERENCE_JOBS) \
	  --case strong > $(REFERENCE_14_LOG)
	grep -q '^      strong: P indefinite in [0-9]* bins' $(REFERENCE_14_LOG)
	grep -q '^      strong: E outside x3 of the reference in [0-9]* bins' $(REFERENCE_14_LOG)
	@grep '^check_reference: FAIL' $(REFERENCE_14_LOG)
	@echo "reference-cases: release 1.2's arithmetic failed the tracking, fade and power cases"
	@echo "reference-cases: release 1.4's arithmetic failed the strong-bin cases"

# ==========================================================================
#  Breakdown
# ==========================================================================
# Cells, area and power of the signed-off tracker by origin, unit and group
.PHONY: breakdown-trk
breakdown-trk: $(TRK)/final.odb
	BREAKDOWN_BUILD=$(TRK) BREAKDOWN_POWER=$(SIGNOFF_OUT)/rls_tracker/power/instances.tsv \
	  BREAKDOWN_REPORT=$(TRK)/reports/breakdown.txt $(OPENROAD) scripts/breakdown.tcl

# ==========================================================================
#  Own checks on the final layouts
# ==========================================================================
.PHONY: own-checks scan-shift flat-timing ir-total tm2-spacing

# Added IR drop of both levels, and its refusal of a tight limit and of a
# workload that the netlist lacks
ir-total: $(TRK)/final.odb $(TOP)/final.odb
	THREADS=3 scripts/ir_total.sh
	! IR_SETTINGS=tests/cases/ir_tight_limit.tcl $(OPENROAD) scripts/ir_total.tcl
	! IR_SETTINGS=tests/cases/ir_foreign_workload.tcl IR_LEVEL=tracker $(OPENROAD) scripts/ir_total.tcl

# TopMetal2 wide-line spacing of both layouts, and the generated cases
TM2_CASES := build/tm2/cases
tm2-spacing: $(TOP)/final.gds $(TRK)/final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP)/final.gds --report build/tm2/lovosice.lyrdb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TRK)/final.gds --without-tm2 --report build/tm2/rls_tracker.lyrdb
	$(PYTHON_EXE) tests/cases/tm2_wide_lines.py $(TM2_CASES)
	! $(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_CASES)/tm2_bad.gds --report $(TM2_CASES)/tm2_bad.lyrdb
	for case in spaced short narrow alone; do \
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_CASES)/tm2_$$case.gds --report $(TM2_CASES)/tm2_$$case.lyrdb; \
	done

# Scan shift through every chain of the final netlists, and its refusal of
# a tracker netlist with two broken chains
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_TRK   := --top rls_tracker --clock core_clk --hold core_rst_n=1
SCAN_TOP   := --top lovosice --clock core_clk --clock hclk --hold core_rst_n=1 --hold hresetn=1
.PHONY: scan-shift-trk scan-shift-top
scan-shift: scan-shift-trk scan-shift-top

scan-shift-trk: $(TRK)/final.odb
	$(SCAN_SHIFT) $(SCAN_TRK) --work build/scan/rls_tracker $(TRK)/final.v
	python3 tests/cases/scan_shift_broken.py $(TRK)/final.v build/scan/broken/rls_tracker.v
	! $(SCAN_SHIFT) $(SCAN_TRK) --work build/scan/broken build/scan/broken/rls_tracker.v > build/scan/broken.log 2>&1
	grep -q '^chain 2: FAIL simulation: inverted' build/scan/broken.log
	grep -q '^chain 5: FAIL simulation' build/scan/broken.log
	grep -q '^scan-shift: FAIL, 6 of 8 chains pass' build/scan/broken.log
	python3 tests/cases/spare_flops.py $(TRK)/final.v build/scan/stray/rls_tracker.v --stray stray_sdfrbpq_1_0
	! $(SCAN_SHIFT) $(SCAN_TRK) --work build/scan/stray build/scan/stray/rls_tracker.v > build/scan/stray.log 2>&1
	grep -Eq '^[0-9]+ spare flops \(spare_\*\) excepted from the chains$$' build/scan/stray.log
	grep -q '^FAIL off every chain: stray_sdfrbpq_1_0$$' build/scan/stray.log
	grep -q '^scan-shift: FAIL, 8 of 8 chains pass' build/scan/stray.log
	@echo "scan-shift: the broken case failed on chains 2 and 5, the stray flop off every chain"

scan-shift-top: $(TOP)/final.odb $(TRK)/final.odb
	$(SCAN_SHIFT) $(SCAN_TOP) --work build/scan/lovosice $(TOP)/final.v $(TRK)/final.v

# Flat timing of both levels in every mode and corner, and its refusal of
# an absent SPEF, of a tight skew limit and of a scan_en change at the clock
# edge
flat-timing: $(TRK)/final.odb $(TOP)/final.odb
	scripts/flat_timing.sh lovosice
	@mkdir -p build/flat/cases
	! FLAT_OUT=build/flat/cases/missing_spef FLAT_SETTINGS=tests/cases/flat_timing_missing_spef.tcl \
	  scripts/flat_timing.sh lovosice > build/flat/cases/missing_spef.log
	grep -q "missing file build/flat/cases/absent_slow.spef" build/flat/cases/missing_spef.log
	! FLAT_OUT=build/flat/cases/tight_skew FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SETTINGS=tests/cases/flat_timing_tight_skew.tcl scripts/flat_timing.sh rls_tracker \
	  > build/flat/cases/tight_skew.log
	grep -q "core_clk skew .* over 0.100 ns" build/flat/cases/tight_skew.log
	! FLAT_OUT=build/flat/cases/scan_en_edge FLAT_MODES=shift FLAT_CORNERS=slow \
	  FLAT_SETTINGS=tests/cases/flat_timing_scan_en_edge.tcl scripts/flat_timing.sh rls_tracker \
	  > build/flat/cases/scan_en_edge.log
	grep -q "^flat timing fault: scan_en change: hold slack -" build/flat/cases/scan_en_edge/shift_slow/session.log
	python3 tests/cases/spare_flops.py $(TRK)/final.v build/flat/cases/spare_flops.v
	python3 tests/cases/spare_flops.py $(TRK)/final.v build/flat/cases/stray_flop.v --stray stray_sdfrbpq_1_0
	FLAT_OUT=build/flat/cases/spare_flops FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SETTINGS=tests/cases/flat_timing_spare_flops.tcl scripts/flat_timing.sh rls_tracker \
	  > build/flat/cases/spare_flops.log
	grep -Eq '^flat timing: [0-9]+ spare flops' build/flat/cases/spare_flops/func_slow/session.log
	! FLAT_OUT=build/flat/cases/stray_flop FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SETTINGS=tests/cases/flat_timing_stray_flop.tcl scripts/flat_timing.sh rls_tracker \
	  > build/flat/cases/stray_flop.log
	grep -q '1 sinks without a propagated clock (first: stray_sdfrbpq_1_0/CLK)' build/flat/cases/stray_flop.log

# Antennas read from both GDS with the metal and gates inside the macros,
# by the stricter copy of the kit's deck (scripts/antenna_gds.sh), and its
# verdict on three generated gates: one without a diode and one whose diode
# only Metal4 joins must be marked, one whose diode Metal1 joins must not.
# The two levels run side by side, 4 threads each.
ANTENNA := build/antenna
.PHONY: antenna-gds antenna-gds-cases
antenna-gds-cases:
	$(PYTHON_EXE) tests/cases/antenna_gates.py $(ANTENNA)/cases
	THREADS=1 scripts/antenna_gds.sh $(ANTENNA)/cases/antenna_bare.gds antenna_case $(ANTENNA)/cases/bare --expect-fail
	THREADS=1 scripts/antenna_gds.sh $(ANTENNA)/cases/antenna_high_diode.gds antenna_case $(ANTENNA)/cases/high_diode --expect-fail
	THREADS=1 scripts/antenna_gds.sh $(ANTENNA)/cases/antenna_low_diode.gds antenna_case $(ANTENNA)/cases/low_diode

antenna-gds: antenna-gds-cases $(TRK)/final.gds $(TOP)/final.gds $(TRK)/final.odb $(TOP)/final.odb
	@status=0; \
	THREADS=4 scripts/antenna_gds.sh $(TRK)/final.gds rls_tracker $(ANTENNA)/rls_tracker > $(ANTENNA)/rls_tracker.log 2>&1 & trk=$$!; \
	THREADS=4 scripts/antenna_gds.sh $(TOP)/final.gds lovosice $(ANTENNA)/lovosice > $(ANTENNA)/lovosice.log 2>&1 & top=$$!; \
	wait $$trk || status=1; wait $$top || status=1; \
	cat $(ANTENNA)/rls_tracker.log $(ANTENNA)/lovosice.log; \
	for level in rls_tracker lovosice; do \
	  [ -f $(ANTENNA)/$$level/gates.tsv ] || continue; \
	  $(OPENROAD_PY) scripts/antenna_nets.py $(ANTENNA)/$$level/gates.tsv $(ANTENNA)/$$level/nets.tsv \
	    rls_tracker=$(TRK)/final.odb lovosice=$(TOP)/final.odb > $(ANTENNA)/$$level/nets.log 2>&1 || status=1; \
	  grep '^antenna-nets:' $(ANTENNA)/$$level/nets.log || true; \
	done; \
	exit $$status

# Every own check, each run even when another failed
OWN_CHECKS := check-withdrawn check-floorplan-trk check-floorplan-top check-cases scan-shift \
              flat-timing ir-total tm2-spacing antenna-gds xcheck
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# ==========================================================================
#  Sign-off
# ==========================================================================
# Both levels to GDS, the sign-off command on each, then the own checks.
# Only SIGNOFF PASS at both levels with every own check passing counts.
# The tracker's run must come before the top's, whose levels check reads
# it. With make -j2 the tracker's run overlaps the top's build and the own
# checks overlap the top's run.
SIGNOFF_ARGS ?= --record
SIGNOFF_OUT  := build/signoff

# Level: the verdict line is kept, and a failed run does not stop the others
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@echo "[signoff] $(1)"
	@start=$$(date +%s); \
	signoff run signoff/$(1).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	tail -n 1 $(SIGNOFF_OUT)/$(1).log | tee $(SIGNOFF_OUT)/$(1).verdict; \
	sed -i "/^signoff_$(1) /d" $(SIGNOFF_OUT)/runtimes.txt 2>/dev/null || true; \
	printf "%-24s %6d s\n" signoff_$(1) $$seconds >> $(SIGNOFF_OUT)/runtimes.txt
endef

.PHONY: signoff signoff-trk signoff-top signoff-own
signoff-trk: $(TRK)/final.gds $(VIEWS) images-trk
	$(call signoff_level,rls_tracker)

signoff-top: signoff-trk $(TOP)/final.gds images-top images-congestion
	$(call signoff_level,lovosice)

signoff-own: $(TRK)/final.gds $(TOP)/final.gds $(VIEWS)
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own-checks.log 2>&1 && status=0 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	tail -n 1 $(SIGNOFF_OUT)/own-checks.log | tee $(SIGNOFF_OUT)/own-checks.verdict; \
	echo $$status >> $(SIGNOFF_OUT)/own-checks.verdict; \
	sed -i "/^own_checks /d" $(SIGNOFF_OUT)/runtimes.txt 2>/dev/null || true; \
	printf "%-24s %6d s\n" own_checks $$seconds >> $(SIGNOFF_OUT)/runtimes.txt

signoff: signoff-top signoff-own
	@failed=""; \
	for name in rls_tracker lovosice; do \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$name.verdict || failed="$$failed $$name"; \
	done; \
	[ "$$(tail -n 1 $(SIGNOFF_OUT)/own-checks.verdict)" = 0 ] || failed="$$failed own-checks"; \
	cat $(TRK)/reports/runtimes.txt $(TOP)/reports/runtimes.txt $(SIGNOFF_OUT)/runtimes.txt; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: both levels signed off and every own check passed"

# ==========================================================================
#  Hand-off
# ==========================================================================
# Views of both signed-off levels for the integrator, one folder a level.
# The tracker's LEF and Liberty are taken from its views, which the top
# was built and signed off with.
HANDOFF ?= build/handoff
.PHONY: handoff handoff-trk handoff-top
handoff: handoff-trk handoff-top

handoff-trk: $(TRK)/final.odb $(TRK)/final.gds $(VIEWS)
	rm -rf $(HANDOFF)/rls_tracker
	$(call run,$(TRK),handoff_netlist,rls_tracker,HANDOFF_DIR=$(HANDOFF)/rls_tracker HANDOFF_VIEW=netlist $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TRK),handoff_func,rls_tracker,HANDOFF_DIR=$(HANDOFF)/rls_tracker HANDOFF_VIEW=sdc SIGNOFF_MODE=func $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TRK),handoff_shift,rls_tracker,HANDOFF_DIR=$(HANDOFF)/rls_tracker HANDOFF_VIEW=sdc SIGNOFF_MODE=shift $(OPENROAD) flow/handoff.tcl)
	scripts/handoff.sh rls_tracker $(TRK) $(HANDOFF)/rls_tracker $(TRK)/views

# Each Liberty view of the top has a session of its own, or the fast view
# would take the slow corner's clock-to-output times.
handoff-top: $(TOP)/final.odb $(TOP)/final.gds $(VIEWS)
	rm -rf $(HANDOFF)/lovosice
	$(call run,$(TOP),handoff_netlist,lovosice,HANDOFF_DIR=$(HANDOFF)/lovosice HANDOFF_VIEW=netlist $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TOP),handoff_slow,lovosice,HANDOFF_DIR=$(HANDOFF)/lovosice HANDOFF_VIEW=liberty CORNER=slow $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TOP),handoff_typ,lovosice,HANDOFF_DIR=$(HANDOFF)/lovosice HANDOFF_VIEW=liberty CORNER=typ $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TOP),handoff_fast,lovosice,HANDOFF_DIR=$(HANDOFF)/lovosice HANDOFF_VIEW=liberty CORNER=fast $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TOP),handoff_func,lovosice,HANDOFF_DIR=$(HANDOFF)/lovosice HANDOFF_VIEW=sdc SIGNOFF_MODE=func $(OPENROAD) flow/handoff.tcl)
	$(call run,$(TOP),handoff_shift,lovosice,HANDOFF_DIR=$(HANDOFF)/lovosice HANDOFF_VIEW=sdc SIGNOFF_MODE=shift $(OPENROAD) flow/handoff.tcl)
	scripts/handoff.sh lovosice $(TOP) $(HANDOFF)/lovosice

# The views read back as an integrator reads them: each level and corner in
# a fresh session from the hand-off folder and the kit as installed, with
# the flow's and the kit's standard-cell Liberty (scripts/readback.sh). Not
# part of make signoff or CI.
READBACK ?= build/readback
.PHONY: readback
readback:
	scripts/readback.sh $(HANDOFF) $(READBACK)
