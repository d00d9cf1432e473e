# ==========================================================================
#  layout.mk   Metal-only ECO stage on the top's routed database
# ==========================================================================
ECO       := build/eco/top
ECO_PATCH ?= eco/ahb_regfile.patch
ECO_FLOW  := flow/common.tcl flow/kit.tcl flow/lovosice.tcl eco/settings.tcl
ECO_SLOW  := $(KIT)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Layers on which no touched net had or has a wire (compare.rpt). The
# touched nets lose Metal5 and Via4 with the old wire of net8007.
ECO_HELD  := TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_ENV   := FLOW_SETTINGS=eco/settings.tcl ECO_BUILD=$(ECO) ECO_HELD="$(ECO_HELD)"

.PHONY: eco eco-synth eco-route eco-cases
eco: $(ECO)/final.gds $(ECO)/reports/timing.rpt $(ECO)/reports/compare.rpt $(ECO)/cases/passed
eco-synth: $(ECO)/1_synth.v
eco-route: $(ECO)/final.odb

# --------------------------------------------------------------------------
#  Patched RTL and its synthesis
# --------------------------------------------------------------------------
# The release's synthesis script runs unchanged in a folder of its own,
# whose file list names the patched copy of the register file. patch
# writes to standard output, since it will not create a file under the
# build link.
$(ECO)/synth.stamp: $(TOP)/files.txt $(KIT)/manifest FORCE
	@$(STAMP) $@ flow/synth.tcl flow/kit.tcl flow/lovosice.tcl#synthesis @$(TOP)/files.txt \
	  $(ECO_PATCH) $(KIT)/manifest
$(ECO)/1_synth.v: $(ECO)/synth.stamp
	@rm -rf $(ECO)/synth
	@mkdir -p $(ECO)/synth/build/top/reports $(ECO)/synth/rtl
	@ln -s $(CURDIR)/flow $(ECO)/synth/flow
	@ln -s $(abspath $(KIT)) $(ECO)/synth/build/kit
	patch --batch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - rtl/ahb_regfile.sv \
	  $(ECO_PATCH) > $(ECO)/synth/rtl/ahb_regfile.sv
	sed -e 's|^rtl/ahb_regfile.sv$$|$(abspath $(ECO))/synth/rtl/ahb_regfile.sv|;t' \
	  -e 's|^|$(CURDIR)/|' $(TOP)/files.txt > $(ECO)/synth/build/top/files.txt
	$(call run,$(ECO),synth,lovosice,env -C $(ECO)/synth $(YOSYS) flow/synth.tcl)
	cp $(ECO)/synth/build/top/1_synth.v $@

# Next-state cones of the M registers, release against patched
$(ECO)/cones.stamp: $(TOP)/1_synth.v $(ECO)/1_synth.v FORCE
	@$(STAMP) $@ eco/cones.py $(ECO_SLOW) $(TOP)/1_synth.v $(ECO)/1_synth.v
$(ECO)/cones.json: $(ECO)/cones.stamp
	$(call run,$(ECO),cones,lovosice,python3 eco/cones.py --liberty $(ECO_SLOW) \
	  --old $(TOP)/1_synth.v --new $(ECO)/1_synth.v --json $@ --report $(ECO)/reports/cones.rpt)

# --------------------------------------------------------------------------
#  Start database
# --------------------------------------------------------------------------
$(ECO)/inspect.stamp: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW) eco/inspect.tcl eco/wires.tcl $(TOP)/final.odb
$(ECO)/start.v $(ECO)/start.def $(ECO)/start_places.txt $(ECO)/start_layers.txt &: $(ECO)/inspect.stamp
	@mkdir -p $(ECO)
	cp $(TOP)/final.odb $(ECO)/start.odb
	$(call run,$(ECO),inspect,lovosice,$(ECO_ENV) $(OPENROAD) eco/inspect.tcl)

# --------------------------------------------------------------------------
#  Spare mapping and connection
# --------------------------------------------------------------------------
$(ECO)/plan.stamp: $(ECO)/cones.json $(ECO)/start.v FORCE
	@$(STAMP) $@ eco/spares.py eco/cones.py $(ECO_SLOW) $(ECO)/cones.json $(ECO)/start.v \
	  $(ECO)/start_places.txt $(ECO)/start_layers.txt
$(ECO)/plan.tcl $(ECO)/plan.json &: $(ECO)/plan.stamp
	$(call run,$(ECO),plan,lovosice,python3 eco/spares.py plan --liberty $(ECO_SLOW) \
	  --cones $(ECO)/cones.json --netlist $(ECO)/start.v --places $(ECO)/start_places.txt \
	  --layers $(ECO)/start_layers.txt --report $(ECO)/reports/plan.rpt --json $(ECO)/plan.json --tcl $(ECO)/plan.tcl)

# The connected netlist is checked by exhaustive simulation of the 16
# cones before anything is routed.
$(ECO)/connect.stamp: $(ECO)/plan.tcl FORCE
	@$(STAMP) $@ $(ECO_FLOW) eco/connect.tcl eco/spares.py $(ECO)/plan.tcl \
	  $(TOP)/final.odb
