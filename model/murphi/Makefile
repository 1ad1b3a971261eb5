HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT := $(abspath $(HERE)/../../build/model)

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

MESSAGES := messages messages_two_ways
FAULTS := FixWriteDuringSnoop FixSharedVictim FixWriteOrder FixEarlyWriteResponse

expect_FixWriteDuringSnoop := deadlock
expect_FixSharedVictim := write-back from a line the agent does not own
expect_FixWriteOrder := B out of AW order
expect_FixEarlyWriteResponse := deadlock

# FixUpdateAfterRack fails only together with FixAckBeforeUpdate, and
# FixWriteHold only with two sets, so neither is run here
PIPELINE_FAULTS := FixVictimRecheck FixSnoopRematch FixSharedPin FixCleanUniquePin FixAckBeforeUpdate \
  FixPinUntilAckSent FixPinUntilAnswerSent FixDirectHold FixCrossWack FixUniqueUpdateHit

expect_FixVictimRecheck := R3: AR or AW issued over an entry of its line
expect_FixSnoopRematch := R3: snoop misses an entry of its line
expect_FixSharedPin := victim taken from a line with an AC snoop outstanding
expect_FixCleanUniquePin := victim snoop sent before the RACK of its line
expect_FixAckBeforeUpdate := no victim eviction ahead of a COMP_ACK of its line
expect_FixPinUntilAckSent := no victim eviction ahead of a COMP_ACK of its line
expect_FixPinUntilAnswerSent := no victim eviction ahead of a SNP_RESP of its line
expect_FixDirectHold := no AC snoop of a line between R and RACK
expect_FixCrossWack := no AC snoop of a line between B and WACK
expect_FixUniqueUpdateHit := snoop parked after COMP_ACK with no AC snoop to send

.PHONY: all messages pipeline faults clean
.SECONDARY:
.DELETE_ON_ERROR:

all: messages $(if $(wildcard $(HERE)/bsa_pipeline.m),pipeline)

messages: $(MESSAGES:%=$(OUT)/%.pass)

pipeline: $(OUT)/pipeline.pass

faults: $(FAULTS:%=$(OUT)/fault_%.found) $(PIPELINE_FAULTS:%=$(OUT)/pipeline_fault_%.found)

$(OUT):
	mkdir -p $@

# generate
$(OUT)/messages.m: $(HERE)/bsa_messages.m | $(OUT)
	cp $< $@

$(OUT)/messages_two_ways.m: $(HERE)/bsa_messages.m | $(OUT)
	sed 's/^  WayCount: 1;/  WayCount: 2;/' $< > $@
	grep -q '^  WayCount: 2;' $@

$(OUT)/pipeline.m: $(HERE)/bsa_pipeline.m | $(OUT)
	cp $< $@

$(OUT)/fault_%.m: $(HERE)/bsa_messages.m | $(OUT)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(OUT)/pipeline_fault_%.m: $(HERE)/bsa_pipeline.m | $(OUT)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

# one thread explores breadth first, which gives the shortest trace
$(OUT)/fault_%.c: $(OUT)/fault_%.m
	$(RUMUR) --threads 1 --output $@ $<

$(OUT)/pipeline_fault_%.c: $(OUT)/pipeline_fault_%.m
	$(RUMUR) --threads 1 --output $@ $<

# compile
$(OUT)/%.run: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# run
$(OUT)/%.pass: $(OUT)/%.run
	rm -f $@
	cd $(OUT) && { timeout $(LIMIT) ./$*.run > $*.log 2>&1; echo $$? > $*.rc; }
	grep -A2 'State Space Explored' $(OUT)/$*.log | tail -1
	if [ "$$(cat $(OUT)/$*.rc)" = 124 ]; then echo "$*: stopped after $(LIMIT) s"; exit 1; fi
	if [ "$$(cat $(OUT)/$*.rc)" != 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	  grep -A2 'error trace for the error' $(OUT)/$*.log; grep 'not hit' $(OUT)/$*.log; exit 1; fi
	touch $@

# each fault must still give its counterexample
$(OUT)/fault_%.found: $(OUT)/fault_%.run
	rm -f $@
	cd $(OUT) && { timeout $(LIMIT) ./fault_$*.run > fault_$*.log 2>&1; echo $$? > fault_$*.rc; }
	test "$$(cat $(OUT)/fault_$*.rc)" = 1
	grep -A2 'error trace for the error' $(OUT)/fault_$*.log | grep -F '$(expect_$*)'
	touch $@

$(OUT)/pipeline_fault_%.found: $(OUT)/pipeline_fault_%.run
	rm -f $@
	cd $(OUT) && { timeout $(LIMIT) ./pipeline_fault_$*.run > pipeline_fault_$*.log 2>&1; echo $$? > pipeline_fault_$*.rc; }
	grep -A2 'State Space Explored' $(OUT)/pipeline_fault_$*.log | tail -1
	test "$$(cat $(OUT)/pipeline_fault_$*.rc)" = 1
	grep -A2 'error trace for the error' $(OUT)/pipeline_fault_$*.log | grep -F '$(expect_$*)'
	touch $@

clean:
	rm -rf $(OUT)
