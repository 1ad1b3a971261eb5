include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export SYNTH_THREADS ?= $(NUM_CORES)
PYTHON ?= python3
BUILD := build
STAGE := $(PYTHON) flow/stage.py
LEVELS := bsa_acc bsa

export SYNTH_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_BLACKBOXES_bsa_acc :=
SYNTH_BLACKBOXES_bsa := bsa_acc

export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/flow \
  DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
flow_inputs = flow/stage.py flow/common.mk flow/floorplan.mk $(wildcard flow/$(1)/*) \
  $(filter-out $(addprefix flow/,$(FLOW_REPORT_SCRIPTS)),$(wildcard flow/*.tcl)) $(FLOW_INPUTS_$(1))
FLOW_REPORT_SCRIPTS := picture.tcl report_timing.tcl check_placed.tcl abstract.tcl \
  flat_design.tcl flat_timing.tcl boundary_skew.tcl level_parasitics.tcl clock_arrival.tcl
FLOW_INPUTS_bsa := flow/clock_arrival.tcl

.PHONY: all synth floorplan place model check ci-flow views clean
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
.PHONY: $(addprefix repair-,$(LEVELS)) $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS))
.PHONY: $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS))
.PHONY: $(addprefix timing-,$(LEVELS)) $(addprefix check-,$(LEVELS)) $(addprefix prove-,$(LEVELS)) $(addprefix prove-fault-,$(LEVELS)) abstract-bsa_acc
MODES_bsa_acc := func scan_shift
MODES_bsa := func acc_off scan_shift

all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%:
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$*)' $(STAGE) synth-$* \
	  --stamp $(BUILD)/$*/stamps/synth --log $(BUILD)/$*/synth/synth.log \
	  --inputs design.json $(SYNTH_SOURCES) constraints/$*_func.sdc $(SYNTH_SCRIPT_FILE) \
	  --env SYNTH_VT SYNTH_EFFORT SYNTH_BLACKBOXES \
	  --outputs $(BUILD)/$*/synth/$*.v \
	  -- $(call synthesize,$*,constraints/$*_func.sdc,$(BUILD)/$*/synth)

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(STAGE) floorplan-$* --stamp $(BUILD)/$*/stamps/floorplan \
	  --inputs $(BUILD)/$*/synth/$*.v constraints/$*_func.sdc $(call flow_inputs,$*) $(FLOORPLAN_INPUTS_$*) \
	  --env DONT_USE \
	  --outputs $(call results,$*)/2_floorplan.odb $(call results,$*)/2_floorplan.def \
	  -- $(call orfs,$*) do-yosys do-1_synth do-floorplan

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(STAGE) place-$* --stamp $(BUILD)/$*/stamps/place \
	  --inputs $(call results,$*)/2_floorplan.odb $(call flow_inputs,$*) $(FLOORPLAN_INPUTS_$*) \
	  --outputs $(call results,$*)/3_place.odb $(call results,$*)/3_place.def \
	  -- $(call orfs,$*) do-place

$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(STAGE) cts-$* --stamp $(BUILD)/$*/stamps/cts \
	  --inputs $(call results,$*)/3_place.odb $(call flow_inputs,$*) \
	  --outputs $(call results,$*)/4_cts.odb \
	  -- $(call orfs,$*) do-cts
	$(call stage_timing,$*,4_cts,placement)

$(addprefix grt-,$(LEVELS)): grt-%: cts-%
	$(STAGE) grt-$* --stamp $(BUILD)/$*/stamps/grt \
	  --inputs $(call results,$*)/4_cts.odb $(call flow_inputs,$*) \
	  --outputs $(call results,$*)/5_1_grt.odb \
	  -- $(call orfs,$*) do-grt
	$(call stage_timing,$*,5_1_grt,global_routing)

$(addprefix route-,$(LEVELS)): route-%: grt-%
	$(STAGE) route-$* --stamp $(BUILD)/$*/stamps/route \
	  --inputs $(call results,$*)/5_1_grt.odb $(call flow_inputs,$*) \
	  --outputs $(call results,$*)/5_route.odb \
	  -- $(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(addprefix final-,$(LEVELS)): final-%: route-%
	$(STAGE) final-$* --stamp $(BUILD)/$*/stamps/final \
	  --inputs $(call results,$*)/5_route.odb $(call flow_inputs,$*) \
	  --outputs $(call results,$*)/6_final.odb $(call results,$*)/6_final.def $(call results,$*)/6_final.gds \
	  -- $(call orfs,$*) do-finish do-gds
	$(call stage_timing,$*,6_final,spef)

# $(call stage_timing,LEVEL,STAGE,PARASITICS) writes build/LEVEL/reports/STAGE_timing.txt
stage_timing = mkdir -p $(BUILD)/$(1)/reports && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=$(2) REPORT_PARASITICS=$(3) \
  RUN_LOG_NAME_STEM=$(2)_timing > $(BUILD)/$(1)/reports/$(2)_timing.txt && \
  grep -A2 "^== setup" $(BUILD)/$(1)/reports/$(2)_timing.txt && grep -A1 "^== hold" $(BUILD)/$(1)/reports/$(2)_timing.txt

$(addprefix timing-,$(LEVELS)): timing-%: place-%
	mkdir -p $(BUILD)/$*/reports
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_timing \
	  > $(BUILD)/$*/reports/place_timing.txt
	grep -A2 "^== setup" $(BUILD)/$*/reports/place_timing.txt
	grep -E "^(standard cells|cell area)" $(BUILD)/$*/reports/place_timing.txt

# timing repair right after placement, to show what the netlist can reach before the clock tree
$(addprefix repair-,$(LEVELS)): repair-%: place-%
	$(STAGE) repair-$* --stamp $(BUILD)/$*/stamps/repair \
	  --inputs $(call results,$*)/3_place.odb $(call flow_inputs,$*) \
	  --outputs $(call results,$*)/3_6_place_repair_timing.odb \
	  -- $(call orfs,$*) do-3_6_place_repair_timing
	mkdir -p $(BUILD)/$*/reports
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=3_6_place_repair_timing \
	  RUN_LOG_NAME_STEM=3_6_timing > $(BUILD)/$*/reports/repaired_timing.txt
	grep -A2 "^== setup" $(BUILD)/$*/reports/repaired_timing.txt

$(addprefix check-,$(LEVELS)): check-%: place-%
	$(foreach mode,$(MODES_$*),$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
	  CHECK_SDC=$(CURDIR)/constraints/$*_$(mode).sdc RUN_LOG_NAME_STEM=3_check_$(mode) > $(BUILD)/$*/check_$(mode).log 2>&1 \
	  && tail -1 $(BUILD)/$*/check_$(mode).log || { tail -30 $(BUILD)/$*/check_$(mode).log ; exit 1 ; } ;)
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(call results,$*)/3_place.def $(CHECK_FLOORPLAN_$*)

CHECK_FLOORPLAN_bsa = --lef $(VIEW_FOLDER)/bsa_acc.lef --partition $(call results,bsa_acc)/3_place.def

$(addprefix prove-,$(LEVELS)): prove-%: place-%
	$(call prove,$*)

# the same proof on the placed netlist with one gate changed, which must be found unequal
$(addprefix prove-fault-,$(LEVELS)): prove-fault-%: place-%
	$(call prove_fault,$*)

# partition views, each corner in a session of its own, from constraints without the input driver,
# whose delay the model would otherwise carry in every arc; scan_en is left free as in the layout
# flow, so that the views carry the scan paths too
VIEW_STAGE ?= 6_final
VIEW_CORNERS := slow typical fast
VIEW_FOLDER := $(CURDIR)/$(BUILD)/bsa_acc/views
view_stage_target = $(if $(filter 6_final,$(VIEW_STAGE)),final-bsa_acc,cts-bsa_acc)

abstract-bsa_acc: $(view_stage_target)
	$(STAGE) abstract-bsa_acc --stamp $(BUILD)/bsa_acc/stamps/abstract \
	  --inputs $(call results,bsa_acc)/$(VIEW_STAGE).odb constraints/bsa_acc_func.sdc flow/abstract.tcl flow/clock_arrival.tcl \
	  scripts/clip_abstract.py \
	  $(call flow_inputs,bsa_acc) \
	  --env VIEW_STAGE \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(VIEW_FOLDER)/bsa_acc_$(corner).lib $(VIEW_FOLDER)/bsa_acc_$(corner).arrival) \
	  $(VIEW_FOLDER)/bsa_acc.lef \
	  -- $(MAKE) --no-print-directory abstract-corners

.PHONY: abstract-corners abstract-bsa
ABSTRACT_LEVEL ?= bsa_acc
ABSTRACT_FOLDER = $(CURDIR)/$(BUILD)/$(ABSTRACT_LEVEL)/views
abstract-corners:
	mkdir -p $(ABSTRACT_FOLDER)
	{ echo "set ::clock_tree_built 1"; grep -v "^set_driving_cell" constraints/$(ABSTRACT_LEVEL)_func.sdc; } > $(call results,$(ABSTRACT_LEVEL))/view.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call orfs,$(ABSTRACT_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=$(corner) \
	  VIEW_STAGE=$(VIEW_STAGE) VIEW_FOLDER=$(ABSTRACT_FOLDER) RUN_LOG_NAME_STEM=view_$(corner) > $(BUILD)/$(ABSTRACT_LEVEL)/view_$(corner).log 2>&1 \
	  || { tail -20 $(BUILD)/$(ABSTRACT_LEVEL)/view_$(corner).log; exit 1; } ;)
	$(PYTHON) scripts/clip_abstract.py $(ABSTRACT_FOLDER)/$(ABSTRACT_LEVEL)_drawn.lef $(ABSTRACT_FOLDER)/$(ABSTRACT_LEVEL).lef

# the top's own views, for the chip that instantiates it
abstract-bsa: final-bsa
	$(STAGE) abstract-bsa --stamp $(BUILD)/bsa/stamps/abstract \
	  --inputs $(call results,bsa)/6_final.odb constraints/bsa_func.sdc flow/abstract.tcl scripts/clip_abstract.py \
	  $(call flow_inputs,bsa) \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(BUILD)/bsa/views/bsa_$(corner).lib) $(BUILD)/bsa/views/bsa.lef \
	  -- $(MAKE) --no-print-directory abstract-corners ABSTRACT_LEVEL=bsa VIEW_STAGE=6_final