$(ECO)/connected.odb $(ECO)/connected.def $(ECO)/connected.v &: $(ECO)/connect.stamp
	$(call run,$(ECO),connect,lovosice,$(ECO_ENV) $(OPENROAD) eco/connect.tcl)
	$(call run,$(ECO),layout_check,lovosice,python3 eco/spares.py check --liberty $(ECO_SLOW) \
	  --cones $(ECO)/cones.json --plan $(ECO)/plan.json --start $(ECO)/start.v \
	  --netlist $(ECO)/connected.v --report $(ECO)/reports/layout_check.rpt)

# --------------------------------------------------------------------------
#  Route and splice
# --------------------------------------------------------------------------
$(ECO)/route.stamp: $(ECO)/connected.def $(VIEWS) FORCE
	@$(STAMP) $@ $(ECO_FLOW) eco/route.tcl eco/wires.tcl $(ECO)/connected.def $(ECO)/plan.tcl $(KIT)/manifest \
	  $(TRK)/views/rls_tracker.lef ECO_HELD="$(ECO_HELD)"
$(ECO)/routed_scratch.odb: $(ECO)/route.stamp
	$(call run,$(ECO),route,lovosice,$(ECO_ENV) $(OPENROAD) eco/route.tcl)

$(ECO)/splice.stamp: $(ECO)/routed_scratch.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW) eco/splice.tcl eco/wires.tcl $(ECO)/connected.odb $(ECO)/routed_scratch.odb
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/splice.stamp
	$(call run,$(ECO),splice,lovosice,$(ECO_ENV) $(OPENROAD) eco/splice.tcl)

# Cells, nets and layers against the start, and the record of the change
$(ECO)/compare.stamp: $(ECO)/final.def FORCE
	@$(STAMP) $@ eco/compare.py $(ECO)/start.def $(ECO)/final.def $(ECO)/plan.json ECO_HELD="$(ECO_HELD)"
$(ECO)/reports/compare.rpt: $(ECO)/compare.stamp
	$(call run,$(ECO),compare,lovosice,python3 eco/compare.py --start $(ECO)/start.def \
	  --final $(ECO)/final.def --plan $(ECO)/plan.json --lef $(KIT_LEFS) $(TRK)/views/rls_tracker.lef \
	  --held "$(ECO_HELD)" --report $@ --json $(ECO)/compare.json --record $(ECO)/reports/record.rpt)

# --------------------------------------------------------------------------
#  Extraction, timing and GDS
# --------------------------------------------------------------------------
ECO_SPEF := $(foreach corner,slow typ fast,$(ECO)/final_$(corner).spef)
$(ECO)/extract.stamp: $(ECO)/final.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW) flow/extract.tcl flow/lovosice.tcl#extraction $(ECO)/final.odb
$(ECO_SPEF) &: $(ECO)/extract.stamp
	$(call run,$(ECO),extract,lovosice,$(ECO_ENV) EXTRACT_ODB=$(ECO)/final.odb EXTRACT_PREFIX=$(ECO)/final \
	  EXTRACT_CORNERS="slow typ fast" $(OPENROAD) flow/extract.tcl)

# The release is timed by the same script, for the figures before.
$(ECO)/timing.stamp: $(ECO_SPEF) FORCE
	@$(STAMP) $@ $(ECO_FLOW) flow/reports.tcl eco/timing.tcl constraints/lovosice.sdc $(ECO)/final.odb \
	  $(ECO_SPEF) $(ECO)/plan.tcl $(TOP)/final.odb $(foreach corner,slow typ fast,$(TOP)/final_$(corner).spef)
$(ECO)/reports/timing.rpt: $(ECO)/timing.stamp
	$(call run,$(ECO),timing_release,lovosice,$(ECO_ENV) ECO_TIMING_TAG=release \
	  ECO_TIMING_ODB=$(TOP)/final.odb ECO_TIMING_SPEF=$(TOP)/final $(OPENROAD) eco/timing.tcl)
	$(call run,$(ECO),timing_eco,lovosice,$(ECO_ENV) ECO_TIMING_TAG=eco ECO_TIMING_ODB=$(ECO)/final.odb \
	  ECO_TIMING_SPEF=$(ECO)/final ECO_TIMING_PLAN=$(ECO)/plan.tcl $(OPENROAD) eco/timing.tcl)
	cat $(ECO)/reports/release_timing.rpt $(ECO)/reports/eco_timing.rpt > $@

$(ECO)/gds.stamp: $(ECO)/final.def FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(ECO)/final.def $(KIT)/manifest $(TRK)/final.gds
$(ECO)/final.gds: $(ECO)/gds.stamp
	$(call run,$(ECO),gds,lovosice,klayout -zz -r scripts/stream_gds.py -rd design=lovosice \
	  -rd kit=$(KIT)/ihp-sg13g2 -rd def_file=$(ECO)/final.def -rd out_file=$(ECO)/final.gds \
	  -rd lefs="$(KIT_LEFS) $(TRK)/views/rls_tracker.lef" -rd layouts="$(KIT_GDS) $(TRK)/final.gds")

