# ---------------------------------------------------------------------------
# matcher.mk   matcher testbench against the bit-exact model
# ---------------------------------------------------------------------------
# make -f tb/matcher/matcher.mk [FULL=1] [RTL_DIR=copy]

include tb/core_common/core_tb.mk

MATCHER_BUILD ?= $(TB_BUILD)/matcher
MATCHER_RTL    = $(RTL)/mtd_matcher.v $(sort $(wildcard $(RTL)/mtd_matcher_*.v))
MATCHER_RECIPE = $(CASES)/matcher/matcher.recipe

.PHONY: run fault

run: $(foreach v,$(TB_VARIANTS),run-$(v))

# ===========================================================================
# One build and run a variant
# ===========================================================================

define matcher_variant
$(MATCHER_BUILD)/$(1)/Vmtd_matcher: $(MATCHER_RTL) $(DEFS) tb/matcher/tb_matcher.cpp $(CORE_HEADERS) $(MODEL_LIB)
	@mkdir -p $(MATCHER_BUILD)/$(1)
	$(VERILATE) --top-module mtd_matcher \
	    -GWIDTH=$(call geometry_width,$(1)) -GHEIGHT=$(call geometry_height,$(1)) \
	    -GRANGE=$(call geometry_range,$(1)) -CFLAGS -DTB_VARIANT_NAME=$(1) \
	    --Mdir $(MATCHER_BUILD)/$(1) -o Vmtd_matcher \
	    $(MATCHER_RTL) $(TB_ROOT)/tb/matcher/tb_matcher.cpp $(MODEL_LIB) \
	    > $(MATCHER_BUILD)/$(1)/verilator.log 2>&1 \
	    || { tail -40 $(MATCHER_BUILD)/$(1)/verilator.log; exit 1; }

run-$(1): $(MATCHER_BUILD)/$(1)/Vmtd_matcher
	$(MATCHER_BUILD)/$(1)/Vmtd_matcher --defs $(DEFS) --cases $(MATCHER_RECIPE)
endef

$(foreach v,S T A B,$(eval $(call matcher_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# A match at exactly +R in x is refused, which the pans of R must catch.

FAULT_VARIANT ?= $(firstword $(TB_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(RTL) --copy $(MATCHER_BUILD)/fault/rtl \
	    --file mtd_matcher_refine.v --find "(held_x <= OFFSET_HIGH)" --replace "(held_x < OFFSET_HIGH)" \
	    -- $(MAKE) --no-print-directory -f tb/matcher/matcher.mk RTL_DIR=$(MATCHER_BUILD)/fault/rtl \
	       MATCHER_BUILD=$(MATCHER_BUILD)/fault run-$(FAULT_VARIANT)
