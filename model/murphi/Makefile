OUT ?= ../../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
LIMIT ?= 1200

# expected failure of each broken variant, as printed by the verifier
versions.1 := replacement resets a slot that an unfinished batch names
versions.2 := deadlock
versions.3 := deadlock
versions.4 := valid vector differs from the stream
versions.5 := released batch reads a complete version
versions.6 := valid vector differs from the stream
versions.7 := cut dictionary batch becomes readable
pipeline.1 := replacement resets a slot that a released batch names
pipeline.2 := descriptor offered twice
pipeline.3 := no entry is readable before it is written
pipeline.4 := valid vector differs from the stream
pipeline.5 := cut dictionary batch becomes readable
pipeline.6 := cut record batch released as accepted

BROKEN := $(foreach n,1 2 3 4 5 6 7,versions.$(n)) $(foreach n,1 2 3 4 5 6,pipeline.$(n))
FIXED := versions.0 pipeline.0

all: fixed broken

fixed: $(FIXED:%=$(OUT)/%.pass)

broken: $(BROKEN:%=$(OUT)/%.pass)

.PHONY: all fixed broken clean
.SECONDARY:

$(OUT)/versions.%.m: versions.m | $(OUT)
	sed -e 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@

$(OUT)/pipeline.%.m: pipeline.m | $(OUT)
	sed -e 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.0.pass: $(OUT)/%.0.verifier
	timeout $(LIMIT) $< > $(OUT)/$*.0.log 2>&1 || { tail -n 40 $(OUT)/$*.0.log; exit 1; }
	grep -q 'No error found' $(OUT)/$*.0.log
	grep -E 'states, .* rules fired' $(OUT)/$*.0.log | tee $@

$(OUT)/%.pass: $(OUT)/%.verifier
	if timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; then echo "$*: passed but must fail"; exit 1; fi
	grep -q -i '$($*)' $(OUT)/$*.log || { echo "$*: did not fail with: $($*)"; tail -n 20 $(OUT)/$*.log; exit 1; }
	echo "$*: fails as expected with: $($*)" | tee $@

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)
