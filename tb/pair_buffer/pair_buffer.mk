# ---------------------------------------------------------------------------
# pair_buffer.mk   pair buffer testbench with drifting clocks and resets
# ---------------------------------------------------------------------------
# make -f tb/pair_buffer/pair_buffer.mk [FULL=1] [RTL_DIR=copy]

include tb/core_common/core_tb.mk

PAIR_BUFFER_BUILD ?= $(TB_BUILD)/pair_buffer
PAIR_BUFFER_RTL    = $(RTL)/mtd_pair_buffer.v $(RTL)/mtd_cdc.v
PAIR_BUFFER_RECIPE = $(CASES)/pair_buffer/pair_buffer.recipe

.PHONY: run fault

run: $(foreach v,$(TB_VARIANTS),run-$(v))

# ===========================================================================
# One build and run a variant
# ===========================================================================

define pair_buffer_variant
$(PAIR_BUFFER_BUILD)/$(1)/Vtb_pair_buffer_top: $(PAIR_BUFFER_RTL) $(DEFS) tb/pair_buffer/tb_pair_buffer_top.v tb/pair_buffer/tb_pair_buffer.cpp $(CORE_HEADERS) $(MODEL_LIB)
	@mkdir -p $(PAIR_BUFFER_BUILD)/$(1)
	$(VERILATE) --top-module tb_pair_buffer_top \
	    -GWIDTH=$(call geometry_width,$(1)) -GHEIGHT=$(call geometry_height,$(1)) \
	    -GRANGE=$(call geometry_range,$(1)) -CFLAGS -DTB_VARIANT_NAME=$(1) \
	    --Mdir $(PAIR_BUFFER_BUILD)/$(1) -o Vtb_pair_buffer_top \
	    $(TB_ROOT)/tb/pair_buffer/tb_pair_buffer_top.v $(PAIR_BUFFER_RTL) \
	    $(TB_ROOT)/tb/pair_buffer/tb_pair_buffer.cpp $(MODEL_LIB) \
	    > $(PAIR_BUFFER_BUILD)/$(1)/verilator.log 2>&1 \
	    || { tail -40 $(PAIR_BUFFER_BUILD)/$(1)/verilator.log; exit 1; }

run-$(1): $(PAIR_BUFFER_BUILD)/$(1)/Vtb_pair_buffer_top
	$(PAIR_BUFFER_BUILD)/$(1)/Vtb_pair_buffer_top --defs $(DEFS) --cases $(PAIR_BUFFER_RECIPE)
endef

$(foreach v,S T A B,$(eval $(call pair_buffer_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# The fitter reads the other bank.

FAULT_VARIANT ?= $(firstword $(TB_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(RTL) --copy $(PAIR_BUFFER_BUILD)/fault/rtl \
	    --file mtd_pair_buffer.v --find "head[\`BANK_WIDTH] ? BANK1_BASE" --replace "!head[\`BANK_WIDTH] ? BANK1_BASE" \
	    -- $(MAKE) --no-print-directory -f tb/pair_buffer/pair_buffer.mk RTL_DIR=$(PAIR_BUFFER_BUILD)/fault/rtl \
	       PAIR_BUFFER_BUILD=$(PAIR_BUFFER_BUILD)/fault run-$(FAULT_VARIANT)
