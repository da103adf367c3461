# ---------------------------------------------------------------------------
# ethernet.mk   Ethernet testbench
# ---------------------------------------------------------------------------
# make -f tb/ethernet/ethernet.mk [FULL=1] [TBS_RTL_DIR=copy]
# The Ethernet units have no geometry, so every variant runs the same bench
# with its own seed.

include tb/shell_common/shell_tb.mk

ETHERNET_BUILD ?= $(TBS_BUILD)/ethernet
ETHERNET_RTL    = $(TBS_RTL)/mtd_cdc.v $(TBS_RTL)/mtd_regbus.v $(TBS_RTL)/mtd_eth_crc.v $(TBS_RTL)/mtd_eth_ddr_in.v \
                  $(TBS_RTL)/mtd_eth_ddr_out.v $(TBS_RTL)/mtd_eth_rx.v $(TBS_RTL)/mtd_eth_tx.v $(TBS_RTL)/mtd_copy.v \
                  $(TBS_RTL)/mtd_list_port.v $(TBS_RTL)/mtd_status_builder.v $(TBS_RTL)/mtd_events.v $(TBS_RTL)/mtd_defs.vh
ETHERNET_TB     = $(TBS_ROOT)/tb/ethernet/tb_ethernet_top.v $(TBS_ROOT)/tb/ethernet/tb_ethernet.cpp \
                  $(TBS_ROOT)/tb/models/ecp5_sim.v

ETHERNET_SEED_S := 1
ETHERNET_SEED_T := 2
ETHERNET_SEED_A := 3
ETHERNET_SEED_B := 4

.PHONY: run fault written-fault

run: $(foreach v,$(TBS_VARIANTS),run-$(v))

$(ETHERNET_BUILD)/Vtb_ethernet_top: $(ETHERNET_RTL) $(ETHERNET_TB) $(TBS_HEADERS)
	@mkdir -p $(ETHERNET_BUILD)
	$(TBS_VERILATE) --top-module tb_ethernet_top --Mdir $(ETHERNET_BUILD)/obj -o ../Vtb_ethernet_top \
	    $(filter %.v,$(ETHERNET_RTL)) $(ETHERNET_TB) \
	    > $(ETHERNET_BUILD)/verilator.log 2>&1 || { grep -A3 '%Error' $(ETHERNET_BUILD)/verilator.log | head -40; exit 1; }

define ethernet_variant
run-$(1): $(ETHERNET_BUILD)/Vtb_ethernet_top
	$(ETHERNET_BUILD)/Vtb_ethernet_top --seed $(ETHERNET_SEED_$(1))
endef

$(foreach v,S T A B,$(eval $(call ethernet_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# One of the constant header words is left out of the IPv4 header checksum.

ETHERNET_FAULT_VARIANT ?= $(firstword $(TBS_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(TBS_RTL) --copy $(ETHERNET_BUILD)/fault/rtl \
	    --file mtd_eth_tx.v --find "18'h0C511" --replace "18'h08511" \
	    -- $(MAKE) --no-print-directory -f tb/ethernet/ethernet.mk TBS_RTL_DIR=$(ETHERNET_BUILD)/fault/rtl \
	       ETHERNET_BUILD=$(ETHERNET_BUILD)/fault run-$(ETHERNET_FAULT_VARIANT)

# The second fault moves the fold of the receiver's header sum, which has no
# reset, from byte 35 to byte 36, where its check reads it, so the first
# check reads a fold that was never written.

written-fault:
	python3 tb/core_common/plant_fault.py --rtl $(TBS_RTL) --copy $(ETHERNET_BUILD)/written-fault/rtl \
	    --file mtd_eth_rx.v --find "index == 11'd35;" --replace "index == 11'd36;" \
	    -- $(MAKE) --no-print-directory -f tb/ethernet/ethernet.mk TBS_RTL_DIR=$(ETHERNET_BUILD)/written-fault/rtl \
	       ETHERNET_BUILD=$(ETHERNET_BUILD)/written-fault run-$(ETHERNET_FAULT_VARIANT)
