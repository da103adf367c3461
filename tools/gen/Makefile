# ---------------------------------------------------------------------------
# Makefile   synthetic sequence generator
# ---------------------------------------------------------------------------
CC      := gcc
CFLAGS  := -std=c11 -O2 -Wall -Wextra -Werror
BUILD   ?= $(abspath $(CURDIR)/../../build/gen)

$(BUILD)/gen_sequence: gen_sequence.c | $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< -lm

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/gen_sequence

.PHONY: clean
