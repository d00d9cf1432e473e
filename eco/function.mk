# ==========================================================================
#  function.mk   Patched sources and vectors of the ECO
# ==========================================================================
PATCHED       := build/eco
PATCH_EXACTLY := patch --batch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=-

# The build folder can be a link into a cache that a new machine lacks
$(shell mkdir -p $(shell readlink -m build))

# Copy of the first prerequisite, patched by the second. A patch that does
# not apply exactly stops the build. patch writes to standard output here
# because it refuses to create a file under a link.
patched_copy = mkdir -p $(@D); \
  if ! $(PATCH_EXACTLY) -o - $< $(word 2,$^) > $@; then \
    rm -f $@; echo "eco: $(word 2,$^) does not apply to $<" >&2; exit 1; \
  fi; \
  echo "eco: $(word 2,$^) applied to $@"

# ==========================================================================
#  RTL
# ==========================================================================
PATCHED_RTL := $(patsubst rtl/%,$(PATCHED)/rtl/%,$(wildcard rtl/*.sv))

$(PATCHED)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(PATCHED)/rtl/ahb_regfile.sv: rtl/ahb_regfile.sv eco/ahb_regfile.patch
	@$(patched_copy)

# ==========================================================================
#  Model, vector generator and testbench
# ==========================================================================
PATCHED_MODEL     := $(PATCHED)/model/lovosice_model.py $(PATCHED)/model/lovosice_top.py
PATCHED_GENERATOR := $(PATCHED)/scripts/gen_top_cases.py
PATCHED_BENCH     := $(PATCHED)/tb/lovosice_tb.sv

$(PATCHED)/model/lovosice_model.py: model/lovosice_model.py
	@mkdir -p $(@D)
	cp $< $@

$(PATCHED)/model/lovosice_top.py: model/lovosice_top.py eco/lovosice_top.patch
	@$(patched_copy)

$(PATCHED_GENERATOR): scripts/gen_top_cases.py eco/gen_top_cases.patch
	@$(patched_copy)

$(PATCHED_BENCH): tb/lovosice_tb.sv eco/lovosice_tb.patch
	@$(patched_copy)

# The generator imports the model from the folder beside its own, so the
# copy runs on the patched model.
$(PATCHED)/cases/cases.stamp: $(PATCHED_GENERATOR) $(PATCHED_MODEL)
	@mkdir -p $(@D)
	rm -f $(@D)/top_*.hex
	python3 $(PATCHED_GENERATOR) --out $(@D)
	touch $@

# ==========================================================================
#  Targets
# ==========================================================================
.PHONY: eco-rtl eco-model eco-tb eco-vectors eco-function
eco-rtl:      $(PATCHED_RTL)
eco-model:    $(PATCHED_MODEL)
eco-tb:       $(PATCHED_BENCH)
eco-vectors:  $(PATCHED)/cases/cases.stamp
eco-function: eco-rtl eco-tb eco-vectors
