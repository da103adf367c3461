# ---------------------------------------------------------------------------
# sdram.mk   SDRAM path testbench
# ---------------------------------------------------------------------------
# make -f tb/sdram/sdram.mk [FULL=1] [TBS_RTL_DIR=copy]

include tb/shell_common/shell_tb.mk

SDRAM_BUILD ?= $(TBS_BUILD)/sdram
SDRAM_RTL    = $(TBS_RTL)/mtd_cdc.v $(TBS_RTL)/mtd_sdram_arbiter.v $(TBS_RTL)/mtd_sdram_ctrl.v \
               $(TBS_RTL)/mtd_sdram_phy.v $(TBS_RTL)/mtd_sdram_read_port.v $(TBS_RTL)/mtd_sdram_write_port.v
SDRAM_TB     = $(TBS_ROOT)/tb/sdram/tb_sdram_top.v $(TBS_ROOT)/tb/sdram/tb_sdram.cpp $(TBS_MODELS)/sdram_model.v

#                  random us  mix us
SDRAM_LENGTH_S := 400         400
SDRAM_LENGTH_T := 300         200
SDRAM_LENGTH_A := 2000        3000
SDRAM_LENGTH_B := 1000        1000

.PHONY: run fault

run: $(foreach v,$(TBS_VARIANTS),run-$(v))

$(SDRAM_BUILD)/Vtb_sdram_top: $(SDRAM_RTL) $(SDRAM_TB) $(TBS_HEADERS)
	@mkdir -p $(SDRAM_BUILD)
	$(TBS_VERILATE) --timing --top-module tb_sdram_top --Mdir $(SDRAM_BUILD)/obj -o ../Vtb_sdram_top \
	    $(TBS_MODELS)/sdram_model.v $(SDRAM_RTL) $(TBS_ROOT)/tb/sdram/tb_sdram_top.v \
	    $(TBS_ROOT)/tb/sdram/tb_sdram.cpp \
	    > $(SDRAM_BUILD)/verilator.log 2>&1 || { grep -A3 '%Error' $(SDRAM_BUILD)/verilator.log | head -40; exit 1; }

define sdram_variant
run-$(1): $(SDRAM_BUILD)/Vtb_sdram_top
	$(SDRAM_BUILD)/Vtb_sdram_top --width $(call tbs_width,$(1)) --height $(call tbs_height,$(1)) \
	    --layout-b $(call tbs_layout,$(1)) --random-us $(word 1,$(SDRAM_LENGTH_$(1))) \
	    --mix-us $(word 2,$(SDRAM_LENGTH_$(1)))
endef

$(foreach v,S T A B,$(eval $(call sdram_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# The read port grants credit for eight words too many, so the video FIFO
# can be promised more than it holds.

SDRAM_FAULT_VARIANT ?= $(firstword $(TBS_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(TBS_RTL) --copy $(SDRAM_BUILD)/fault/rtl \
	    --file mtd_sdram_read_port.v --find "(1 << DATA_DEPTH_LOG2) - 16" --replace "(1 << DATA_DEPTH_LOG2) - 8" \
	    -- $(MAKE) --no-print-directory -f tb/sdram/sdram.mk TBS_RTL_DIR=$(SDRAM_BUILD)/fault/rtl \
	       SDRAM_BUILD=$(SDRAM_BUILD)/fault run-$(SDRAM_FAULT_VARIANT)
