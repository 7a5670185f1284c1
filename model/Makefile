# Reference model and test cases

BUILD ?= ../build/model
CASES ?= ../tests/cases

CC := gcc
CFLAGS := -O2 -std=c99 -Wall -Wextra -Werror

SELFTEST := $(BUILD)/edec_selftest
GENERATOR := $(BUILD)/gen_cases

.PHONY: all selftest cases verify check clean

all: $(SELFTEST) $(GENERATOR)

$(BUILD):
	mkdir -p $@

$(SELFTEST): edec_selftest.c edec_model.c edec_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ edec_selftest.c edec_model.c -lm

$(GENERATOR): gen_cases.c edec_model.c edec_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ gen_cases.c edec_model.c

selftest: $(SELFTEST)
	$(SELFTEST)

# Rewrite the committed cases
cases: $(GENERATOR)
	mkdir -p $(CASES)
	$(GENERATOR) generate $(CASES)

# Decode the committed cases against their own expected files
verify: $(GENERATOR)
	$(GENERATOR) verify $(CASES)

# Regenerate into the build folder; any difference from the committed cases fails
check: selftest verify
	rm -rf $(BUILD)/cases
	$(GENERATOR) generate $(BUILD)/cases
	for case in $$(ls $(BUILD)/cases); do diff -r $(CASES)/$$case $(BUILD)/cases/$$case || exit 1; done
	@echo "check: committed cases match the generator"

clean:
	rm -rf $(BUILD)
