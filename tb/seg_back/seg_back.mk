# ---------------------------------------------------------------------------
# seg_back.mk   segmenter back end testbench
# ---------------------------------------------------------------------------
# make -f tb/seg_back/seg_back.mk [FULL=1] [RTL_DIR=copy]

include tb/seg_common/seg_tb.mk

SEG_BACK_BUILD  ?= $(TB_BUILD)/seg_back
SEG_BACK_RTL     = $(RTL)/mtd_seg_back.v $(sort $(wildcard $(RTL)/mtd_seg_back_*.v))
SEG_BACK_RECIPE  = $(CASES)/seg_back/seg_back.recipe
SEG_BACK_SMALL   = $(CASES)/seg_back/seg_back_small_table.recipe

# A dilation of at least 3 leaves at most W / 4 runs a row, which neither
# variant's table can overflow, so a second build with a 32-entry table
# runs the overflow cases. CI runs it on the first variant only, to keep
# within its build time.
SMALL_LABELS    := 32

ifeq ($(FULL),1)
SMALL_VARIANTS  ?= $(TB_VARIANTS)
else
SMALL_VARIANTS  ?= $(firstword $(TB_VARIANTS))
endif

.PHONY: run fault

run: $(foreach v,$(TB_VARIANTS),run-$(v)) $(foreach v,$(SMALL_VARIANTS),run-small-$(v))

# ===========================================================================
# Two builds a variant: the variant's table and the small table
# ===========================================================================

define seg_back_build
$(SEG_BACK_BUILD)/$(2)/Vmtd_seg_back: $(SEG_BACK_RTL) $(DEFS) tb/seg_back/tb_seg_back.cpp $(SEG_HEADERS) $(MODEL_LIB)
	@mkdir -p $(SEG_BACK_BUILD)/$(2)
	$(VERILATE) --top-module mtd_seg_back $(call seg_cflags,$(1)) -CFLAGS -DTB_LABELS=$(3) \
	    -GWIDTH=$(call geometry_width,$(1)) -GHEIGHT=$(call geometry_height,$(1)) \
	    -GCHANNEL=$(call seg_channel,$(1)) -GLABELS=$(3) \
	    --Mdir $(SEG_BACK_BUILD)/$(2) -o Vmtd_seg_back \
	    $(SEG_BACK_RTL) $(TB_ROOT)/tb/seg_back/tb_seg_back.cpp $(MODEL_LIB) \
	    > $(SEG_BACK_BUILD)/$(2)/verilator.log 2>&1 \
	    || { tail -40 $(SEG_BACK_BUILD)/$(2)/verilator.log; exit 1; }
endef

define seg_back_variant
$(call seg_back_build,$(1),$(1),$(call geometry_labels,$(1)))
$(call seg_back_build,$(1),$(1)_small,$(SMALL_LABELS))

run-$(1): $(SEG_BACK_BUILD)/$(1)/Vmtd_seg_back
	$(SEG_BACK_BUILD)/$(1)/Vmtd_seg_back --defs $(DEFS) --cases $(SEG_BACK_RECIPE)

run-small-$(1): $(SEG_BACK_BUILD)/$(1)_small/Vmtd_seg_back
	$(SEG_BACK_BUILD)/$(1)_small/Vmtd_seg_back --defs $(DEFS) --cases $(SEG_BACK_SMALL)
endef

$(foreach v,S T A B,$(eval $(call seg_back_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# A dilation window of 9 is decoded as 11, which the sweep must catch.

FAULT_VARIANT ?= $(firstword $(TB_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(RTL) --copy $(SEG_BACK_BUILD)/fault/rtl \
	    --file mtd_seg_back.v --find "window <= 4'd9 ? 3'd4 : 3'd5" --replace "window < 4'd9 ? 3'd4 : 3'd5" \
	    -- $(MAKE) --no-print-directory -f tb/seg_back/seg_back.mk RTL_DIR=$(SEG_BACK_BUILD)/fault/rtl \
	       SEG_BACK_BUILD=$(SEG_BACK_BUILD)/fault run-$(FAULT_VARIANT)
