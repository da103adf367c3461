# ---------------------------------------------------------------------------
# Makefile   bit-exact model, command line and unit tests
# ---------------------------------------------------------------------------

CC        = gcc
CFLAGS    = -std=c11 -O2 -Wall -Wextra -Werror
LDLIBS    = -lm
BUILD    ?= ../build/model
SEGMENTER ?= segmenter.c blobs.c

MODEL_SOURCES = variant.c matcher.c fitter.c channel.c pgm.c $(SEGMENTER)
HEADERS       = mtd_model.h segmenter.h pgm.h tests/check.h
TEST_PROGRAMS = $(patsubst tests/%.c,$(BUILD)/tests/%,$(wildcard tests/test_*.c))

.PHONY: all test clean

all: $(BUILD)/mtd_model

# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
$(BUILD)/mtd_model: mtd_model_main.c $(MODEL_SOURCES) $(HEADERS)
	@mkdir -p $(dir $@)
	$(CC) $(CFLAGS) -I. -o $@ mtd_model_main.c $(MODEL_SOURCES) $(LDLIBS)

# ---------------------------------------------------------------------------
# Unit tests
# ---------------------------------------------------------------------------
$(BUILD)/tests/%: tests/%.c tests/check.c $(MODEL_SOURCES) $(HEADERS)
	@mkdir -p $(dir $@)
	$(CC) $(CFLAGS) -I. -o $@ $< tests/check.c $(MODEL_SOURCES) $(LDLIBS)

test: $(TEST_PROGRAMS)
	sh tests/run_tests.sh $(TEST_PROGRAMS)

clean:
	rm -rf $(BUILD)/mtd_model $(BUILD)/tests
