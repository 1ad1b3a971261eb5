ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
TEST ?= random
SEED ?= 1
PERIOD ?= 1.25
JOBS ?= 4

-include $(ROOT)/tools/tools.mk
-include $(ROOT)/tools/sim.mk

TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/tb/bench.json"))["files"]))')
MODELS := models/fakeram_256x128.v models/fakeram7_64x256.v
RTL_LIST := $(wildcard $(ROOT)/rtl/files.f)
ifeq ($(RTL_LIST),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
else
RTL_FILES := $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
endif
SOURCES := $(EXTRA_MODELS) $(addprefix $(ROOT)/,$(RTL_FILES) $(MODELS) $(TB_FILES))
PLUSARGS := +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD)

.PHONY: verilate run runs sim pytest cases

$(BUILD)/files.f: $(SOURCES) $(ROOT)/tb/bench.json
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $@

$(BUILD)/obj/bsa_tb: $(BUILD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module bsa_tb \
	  -Mdir $(BUILD)/obj -f $(BUILD)/files.f -o bsa_tb > $(BUILD)/verilate.log 2>&1 \
	  || { tail -40 $(BUILD)/verilate.log; exit 1; }

verilate: $(BUILD)/obj/bsa_tb

run: $(BUILD)/obj/bsa_tb
	cd $(BUILD) && ./obj/bsa_tb $(PLUSARGS) > $(TEST)_$(SEED).log 2>&1; tail -3 $(TEST)_$(SEED).log

runs: $(BUILD)/obj/bsa_tb
	cd $(BUILD) && python3 -c 'import json; [print(p) for p in json.load(open("$(ROOT)/tb/bench.json"))["plusargs"]]' \
	  | while read -r args; do \
	      name=$$(echo "$$args" | tr -d '+' | tr ' =' '__'); \
	      start=$$(date +%s.%N); ./obj/bsa_tb $$args +period_ns=$(PERIOD) > $$name.log 2>&1; \
	      printf '%-32s %-12s %6.1f s\n' "$$args" "$$(tail -1 $$name.log | grep -o 'BENCH [A-Z]*' || echo 'no result')" \
	        "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	    done

# each broken copy of the RTL in tests/cases must fail the run that checks it
CASES := $(wildcard $(ROOT)/tests/cases/bench_*.patch)

cases: $(BUILD)/files.f
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	cp -r $(ROOT)/rtl $(BUILD)/cases/
	for p in $(CASES); do patch -s -d $(BUILD)/cases -p1 < $$p || exit 1; done
	sed 's#$(ROOT)/rtl/#$(BUILD)/cases/rtl/#' $(BUILD)/files.f > $(BUILD)/cases/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module bsa_tb \
	  -Mdir $(BUILD)/cases/obj -f $(BUILD)/cases/files.f -o bsa_tb > $(BUILD)/cases/verilate.log 2>&1 \
	  || { tail -40 $(BUILD)/cases/verilate.log; exit 1; }
	cd $(BUILD)/cases && for test in regs crossing sets order; do \
	    ./obj/bsa_tb +test=$$test +period_ns=$(PERIOD) > $$test.log 2>&1; \
	    if grep -q 'BENCH PASS' $$test.log; then echo "$$test passes on the broken RTL"; exit 1; fi; \
	    echo "$$test: $$(grep -m1 '^ERROR' $$test.log)"; \
	  done

# four-state run in the simulator that tools/ names
sim: $(BUILD)/files.f
	$(if $(simulate),,$(error tools/ defines no simulate macro))
	cd $(BUILD) && $(call simulate,$(BUILD)/files.f $(PLUSARGS),bsa_tb,$(TEST)_$(SEED)_sim.log); \
	  tail -3 $(TEST)_$(SEED)_sim.log

pytest:
	cd $(ROOT) && python3 -m pytest -q tests/test_bsa_ref.py