# --------------------------------------------------------------------------
#  Bad cases
# --------------------------------------------------------------------------
# Each check of this stage must fail on a bad input: the cone check on the
# release's own netlist, the layout check on the unconnected start, and
# the comparison on a final DEF with a moved cell, a resized cell and a
# shifted TopMetal1 wire.
ECO_CASES := $(ECO)/cases
eco-cases: $(ECO_CASES)/passed
$(ECO_CASES)/cases.stamp: $(ECO)/reports/compare.rpt FORCE
	@$(STAMP) $@ eco/cones.py eco/spares.py eco/compare.py eco/cases.py $(ECO)/final.def $(ECO)/start.v
$(ECO_CASES)/passed: $(ECO_CASES)/cases.stamp
	@mkdir -p $(ECO_CASES)
	! python3 eco/cones.py --liberty $(ECO_SLOW) --old $(TOP)/1_synth.v --new $(TOP)/1_synth.v \
	  --json $(ECO_CASES)/cones.json --report $(ECO_CASES)/cones.rpt > $(ECO_CASES)/cones.log
	grep -q '^0 of 16 next-state functions changed, 16 differ from the rule$$' $(ECO_CASES)/cones.rpt
	! python3 eco/spares.py check --liberty $(ECO_SLOW) --cones $(ECO)/cones.json --plan $(ECO)/plan.json \
	  --start $(ECO)/start.v --netlist $(ECO)/start.v --report $(ECO_CASES)/layout_check.rpt \
	  > $(ECO_CASES)/layout_check.log
	grep -q '^layout check: FAIL$$' $(ECO_CASES)/layout_check.rpt
	python3 eco/cases.py $(ECO)/final.def $(ECO)/plan.json $(ECO_CASES)/final_bad.def
	! python3 eco/compare.py --start $(ECO)/start.def --final $(ECO_CASES)/final_bad.def \
	  --plan $(ECO)/plan.json --lef $(KIT_LEFS) $(TRK)/views/rls_tracker.lef --held "$(ECO_HELD)" \
	  --report $(ECO_CASES)/compare.rpt --json $(ECO_CASES)/compare.json \
	  --record $(ECO_CASES)/record.rpt > $(ECO_CASES)/compare.log
	grep -q '^FAULT 1 cells moved$$' $(ECO_CASES)/compare.rpt
	grep -q '^FAULT 1 cells resized$$' $(ECO_CASES)/compare.rpt
	grep -q '^FAULT TopMetal1 changed$$' $(ECO_CASES)/compare.rpt
	@echo "eco-cases: every check of the ECO failed on its bad case"
	@touch $@

# --------------------------------------------------------------------------
#  Hand-off views
# --------------------------------------------------------------------------
# The ECO's top keeps the name lovosice; its views go to a folder of their
# own, with a manifest against the ECO's sign-off.
.PHONY: handoff-eco
handoff-eco: $(ECO)/final.odb $(ECO)/final.gds $(ECO_SPEF) $(VIEWS)
	rm -rf $(HANDOFF)/lovosice_eco
	$(call run,$(ECO),handoff_netlist,lovosice,$(ECO_ENV) HANDOFF_DIR=$(HANDOFF)/lovosice_eco HANDOFF_VIEW=netlist $(OPENROAD) flow/handoff.tcl)
	$(call run,$(ECO),handoff_slow,lovosice,$(ECO_ENV) HANDOFF_DIR=$(HANDOFF)/lovosice_eco HANDOFF_VIEW=liberty CORNER=slow $(OPENROAD) flow/handoff.tcl)
	$(call run,$(ECO),handoff_typ,lovosice,$(ECO_ENV) HANDOFF_DIR=$(HANDOFF)/lovosice_eco HANDOFF_VIEW=liberty CORNER=typ $(OPENROAD) flow/handoff.tcl)
	$(call run,$(ECO),handoff_fast,lovosice,$(ECO_ENV) HANDOFF_DIR=$(HANDOFF)/lovosice_eco HANDOFF_VIEW=liberty CORNER=fast $(OPENROAD) flow/handoff.tcl)
	$(call run,$(ECO),handoff_func,lovosice,$(ECO_ENV) HANDOFF_DIR=$(HANDOFF)/lovosice_eco HANDOFF_VIEW=sdc SIGNOFF_MODE=func $(OPENROAD) flow/handoff.tcl)
	$(call run,$(ECO),handoff_shift,lovosice,$(ECO_ENV) HANDOFF_DIR=$(HANDOFF)/lovosice_eco HANDOFF_VIEW=sdc SIGNOFF_MODE=shift $(OPENROAD) flow/handoff.tcl)
	HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/lovosice_eco scripts/handoff.sh lovosice $(ECO) $(HANDOFF)/lovosice_eco
