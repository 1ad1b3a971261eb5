GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
export OPENROAD_EXE := $(shell command -v laypnr)

SYNTH_SCRIPT_FILE := tools/synth.tcl
export SYNTH_EFFORT ?= medium
export SYNTH_VT ?= RVT LVT

# $(call synthesize,TOP,SDC,FOLDER)
synthesize = $(GATESYN) $(SYNTH_SCRIPT_FILE) $(1) $(2) $(3)

# $(call prove,LEVEL)
prove = tools/eqcheck.sh $(1)
# $(call prove_fault,LEVEL): the same proof on a netlist with one gate changed must fail
prove_fault = EQCHECK_FAULT=1 tools/eqcheck.sh $(1)

TOOL_COMMANDS := $(GATESYN) laypnr $(EQCHECK) $(POPPY) signoff yosys

.PHONY: tools-check
tools-check:
	@missing=0; for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null || { echo "missing command: $$command"; missing=1; }; \
	done; exit $$missing

# $(call timing_session,SCRIPT,LOG): the router as a timer on a Tcl script that takes its settings from the environment
TIMING_THREADS ?= 2
timing_session = laypnr -no_init -no_splash -threads $(TIMING_THREADS) -exit $(1) > $(2) 2>&1
