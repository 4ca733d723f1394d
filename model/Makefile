# Reference model and job vectors

BUILD := ../build/model
CASES := ../tests/cases
CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic

.PHONY: all check cases clean

all: $(BUILD)/gen_cases $(BUILD)/check

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.c smvd_model.h | $(BUILD)
	$(CC) $(CFLAGS) -c -o $@ $<

$(BUILD)/gen_cases: $(BUILD)/gen_cases.o $(BUILD)/smvd_model.o
	$(CC) -o $@ $^

$(BUILD)/check: $(BUILD)/check.o $(BUILD)/smvd_model.o
	$(CC) -o $@ $^

check: $(BUILD)/check
	$(BUILD)/check

cases: $(BUILD)/gen_cases
	mkdir -p $(CASES)
	$(BUILD)/gen_cases $(CASES)

clean:
	rm -rf $(BUILD)
