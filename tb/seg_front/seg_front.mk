# ---------------------------------------------------------------------------
# seg_front.mk   segmenter front end testbench
# ---------------------------------------------------------------------------
# make -f tb/seg_front/seg_front.mk [FULL=1] [RTL_DIR=copy]

include tb/seg_common/seg_tb.mk

SEG_FRONT_BUILD  ?= $(TB_BUILD)/seg_front
SEG_FRONT_RTL     = $(RTL)/mtd_seg_front.v $(sort $(wildcard $(RTL)/mtd_seg_front_*.v))
SEG_FRONT_RECIPE  = $(CASES)/seg_front/seg_front.recipe

.PHONY: run fault

run: $(foreach v,$(TB_VARIANTS),run-$(v))

# ===========================================================================
# One build and run a variant
# ===========================================================================

define seg_front_variant
$(SEG_FRONT_BUILD)/$(1)/Vmtd_seg_front: $(SEG_FRONT_RTL) $(DEFS) tb/seg_front/tb_seg_front.cpp $(SEG_HEADERS) $(MODEL_LIB)
	@mkdir -p $(SEG_FRONT_BUILD)/$(1)
	$(VERILATE) --top-module mtd_seg_front $(call seg_cflags,$(1)) \
	    -GWIDTH=$(call geometry_width,$(1)) -GHEIGHT=$(call geometry_height,$(1)) \
	    -GCHANNEL=$(call seg_channel,$(1)) -GSLOT_SHIFT=$(call seg_slot_shift,$(1)) \
	    --Mdir $(SEG_FRONT_BUILD)/$(1) -o Vmtd_seg_front \
	    $(SEG_FRONT_RTL) $(TB_ROOT)/tb/seg_front/tb_seg_front.cpp $(MODEL_LIB) \
	    > $(SEG_FRONT_BUILD)/$(1)/verilator.log 2>&1 \
	    || { tail -40 $(SEG_FRONT_BUILD)/$(1)/verilator.log; exit 1; }

run-$(1): $(SEG_FRONT_BUILD)/$(1)/Vmtd_seg_front
	$(SEG_FRONT_BUILD)/$(1)/Vmtd_seg_front --defs $(DEFS) --cases $(SEG_FRONT_RECIPE)
endef

$(foreach v,S T A B,$(eval $(call seg_front_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# A difference equal to the threshold marks a change, which the threshold
# cases must catch.

FAULT_VARIANT ?= $(firstword $(TB_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(RTL) --copy $(SEG_FRONT_BUILD)/fault/rtl \
	    --file mtd_seg_front.v --find "{1'b0, pixel_value} > {1'b0, warped} + {1'b0, limit}" \
	    --replace "{1'b0, pixel_value} >= {1'b0, warped} + {1'b0, limit}" \
	    -- $(MAKE) --no-print-directory -f tb/seg_front/seg_front.mk RTL_DIR=$(SEG_FRONT_BUILD)/fault/rtl \
	       SEG_FRONT_BUILD=$(SEG_FRONT_BUILD)/fault run-$(FAULT_VARIANT)