# hand-off: GDS, netlists of both levels, parasitics, constraints of every mode, power intent, LEF
# and Liberty of the top, and the IR reports of the last sign-off run where there is one
HANDOFF := $(BUILD)/handoff
views: abstract-bsa
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(call results,bsa)/6_final.gds $(HANDOFF)/bsa.gds
	cat $(call results,bsa)/6_final.v $(call results,bsa_acc)/6_final.v > $(HANDOFF)/bsa.v
	cp $(call results,bsa)/6_final.spef $(HANDOFF)/bsa.spef
	cp $(call results,bsa_acc)/6_final.spef $(HANDOFF)/bsa_acc.spef
	cp constraints/bsa_func.sdc constraints/bsa_acc_off.sdc constraints/bsa_scan_shift.sdc upf/bsa.upf $(HANDOFF)/
	cp $(BUILD)/bsa/views/bsa.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/bsa/views/bsa_$(corner).lib) $(HANDOFF)/
	for level in bsa bsa_acc; do for file in $(BUILD)/signoff/$$level/ir/*; do \
	  [ -f $$file ] && cp $$file $(HANDOFF)/$${level}_ir_$$(basename $$file); done; done; true
	ls -l $(HANDOFF)

floorplan-bsa: abstract-bsa_acc
FLOORPLAN_INPUTS_bsa = $(foreach corner,$(VIEW_CORNERS),$(VIEW_FOLDER)/bsa_acc_$(corner).lib $(VIEW_FOLDER)/bsa_acc_$(corner).arrival) \
  $(VIEW_FOLDER)/bsa_acc.lef

# SRAM views without power for the power run, which counts each macro at the specification's figure
SRAM_LIB_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_POWER_VIEWS := $(BUILD)/views/fakeram_256x128_no_power.lib $(BUILD)/views/fakeram7_64x256_no_power.lib

.PHONY: sram-power-views
sram-power-views: $(SRAM_POWER_VIEWS)

$(BUILD)/views/%_no_power.lib: scripts/sram_power_views.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/sram_power_views.py $(SRAM_LIB_FOLDER)/$*.lib $@

# every level from its sources to GDS, the sign-off command on each, the project's own checks on the
# routed netlists and the hand-off views; a failing step does not stop the later ones, and the target
# fails if any did
# checks that the command runs side by side
SIGNOFF_CORES ?= 5
SIGNOFF_FLAGS ?= -j $(SIGNOFF_CORES)
ROUTED_NETLISTS = $(call results,bsa)/6_final.v $(call results,bsa_acc)/6_final.v
.PHONY: signoff own-checks
signoff: final-bsa sram-power-views
	status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/bsa_acc.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/bsa.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

own-checks:
	status=0; \
	for corner in slow fast; do $(MAKE) --no-print-directory flat-timing PARASITICS=spef CORNER=$$corner || status=1; done; \
	$(MAKE) --no-print-directory boundary-skew PARASITICS=spef || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST_ACC=$(call results,bsa_acc)/6_final.v NETLIST_TOP=$(call results,bsa)/6_final.v || status=1; \
	for simulation in power-sim xcheck-sim bist-sim; do \
	  $(MAKE) --no-print-directory $$simulation NETLIST="$(ROUTED_NETLISTS)" || status=1; done; \
	exit $$status

model:
	$(MAKE) -C model/murphi all

check:
	bash scripts/landing_checks.sh

ci-flow: check-bsa_acc prove-bsa_acc

clean:
	rm -rf $(BUILD)/bsa_acc $(BUILD)/bsa
include mk/lowpower.mk
include mk/scan.mk
include mk/targets.mk

# layout pictures of the routed levels for the documents, drawn from their DEF by OpenROAD's viewer
.PHONY: pictures
pictures:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call results,bsa_acc)/6_final.def PICTURE_LEFS="$(SRAM_LEFS)" \
	  PICTURE_PNG=doc/images/bsa_acc_routed.png PICTURE_RESOLUTION=0.25 openroad -no_init -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call results,bsa)/6_final.def PICTURE_LEFS="$(VIEW_FOLDER)/bsa_acc.lef" \
	  PICTURE_PNG=doc/images/bsa_routed.png PICTURE_RESOLUTION=0.25 openroad -no_init -exit flow/picture.tcl
SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
