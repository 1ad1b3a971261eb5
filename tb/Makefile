ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
TEST ?= random
SEED ?= 1
PERIOD ?= 1.25
JOBS ?= 4
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
EXTRA_MODELS ?= $(addprefix $(CELLS)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)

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
# a run takes the further plusargs that bench.json gives its test (the power run's fault switch)
BENCH_ARGS := $(ROOT)/tb/bench_args.py
PLUSARGS := $(shell python3 $(BENCH_ARGS) $(ROOT)/tb/bench.json $(TEST)) +seed=$(SEED) +period_ns=$(PERIOD)

.PHONY: verilate run runs sim pytest cases refcases

$(BUILD)/files.f: $(SOURCES) $(ROOT)/tb/bench.json
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $@

# $(call build,FOLDER) builds FOLDER/obj/bsa_tb from FOLDER/files.f
define build
verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --top-module bsa_tb \
  --output-groups $(JOBS) --output-split-cfuncs 1000 -Mdir $(1)/obj -f $(1)/files.f -o bsa_tb \
  > $(1)/verilate.log 2>&1 \
&& $(MAKE) -C $(1)/obj -f Vbsa_tb.mk -j $(JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/verilate.log 2>&1
endef

$(BUILD)/obj/bsa_tb: $(BUILD)/files.f
	$(call build,$(BUILD)) || { tail -40 $(BUILD)/verilate.log; exit 1; }

verilate: $(BUILD)/obj/bsa_tb

run: $(BUILD)/obj/bsa_tb
	cd $(BUILD) && ./obj/bsa_tb $(PLUSARGS) > $(TEST)_$(SEED).log 2>&1; tail -3 $(TEST)_$(SEED).log

runs: $(BUILD)/obj/bsa_tb
	cd $(BUILD) && python3 -c 'import json; [print(p) for p in json.load(open("$(ROOT)/tb/bench.json"))["plusargs"]]' \
	  | while read -r args; do \
	      name=$$(echo "$$args" | tr -d '+' | tr ' =' '__'); \
	      start=$$(date +%s.%N); ./obj/bsa_tb $$args +period_ns=$(PERIOD) > $$name.log 2>&1; \
	      printf '%-32s %-12s %6.1f s\n' "$$args" "$$(grep -m1 -o '^BENCH [A-Z]*' $$name.log || echo 'no result')" \
	        "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	    done

# each broken copy of the RTL in tests/cases is built alone and must fail
# every run that its "runs:" line names (random,seed=3 for +test=random +seed=3)
CASES := $(wildcard $(ROOT)/tests/cases/bench_*.patch)
CASE_RESULTS := $(patsubst $(ROOT)/tests/cases/%.patch,$(BUILD)/cases/%/result,$(CASES))
CASE_TIMEOUT ?= 900

# a run is caught only when the bench itself says BENCH FAIL (its checks or
# its watchdog); a crash, a time-out or a build that fails is an error. RTL
# assertions are reported but do not stop the run, so that the bench judges.
$(BUILD)/cases/%/result: $(ROOT)/tests/cases/%.patch $(BUILD)/files.f $(ROOT)/tb/Makefile $(BENCH_ARGS)
	@echo "judging $*"
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(ROOT)/rtl $(@D)/
	@cd $(@D) && name=$*; \
	runs=$$(sed -n 's/^runs: *//p' $< | head -1); \
	if [ -z "$$runs" ]; then echo "$$name ERROR no runs: line" > result; exit 0; fi; \
	for run in $$runs; do python3 $(BENCH_ARGS) $(ROOT)/tb/bench.json $$run > /dev/null \
	  || { echo "$$name ERROR no run $$run in bench.json" > result; exit 0; }; done; \
	if ! patch -s -p1 < $< > patch.log 2>&1; then echo "$$name ERROR patch does not apply" > result; exit 0; fi; \
	sed 's#$(ROOT)/rtl/#$(@D)/rtl/#' $(BUILD)/files.f > files.f; \
	if ! { $(call build,$(@D)); }; then \
	  echo "$$name ERROR build failed, see $(@D)/verilate.log" > result; exit 0; fi; \
	verdict=caught; detail=; \
	for run in $$runs; do \
	  timeout $(CASE_TIMEOUT) ./obj/bsa_tb $$(python3 $(BENCH_ARGS) $(ROOT)/tb/bench.json $$run) +period_ns=$(PERIOD) \
	    +verilator+error+limit+100000 > $$run.log 2>&1; rc=$$?; \
	  if grep -q '^BENCH PASS' $$run.log; then verdict="NOT CAUGHT"; detail="$$detail $$run passes;"; \
	  elif grep -q '^BENCH FAIL' $$run.log && [ $$rc -lt 124 ]; then \
	    detail="$$detail $$run: $$(grep -m1 '^ERROR' $$run.log);"; \
	  else [ "$$verdict" = caught ] && verdict=ERROR; detail="$$detail $$run ended without a verdict (exit $$rc) $$(grep -m1 '%Error' $$run.log);"; fi; \
	done; \
	echo "$$name $$verdict$$detail" > result

cases: $(CASE_RESULTS)
	$(if $(CASES),,$(error no tests/cases/bench_*.patch))
	@cat $(CASE_RESULTS); ! grep -qv '^[^ ]* caught' $(CASE_RESULTS)

# the scoreboard alone on orders of one line that the ports do not show: the legal ones must pass
# and every other one must fail
refcases:
	mkdir -p $(BUILD)/ref
	verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module ref_snoop_order -Mdir $(BUILD)/ref \
	  $(ROOT)/tb/bsa_tb_pkg.sv $(ROOT)/tb/bsa_ref_pkg.sv $(ROOT)/tests/cases/ref_snoop_order.sv \
	  > $(BUILD)/ref/verilate.log 2>&1 || { tail -20 $(BUILD)/ref/verilate.log; exit 1; }
	$(BUILD)/ref/Vref_snoop_order > $(BUILD)/ref/cases.log 2>&1; tail -3 $(BUILD)/ref/cases.log
	grep -q '^REF CASES PASS' $(BUILD)/ref/cases.log

# four-state run in the simulator that tools/ names
sim: $(BUILD)/files.f
	$(if $(simulate),,$(error tools/ defines no simulate macro))
	cd $(BUILD) && $(call simulate,$(BUILD)/files.f $(PLUSARGS),bsa_tb,$(TEST)_$(SEED)_sim.log); \
	  tail -3 $(TEST)_$(SEED)_sim.log

pytest:
	cd $(ROOT) && python3 -m pytest -q tests/test_bsa_ref.py
