# ---------------------------------------------------------------------------
# video.mk   video out testbench
# ---------------------------------------------------------------------------
# make -f tb/video/video.mk [FULL=1] [TBS_RTL_DIR=copy]

include tb/shell_common/shell_tb.mk

VIDEO_BUILD ?= $(TBS_BUILD)/video
VIDEO_RTL    = $(TBS_RTL)/mtd_cdc.v $(TBS_RTL)/mtd_copy.v $(TBS_RTL)/mtd_video_select.v $(TBS_RTL)/mtd_video.v \
               $(TBS_RTL)/mtd_video_overlay.v
VIDEO_TB     = $(TBS_ROOT)/tb/video/tb_video_top.v $(TBS_ROOT)/tb/video/tb_video.cpp

.PHONY: run fault

run: $(foreach v,$(TBS_VARIANTS),run-$(v))

# The geometry and layout are arguments of the run, so one build serves
# every variant.
$(VIDEO_BUILD)/Vtb_video_top: $(VIDEO_RTL) $(VIDEO_TB) $(TBS_HEADERS)
	@mkdir -p $(VIDEO_BUILD)
	$(TBS_VERILATE) --top-module tb_video_top --Mdir $(VIDEO_BUILD)/obj -o ../Vtb_video_top \
	    $(VIDEO_RTL) $(VIDEO_TB) > $(VIDEO_BUILD)/verilator.log 2>&1 \
	    || { grep -A3 '%Error' $(VIDEO_BUILD)/verilator.log | head -40; exit 1; }

define video_variant
run-$(1): $(VIDEO_BUILD)/Vtb_video_top
	@mkdir -p $(VIDEO_BUILD)/$(1)
	@$(VIDEO_BUILD)/Vtb_video_top --width $(call tbs_width,$(1)) --height $(call tbs_height,$(1)) \
	    --layout-b $(call tbs_layout,$(1)) > $(VIDEO_BUILD)/$(1)/run.log 2>&1; code=$$$$?; \
	grep -E '^(FAIL|  )' $(VIDEO_BUILD)/$(1)/run.log | grep -v '^  video frame' | head -20; \
	closing=$$$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(VIDEO_BUILD)/$(1)/run.log | tail -1); \
	echo "video $(1) (exit $$$$code):"; echo "$$$${closing:-no closing line}"; \
	[ $$$$code -eq 0 ] && [ -n "$$$$closing" ]
endef

$(foreach v,S T A B,$(eval $(call video_variant,$(v))))

# ===========================================================================
# Planted fault, which the testbench must catch
# ===========================================================================
# The bank being filled is allowed to be the bank on screen, so a list that
# arrives during a video frame changes the boxes of that frame.

VIDEO_FAULT_VARIANT ?= $(firstword $(TBS_VARIANTS))

fault:
	python3 tb/core_common/plant_fault.py --rtl $(TBS_RTL) --copy $(VIDEO_BUILD)/fault/rtl \
	    --file mtd_video_select.v --find "fill_bank      <= third(fill_bank, take ? newest_bank : shown_bank);" \
	    --replace "fill_bank      <= newest_bank;" \
	    -- $(MAKE) --no-print-directory -f tb/video/video.mk TBS_RTL_DIR=$(VIDEO_BUILD)/fault/rtl \
	       VIDEO_BUILD=$(VIDEO_BUILD)/fault run-$(VIDEO_FAULT_VARIANT)
