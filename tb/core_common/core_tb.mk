# ---------------------------------------------------------------------------
# core_tb.mk   shared build rules of the core unit testbenches
# ---------------------------------------------------------------------------
# Included by the unit fragments, which are run from the repository root.

TB_ROOT     := $(abspath .)
TB_BUILD    ?= $(TB_ROOT)/build/tb
RTL_DIR     ?= rtl
RTL         := $(abspath $(RTL_DIR))
MODEL_DIR   := $(TB_ROOT)/model
CORE_COMMON := $(TB_ROOT)/tb/core_common
CASES       := $(TB_ROOT)/tests/cases
DEFS        := $(RTL)/mtd_defs.vh

# ===========================================================================
# Variants
# ===========================================================================
# CI runs the small geometries; FULL=1 runs the real ones.

ifeq ($(FULL),1)
TB_VARIANTS ?= A B
else
TB_VARIANTS ?= S T
endif

#                 width  height  range  lanes  labels
GEOMETRY_S      := 320    180     16     8      512
GEOMETRY_T      := 256    144     12     3      384
GEOMETRY_A      := 1920   1080    16     8      512
GEOMETRY_B      := 1280   720     12     3      384

geometry_width   = $(word 1,$(GEOMETRY_$(1)))
geometry_height  = $(word 2,$(GEOMETRY_$(1)))
geometry_range   = $(word 3,$(GEOMETRY_$(1)))
geometry_lanes   = $(word 4,$(GEOMETRY_$(1)))

# ===========================================================================
# Bit-exact model as a library
# ===========================================================================

MODEL_BUILD   := $(TB_BUILD)/model
MODEL_SOURCES := variant.c matcher.c fitter.c channel.c pgm.c segmenter.c blobs.c
MODEL_OBJECTS := $(patsubst %.c,$(MODEL_BUILD)/%.o,$(MODEL_SOURCES))
MODEL_LIB     := $(MODEL_BUILD)/libmtd_model.a

# Outputs are renamed into place, so testbenches built side by side never
# link a half-written library.
$(MODEL_BUILD)/%.o: $(MODEL_DIR)/%.c $(wildcard $(MODEL_DIR)/*.h)
	@mkdir -p $(dir $@)
	gcc -std=c11 -O2 -Wall -Wextra -Werror -I$(MODEL_DIR) -c -o $@.$$$$ $< && mv -f $@.$$$$ $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	ar rcs $@.$$$$ $^ && mv -f $@.$$$$ $@

# ===========================================================================
# Verilator
# ===========================================================================
# Warnings do not stop a testbench build, because the small geometries give
# width warnings that the full-size lint does not. They are kept in each
# build folder as verilator.log.

VERILATE = verilator --cc --exe --build -O2 -Wall -Wno-fatal -j 2 \
           -I$(RTL) $(TB_ROOT)/tb/lint_waivers.vlt \
           -CFLAGS "-O2 -std=c++17 -I$(MODEL_DIR) -I$(CORE_COMMON)" \
           -LDFLAGS "-lm"

CORE_HEADERS := $(CORE_COMMON)/core_tb.h $(MODEL_DIR)/mtd_model.h
