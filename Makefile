# ============================================================
# Makefile : build, test and sign-off of Ludington-GDEC
# ============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
comma := ,

# Plain make takes release 2.1, the derivative, to its hand-off views
.DEFAULT_GOAL := handoff

include tools/tools.mk

# ------------------------------------------------------------
# Sources, from the design descriptions
# ------------------------------------------------------------

# Values of a design description, by a dotted key
json_value = $(shell python3 -c 'import json, sys, functools; \
  value = functools.reduce(lambda tree, key: tree[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
  print(*(value if isinstance(value, list) else [value]))' $(1) $(2))

TOP_RTL     := $(call json_value,design.json,files)
SLICE_RTL   := $(call json_value,designs/gdec_slice.json,files)
BENCH_TOP   := $(call json_value,design.json,bench.top)
BENCH_FILES := $(call json_value,design.json,bench.files)
MODELS      := $(wildcard models/*.sv)

SDC_gdec_slice := constraints/gdec_slice_func.sdc constraints/gdec_slice_shift.sdc
SDC_gdec       := constraints/gdec_func.sdc constraints/gdec_shift.sdc

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# A stamp holds the sha1 of its inputs' contents and is rewritten only when
# that sum changes, so a stage redoes its work when an input's content
# changes and never for a date alone. $(1) lists files, $(2) adds words.
# The sum goes through a file of the shell's own, since CI's two jobs can
# stamp the same sources at once.
define content_stamp
@mkdir -p $(@D)
@{ sha1sum $(1) /dev/null; echo '$(2) $(TOOL_VERSIONS)'; } | sha1sum > $@.$$$$.new; \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# The files that a stage wrote, by their contents
define output_stamp
@find $(@D) -maxdepth 1 -type f -newer $@.start ! -name '*.sha1' ! -name '*.log' ! -name '*.start' ! -name '*.new' \
  | sort | xargs -r sha1sum > $@.new
@mv $@.new $@
@rm $@.start
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(BUILD)/gdec_slice/synth.v
synth-top: $(BUILD)/gdec/synth.v

$(BUILD)/gdec_slice/synth.sha1: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SYNTH_SCRIPT) constraints/gdec_slice_func.sdc,$(SYNTHESIZE))

$(BUILD)/gdec/synth.sha1: FORCE
	$(call content_stamp,$(TOP_RTL) $(SYNTH_SCRIPT) constraints/gdec_func.sdc,$(SYNTHESIZE))

# The slice is black-boxed at the top, which is timed by its own views
$(BUILD)/gdec_slice/synth.v: $(BUILD)/gdec_slice/synth.sha1
	printf '%s\n' $(SLICE_RTL) > $(@D)/synth_files.txt
	$(call SYNTHESIZE,gdec_slice,$(@D)/synth_files.txt,constraints/gdec_slice_func.sdc,$(@D),) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

$(BUILD)/gdec/synth.v: $(BUILD)/gdec/synth.sha1
	printf '%s\n' $(TOP_RTL) > $(@D)/synth_files.txt
	$(call SYNTHESIZE,gdec,$(@D)/synth_files.txt,constraints/gdec_func.sdc,$(@D),gdec_slice) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

# ------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------

# Each stage is flow/PREFIX_STAGE.tcl, run from the root. It reads the
# netlist or the previous stage's database under build/LEVEL and writes its
# own there. Its stamp, build/LEVEL/STAGE.sha1, covers its script, the
# shared flow scripts, the level's constraints and what the previous stage
# wrote, whose sums build/LEVEL/STAGE.done keeps.
STAGES_gdec_slice := floorplan pdn place abstract cts route
STAGES_gdec       := floorplan pdn place cts route
PREFIX_gdec_slice := slice
PREFIX_gdec       := top
TARGET_gdec_slice := slice
TARGET_gdec       := top

# The derivative's levels run the same scripts with their names set
STAGES_gdec4_slice    := $(STAGES_gdec_slice)
STAGES_gdec4          := $(STAGES_gdec)
PREFIX_gdec4_slice    := slice
PREFIX_gdec4          := top
TARGET_gdec4_slice    := gdec4-slice
TARGET_gdec4          := gdec4-top
LEVEL_ENV_gdec4_slice := LEVEL_SLICE=gdec4_slice
LEVEL_ENV_gdec4       := LEVEL_SLICE=gdec4_slice LEVEL_TOP=gdec4
SDC_gdec4_slice       := constraints/gdec4_slice_func.sdc constraints/gdec4_slice_shift.sdc $(SDC_gdec_slice)
SDC_gdec4             := constraints/gdec4_func.sdc constraints/gdec4_shift.sdc \
                         constraints/gdec_eco1_func.sdc constraints/gdec_eco1_shift.sdc $(SDC_gdec)

# The databases that the early checks read
PLACED_gdec_slice := $(BUILD)/gdec_slice/2_place.def
PLACED_gdec       := $(BUILD)/gdec/2_place.def
PLACED_gdec4_slice := $(BUILD)/gdec4_slice/2_place.def
PLACED_gdec4       := $(BUILD)/gdec4/2_place.def

FLOW_SHARED = $(filter-out flow/slice_% flow/top_% flow/eco%,$(wildcard flow/*.tcl))

# Scripts that one stage sources beside its own
SOURCED_gdec_cts  := flow/top_htree.tcl
SOURCED_gdec4_cts := flow/top_htree.tcl

stage_index    = $(strip $(foreach index,1 2 3 4 5 6 7 8 9,$(if $(filter $(2),$(word $(index),$(STAGES_$(1)))),$(index))))
previous_stage = $(word $(call stage_index,$(1),$(2)),synth $(STAGES_$(1)))
previous_done  = $(if $(filter synth,$(call previous_stage,$(1),$(2))),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(call previous_stage,$(1),$(2)).done)

# Settings of one level's stage, which its stamp covers too. The
# derivative's placement keeps its port buffers beside the pins, its
# register-bank clock gates go beside their banks and drive a buffer
# each, and its routing repairs hold in shift mode as well, while the
# release's top keeps the placement and routing that it was signed off
# with.
STAGE_ENV_gdec4_place := KEEP_PORT_BUFFERS=1 BANK_GATES=1
STAGE_ENV_gdec4_cts   := BANK_GATES=1 SPINE_FOLLOWS_GATES=1
STAGE_ENV_gdec4_route := SHIFT_HOLD_REPAIR=1 BANK_GATES=1 HOLD_TRIM=1
STAGE_ENV_gdec4_slice_place := BANK_GATES=1
STAGE_ENV_gdec4_slice_cts   := BANK_GATES=1

# $(1) level, $(2) stage, $(3) what the stage reads
define flow_stage
$(BUILD)/$(1)/$(2).sha1: FORCE $(3)
	$$(call content_stamp,flow/$(PREFIX_$(1))_$(2).tcl $$(SOURCED_$(1)_$(2)) $$(FLOW_SHARED) $$(SDC_$(1)) $(3),$$(ROUTER_THREADS)$(if $(STAGE_ENV_$(1)_$(2)), $(STAGE_ENV_$(1)_$(2))))

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).sha1
	touch $$@.start
	$(LEVEL_ENV_$(1)) $(STAGE_ENV_$(1)_$(2)) $$(call RUN_STAGE,flow/$(PREFIX_$(1))_$(2).tcl,$(BUILD)/$(1)/$(2).log) > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	$$(output_stamp)

.PHONY: $(2)-$(TARGET_$(1))
$(2)-$(TARGET_$(1)): $(BUILD)/$(1)/$(2).done
endef

# Every top stage reads the routed slice's abstract and timing views at
# every corner, so each stage's stamp covers them: a new slice model can
# leave the floorplan's database unchanged and still move the top's repair.
# The placement abstract writes the same files, with ideal clocks inside,
# and serves only a flow without a routed slice.
SLICE_VIEWS := $(if $(wildcard flow/slice_route_views.tcl),$(BUILD)/gdec_slice/route_views.done,$(BUILD)/gdec_slice/abstract.done $(BUILD)/gdec_slice/views.done)

$(foreach stage,$(STAGES_gdec_slice),$(eval $(call flow_stage,gdec_slice,$(stage),$(call previous_done,gdec_slice,$(stage)))))
$(foreach stage,$(STAGES_gdec),$(eval $(call flow_stage,gdec,$(stage),$(call previous_done,gdec,$(stage)) $(SLICE_VIEWS))))

# The derivative's top reads its own slice's routed views
GDEC4_SLICE_VIEWS := $(BUILD)/gdec4_slice/route_views.done

$(foreach stage,$(STAGES_gdec4_slice),$(eval $(call flow_stage,gdec4_slice,$(stage),$(call previous_done,gdec4_slice,$(stage)))))
$(foreach stage,$(STAGES_gdec4),$(eval $(call flow_stage,gdec4,$(stage),$(call previous_done,gdec4,$(stage)) $(GDEC4_SLICE_VIEWS))))

# Views of further corners, the routed slice's views, GDS, the floorplan
# check and pictures
include tools/flow.mk

.PHONY: flow-slice flow-top
flow-slice: gds-slice route-views-slice
flow-top: gds-top

# ------------------------------------------------------------
# ECO 1: patched sources and their synthesis
# ------------------------------------------------------------

# The frozen RTL, models, bench, reference model and cases are copied into
# the build folder and the ECO's patches applied there. The copy is made
# again when the content of a source or a patch changes.
ECO1         := eco/eco1
ECO1_BUILD   := $(BUILD)/gdec_eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))
ECO1_COPIED  := rtl models tb model tests

# The copy is patched in a scratch folder and then written over the last
# one file by file, by content. A file whose content is unchanged keeps
# its date, because a top's sign-off takes a newer source of its slice
# for a changed one. $(1) folder, $(2) patches.
define patched_copy
rm -rf $(1).new
mkdir -p $(1).new
cp -r $(ECO1_COPIED) $(1).new/
for patch in $(2); do \
  patch -s -d $(1).new -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
mkdir -p $(1)
rsync -r --checksum --delete $(addprefix $(1).new/,$(ECO1_COPIED)) $(1)/
rm -rf $(1).new
endef


ECO1_RTL         := $(call json_value,designs/gdec_eco1.json,files)
ECO1_BENCH_FILES := $(call json_value,designs/gdec_eco1.json,bench.files)
ECO1_MODELS      := $(addprefix $(ECO1_SRC)/,$(MODELS))

$(ECO1_SRC)/sources.sha1: FORCE
	$(call content_stamp,$(shell find $(ECO1_COPIED) -type f | sort) $(ECO1_PATCHES))

$(ECO1_SRC)/sources.done: $(ECO1_SRC)/sources.sha1
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES))
	touch $@

.PHONY: eco1-sources synth-eco1
eco1-sources: $(ECO1_SRC)/sources.done
synth-eco1: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.sha1: $(ECO1_SRC)/sources.done FORCE
	$(call content_stamp,$(ECO1_RTL) $(SYNTH_SCRIPT) constraints/gdec_func.sdc,$(SYNTHESIZE))

# The patched top, synthesized as the frozen top was, with the slices
# black-boxed
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.sha1
	printf '%s\n' $(ECO1_RTL) > $(@D)/synth_files.txt
	$(call SYNTHESIZE,gdec,$(@D)/synth_files.txt,constraints/gdec_func.sdc,$(@D),gdec_slice) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

# ------------------------------------------------------------
# ECO 1: stage
# ------------------------------------------------------------

# The patch is found by comparing the frozen and the patched synthesis
# endpoint by endpoint, and applied to the release's routed top, which
# the frozen stages rebuild. The stamp covers both netlists, the routed
# top, the stage's scripts and the ECO's constraints.
ECO1_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY := $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(lastword \
                  $(sort $(wildcard $(ECO1_LIBRARY)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))
ECO1_LEFS    := $(filter %_L_1x_220121a.lef %_SL_1x_220121a.lef,$(CELL_LEFS)) $(BUILD)/gdec_slice/gdec_slice.lef
ECO1_SDC     := constraints/gdec_eco1_func.sdc constraints/gdec_eco1_shift.sdc

$(ECO1_BUILD)/eco1.sha1: FORCE $(BUILD)/gdec/synth.v $(ECO1_BUILD)/synth.v $(BUILD)/gdec/route.done
	$(call content_stamp,flow/eco1.tcl scripts/eco_cones.py $(FLOW_SHARED) $(SDC_gdec) $(ECO1_SDC) \
	  $(BUILD)/gdec/synth.v $(ECO1_BUILD)/synth.v $(BUILD)/gdec/route.done,$(ROUTER_THREADS))

$(ECO1_BUILD)/eco1.done: $(ECO1_BUILD)/eco1.sha1
	touch $@.start
	python3 scripts/eco_cones.py --frozen $(BUILD)/gdec/synth.v --patched $(ECO1_BUILD)/synth.v \
	  --routed $(BUILD)/gdec/5_route.v $(addprefix --lef ,$(ECO1_LEFS)) $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	  --out $(ECO1_BUILD)/eco1_patch.tcl --report $(ECO1_BUILD)/eco1_cones.txt
	$(call RUN_STAGE,flow/eco1.tcl,$(ECO1_BUILD)/eco1.log) > /dev/null \
	  || { tail -20 $(ECO1_BUILD)/eco1.log; exit 1; }
	cat $(ECO1_BUILD)/eco1_figures.txt
	$(output_stamp)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/eco1.done $(BUILD)/gdec_slice/final.gds flow/gds_merge.py
	$(GDS_MERGE) --def $(ECO1_BUILD)/5_route.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS) $(BUILD)/gdec_slice/gdec_slice.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(BUILD)/gdec_slice/final.gds) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(ECO1_BUILD)/gds.log
	tail -1 $(ECO1_BUILD)/gds.log

.PHONY: eco1 equiv-eco1 equiv-fault-eco1
eco1: $(ECO1_BUILD)/final.gds

# The routed ECO netlist against the patched RTL, as the top is proved,
# and a copy with one gate changed, which must be found different
equiv-eco1:
	$(call PROVE_EQUAL,gdec_eco1,$(ECO1_BUILD)/5_route.v,clk hclk,scan_en: 0$(comma) scan_mode: 0,gdec_slice)
equiv-fault-eco1:
	$(call PROVE_FAULT,gdec_eco1,$(ECO1_BUILD)/5_route.v,clk hclk,scan_en: 0$(comma) scan_mode: 0,gdec_slice)

# The routed top with ECO 1, and the ECO's new cells, drawn larger, with
# their wires
ECO1_IMAGE := doc/images/gdec_eco1_cells.png

.PHONY: eco1-image
eco1-image: $(ECO1_BUILD)/eco1.done
	IMAGE_VIEW=routing IMAGE_DEF=$(ECO1_BUILD)/5_route.def IMAGE_LEFS=$(BUILD)/gdec_slice/gdec_slice.lef \
	  IMAGE_PNG=doc/images/gdec_eco1_routed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	python3 scripts/eco_image.py --def $(ECO1_BUILD)/5_route.def \
	  $(addprefix --lef ,$(filter %_L_1x_220121a.lef %_SL_1x_220121a.lef,$(CELL_LEFS))) \
	  --prefix eco1_ $(addprefix --prefix u_regfile.,done_ end_ irq) --exclude FILLER \
	  --width 900 --out $(ECO1_IMAGE)
	ls -l doc/images/gdec_eco1_routed.png $(ECO1_IMAGE)

# ------------------------------------------------------------
# Derivative gdec4: sources and synthesis
# ------------------------------------------------------------

# Release 1.1's RTL, models, bench, reference model and cases are copied
# into the build folder, with ECO 1's patches and then the derivative's
# applied there. The derivative's patch sets four lanes a slice and names
# the hardened modules gdec4 and gdec4_slice. Release 2.1's patch then
# gates the register banks. Release 2.0's sources, without it, are built
# beside them for the comparison of the two at the ports.
GDEC4             := derivative/gdec4
GDEC4_SRC         := $(BUILD)/gdec4/src
GDEC4_R20_SRC     := $(BUILD)/gdec4_r20/src
GDEC4_R20_PATCHES := $(ECO1_PATCHES) $(GDEC4)/bench.patch $(GDEC4)/rtl.patch
GDEC4_PATCHES     := $(GDEC4_R20_PATCHES) $(wildcard $(GDEC4)/gating.patch)

GDEC4_RTL       := $(call json_value,designs/gdec4.json,files)
GDEC4_SLICE_RTL := $(call json_value,designs/gdec4_slice.json,files)

$(GDEC4_SRC)/sources.sha1: FORCE
	$(call content_stamp,$(shell find $(ECO1_COPIED) -type f | sort) $(GDEC4_PATCHES))

$(GDEC4_SRC)/sources.done: $(GDEC4_SRC)/sources.sha1
	$(call patched_copy,$(GDEC4_SRC),$(GDEC4_PATCHES))
	touch $@

$(GDEC4_R20_SRC)/sources.sha1: FORCE
	$(call content_stamp,$(shell find $(ECO1_COPIED) -type f | sort) $(GDEC4_R20_PATCHES))

$(GDEC4_R20_SRC)/sources.done: $(GDEC4_R20_SRC)/sources.sha1
	$(call patched_copy,$(GDEC4_R20_SRC),$(GDEC4_R20_PATCHES))
	touch $@

.PHONY: gdec4-sources gdec4-r20-sources synth-gdec4 synth-gdec4-slice synth-gdec4-top
gdec4-sources: $(GDEC4_SRC)/sources.done
gdec4-r20-sources: $(GDEC4_R20_SRC)/sources.done
synth-gdec4: synth-gdec4-slice synth-gdec4-top
synth-gdec4-slice: $(BUILD)/gdec4_slice/synth.v
synth-gdec4-top: $(BUILD)/gdec4/synth.v

$(BUILD)/gdec4_slice/synth.sha1: $(GDEC4_SRC)/sources.done FORCE
	$(call content_stamp,$(GDEC4_SLICE_RTL) $(SYNTH_SCRIPT) constraints/gdec4_slice_func.sdc constraints/gdec_slice_func.sdc,$(SYNTHESIZE))

$(BUILD)/gdec4/synth.sha1: $(GDEC4_SRC)/sources.done FORCE
	$(call content_stamp,$(GDEC4_RTL) $(SYNTH_SCRIPT) constraints/gdec4_func.sdc constraints/gdec_eco1_func.sdc constraints/gdec_func.sdc,$(SYNTHESIZE))

$(BUILD)/gdec4_slice/synth.v: $(BUILD)/gdec4_slice/synth.sha1
	printf '%s\n' $(GDEC4_SLICE_RTL) > $(@D)/synth_files.txt
	$(call SYNTHESIZE,gdec4_slice,$(@D)/synth_files.txt,constraints/gdec4_slice_func.sdc,$(@D),) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

$(BUILD)/gdec4/synth.v: $(BUILD)/gdec4/synth.sha1
	printf '%s\n' $(GDEC4_RTL) > $(@D)/synth_files.txt
	$(call SYNTHESIZE,gdec4,$(@D)/synth_files.txt,constraints/gdec4_func.sdc,$(@D),gdec4_slice) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

# ------------------------------------------------------------
# Bench on the RTL
# ------------------------------------------------------------

# Every run that the design description lists, in the simulator
.PHONY: bench
bench:
	@mkdir -p $(BUILD)/bench
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BUILD)/bench/runs.txt
	failed=0; \
	while read -r run; do \
	  log=$(BUILD)/bench/$$(echo "$$run" | tr -c 'A-Za-z0-9=,\n' '_').log; \
	  status=0; \
	  $(call SIMULATE,$(TOP_RTL) $(MODELS) $(BENCH_FILES),$(BENCH_TOP),$$run +period_ns=0.8333) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(BUILD)/bench/runs.txt; \
	exit $$failed

# The reset run from random two-state starts of the design, both resets
# at their minimum length, one start state and one bench seed a run
DESIGN_TOP   := $(call json_value,design.json,top)
RANDOM_SEEDS := 1 2 3 4 5 6

.PHONY: bench-random
bench-random:
	@mkdir -p $(BUILD)/bench
	failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	  log=$(BUILD)/bench/random_start_$$seed.log; \
	  status=0; \
	  $(call SIMULATE_RANDOM,$(TOP_RTL) $(MODELS) $(BENCH_FILES),$(BENCH_TOP),+test=reset_min +seed=$$seed +period_ns=0.8333,$(DESIGN_TOP),$$seed) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  random start $$seed"; \
	  else echo "FAIL  random start $$seed ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------
# A mutant against the design, at the ports
# ------------------------------------------------------------

# MUTANT names a patch in tb/mutants, which is applied to a copy of rtl/
# and models/ in build/compare. Each run of the design description, with
# COMPARE_ARGS added, is simulated on both with the bench's port trace,
# and the target fails unless both pass and every output matches at every
# edge. The patches stand for survivors of the sign-off command's draw.
MUTANT       ?=
COMPARE_ARGS ?=
COMPARE      := $(BUILD)/compare/$(basename $(notdir $(MUTANT)))

.PHONY: mutant-compare
mutant-compare:
	@test -f "$(MUTANT)" || { echo "give MUTANT=tb/mutants/NAME.patch"; exit 1; }
	rm -rf $(COMPARE)
	mkdir -p $(COMPARE)/copy
	cp -r rtl models $(COMPARE)/copy/
	patch -s -d $(COMPARE)/copy -p1 < $(MUTANT)
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(COMPARE)/runs.txt
	failed=0; \
	while read -r run; do \
	  name=$(COMPARE)/$$(echo "$(COMPARE_ARGS) $$run" | tr -c 'A-Za-z0-9=,\n' '_'); \
	  $(call SIMULATE,$(TOP_RTL) $(MODELS) $(BENCH_FILES),$(BENCH_TOP),$(COMPARE_ARGS) $$run +trace +period_ns=0.8333) \
	    > $$name.design.log 2>&1 || true; \
	  $(call SIMULATE,$(addprefix $(COMPARE)/copy/,$(TOP_RTL) $(MODELS)) $(BENCH_FILES),$(BENCH_TOP),$(COMPARE_ARGS) $$run +trace +period_ns=0.8333) \
	    > $$name.mutant.log 2>&1 || true; \
	  grep '^TRACE' $$name.design.log > $$name.design.trace || true; \
	  grep '^TRACE' $$name.mutant.log > $$name.mutant.trace || true; \
	  changes=$$(wc -l < $$name.design.trace); \
	  if [ "$$(tail -1 $$name.design.log)" != "BENCH PASS" ]; then echo "FAIL  $(COMPARE_ARGS) $$run: the design fails"; failed=1; \
	  elif [ "$$(tail -1 $$name.mutant.log)" != "BENCH PASS" ]; then echo "CAUGHT  $(COMPARE_ARGS) $$run: the mutant fails"; failed=1; \
	  elif cmp -s $$name.design.trace $$name.mutant.trace; then echo "same  $(COMPARE_ARGS) $$run: $$changes output changes alike"; \
	  else echo "DIFFERS  $(COMPARE_ARGS) $$run: first at $$(diff $$name.design.trace $$name.mutant.trace | grep -m1 '^<' | cut -c1-60)"; failed=1; fi; \
	done < $(COMPARE)/runs.txt; \
	exit $$failed

# ------------------------------------------------------------
# ECO 1: bench and hand mutants on the patched sources
# ------------------------------------------------------------

ECO1_BENCH_TOP := $(call json_value,designs/gdec_eco1.json,bench.top)
ECO1_SOURCES   := $(ECO1_RTL) $(ECO1_MODELS) $(ECO1_BENCH_FILES)
ECO1_RUN_LIST  := python3 -c 'import json; [print(run) for run in json.load(open("designs/gdec_eco1.json"))["bench"]["plusargs"]]'

# The patched reference model's self-test, interrupt rules included
.PHONY: model-eco1
model-eco1: eco1-sources
	python3 $(ECO1_SRC)/model/gdec_model.py --self-test

# Every run of the ECO's design description, in the simulator
.PHONY: bench-eco1
bench-eco1: eco1-sources
	@mkdir -p $(BUILD)/bench_eco1
	$(ECO1_RUN_LIST) > $(BUILD)/bench_eco1/runs.txt
	failed=0; \
	while read -r run; do \
	  log=$(BUILD)/bench_eco1/$$(echo "$$run" | tr -c 'A-Za-z0-9=,\n' '_').log; \
	  status=0; \
	  $(call SIMULATE,$(ECO1_SOURCES),$(ECO1_BENCH_TOP),$$run +period_ns=0.8333) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(BUILD)/bench_eco1/runs.txt; \
	exit $$failed

# The reset run from random two-state starts of the patched design
.PHONY: bench-random-eco1
bench-random-eco1: eco1-sources
	@mkdir -p $(BUILD)/bench_eco1
	failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	  log=$(BUILD)/bench_eco1/random_start_$$seed.log; \
	  status=0; \
	  $(call SIMULATE_RANDOM,$(ECO1_SOURCES),$(ECO1_BENCH_TOP),+test=reset_min +seed=$$seed +period_ns=0.8333,$(DESIGN_TOP),$$seed) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  random start $$seed"; \
	  else echo "FAIL  random start $$seed ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# Each patch in eco/eco1/mutants changes one operator, condition, constant
# or reset of the interrupt logic in a copy of the patched RTL. The runs
# are taken in order until one fails, and a mutant that passes them all
# survives and fails the target. MUTANTS narrows the set by name.
ECO1_MUTANTS := $(sort $(wildcard $(ECO1)/mutants/*.patch))
MUTANTS      ?= $(basename $(notdir $(ECO1_MUTANTS)))

.PHONY: mutants-eco1
mutants-eco1: eco1-sources
	rm -rf $(BUILD)/mutants_eco1
	mkdir -p $(BUILD)/mutants_eco1
	$(ECO1_RUN_LIST) > $(BUILD)/mutants_eco1/runs.txt
	survived=0; \
	for name in $(MUTANTS); do \
	  copy=$(BUILD)/mutants_eco1/$$name; \
	  mkdir -p $$copy; \
	  cp -r $(ECO1_SRC)/rtl $$copy/; \
	  patch -s -d $$copy -p1 < $(ECO1)/mutants/$$name.patch || { echo "$$name.patch does not apply"; exit 1; }; \
	  files=$$(echo " $(ECO1_RTL)" | sed "s| $(ECO1_SRC)/rtl/| $$copy/rtl/|g"); \
	  caught=; \
	  while read -r run; do \
	    log=$$copy/$$(echo "$$run" | tr -c 'A-Za-z0-9=,\n' '_').log; \
	    status=0; \
	    $(call SIMULATE,$$files $(ECO1_MODELS) $(ECO1_BENCH_FILES),$(ECO1_BENCH_TOP),$$run +period_ns=0.8333) > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then caught=$$run; break; fi; \
	  done < $(BUILD)/mutants_eco1/runs.txt; \
	  if [ -n "$$caught" ]; then echo "caught    $$name by $$caught: $$(grep -m1 ERROR $$log | cut -c1-110)"; \
	  else echo "SURVIVED  $$name"; survived=1; fi; \
	done; \
	exit $$survived

# ------------------------------------------------------------
# Derivative gdec4: bench on the patched sources
# ------------------------------------------------------------

GDEC4_BENCH_TOP   := $(call json_value,designs/gdec4.json,bench.top)
GDEC4_BENCH_FILES := $(call json_value,designs/gdec4.json,bench.files)
GDEC4_MODELS      := $(addprefix $(GDEC4_SRC)/,$(MODELS))
# The bench runs with the clock gate model that carries the stream read
# check, as the derivative's sign-off configurations name it
GDEC4_BENCH_MODELS := $(filter-out %/ICGx1_ASAP7_75t_L.sv,$(GDEC4_MODELS)) $(GDEC4)/tb/gdec4_stream_read_check.sv
GDEC4_SOURCES     := $(GDEC4_RTL) $(GDEC4_BENCH_MODELS) $(GDEC4_BENCH_FILES)
GDEC4_RUN_LIST    := python3 -c 'import json; [print(run) for run in json.load(open("designs/gdec4.json"))["bench"]["plusargs"]]'

# The stream read check prints its count after the bench's verdict, from a
# final block, so the verdict is the last line before it.
GDEC4_VERDICT := grep -v '^stream read check: '

# The patched reference model's self-test, which covers two to four lanes
.PHONY: model-gdec4
model-gdec4: gdec4-sources
	python3 $(GDEC4_SRC)/model/gdec_model.py --self-test

# Every run of the derivative's design description, in the simulator.
# GDEC4_BENCH_ARGS adds plusargs to every run, such as +window_widen=12 or
# +first_latency=60, which move the windows or the first-vertex bound from
# the specification's so that the derivative's own checks are seen to fail.
GDEC4_BENCH_ARGS ?=

.PHONY: bench-gdec4
bench-gdec4: gdec4-sources
	@mkdir -p $(BUILD)/bench_gdec4
	$(GDEC4_RUN_LIST) > $(BUILD)/bench_gdec4/runs.txt
	failed=0; \
	while read -r run; do \
	  log=$(BUILD)/bench_gdec4/$$(echo "$$run" | tr -c 'A-Za-z0-9=,\n' '_').log; \
	  status=0; \
	  $(call SIMULATE,$(GDEC4_SOURCES),$(GDEC4_BENCH_TOP),$$run $(GDEC4_BENCH_ARGS) +period_ns=0.8333) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$($(GDEC4_VERDICT) $$log | tail -1)" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done < $(BUILD)/bench_gdec4/runs.txt; \
	grep -h '^FIGURE symbols_per_kcycle ' $(BUILD)/bench_gdec4/_test=workload.log || true; \
	exit $$failed

# ------------------------------------------------------------
# Derivative gdec4: release 2.1 against release 2.0 at the ports
# ------------------------------------------------------------

# Every bench run on both source trees, with the ports of gdec4 and of its
# four slices traced at every clock edge from the first cycle of reset and
# compared. COMPARE_A and COMPARE_B can name any trees laid out as the
# patched copies.
COMPARE_A        ?= $(GDEC4_R20_SRC)
COMPARE_B        ?= $(GDEC4_SRC)
COMPARE_RECORDER := $(GDEC4)/tb/gdec4_port_trace.sv
COMPARE_JOBS     ?= 2

.PHONY: compare-gdec4
compare-gdec4: gdec4-sources gdec4-r20-sources
	python3 scripts/compare_ports.py --design designs/gdec4.json \
	  --recorder $(COMPARE_RECORDER) --out $(BUILD)/compare_gdec4 --jobs $(COMPARE_JOBS) \
	  --simulate '$(call SIMULATE,{files},$(GDEC4_BENCH_TOP),{plusargs})' \
	  $(COMPARE_A) $(COMPARE_B)

# The comparison seen to fail: release 2.1 with reset ORed into the
# enable of the skid buffers' held bits, so vtx_data loads during reset
# where release 2.0 holds it. The bench passes on it, and the comparison
# must report a difference.
COMPARE_FAULT := $(BUILD)/gdec4_compare_fault/src

.PHONY: compare-gdec4-fault
compare-gdec4-fault: gdec4-sources gdec4-r20-sources
	rm -rf $(COMPARE_FAULT)
	mkdir -p $(COMPARE_FAULT)
	cp -r $(addprefix $(GDEC4_SRC)/,$(ECO1_COPIED)) $(COMPARE_FAULT)/
	patch -s -d $(COMPARE_FAULT) -p1 < $(GDEC4)/compare_fault.patch
	if $(MAKE) --no-print-directory compare-gdec4 COMPARE_B=$(COMPARE_FAULT); then \
	  echo "COMPARE FAULT MISSED"; exit 1; \
	else \
	  echo "COMPARE FAULT FOUND"; \
	fi

# The reset run from random two-state starts of the derivative
GDEC4_TOP := $(call json_value,designs/gdec4.json,top)

.PHONY: bench-random-gdec4
bench-random-gdec4: gdec4-sources
	@mkdir -p $(BUILD)/bench_gdec4
	failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	  log=$(BUILD)/bench_gdec4/random_start_$$seed.log; \
	  status=0; \
	  $(call SIMULATE_RANDOM,$(GDEC4_SOURCES),$(GDEC4_BENCH_TOP),+test=reset_min +seed=$$seed +period_ns=0.8333,$(GDEC4_TOP),$$seed) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$($(GDEC4_VERDICT) $$log | tail -1)" = "BENCH PASS" ]; then echo "pass  random start $$seed"; \
	  else echo "FAIL  random start $$seed ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# The stream read check seen to fire: release 2.1 with the splitter's
# header word loaded one cycle after its read returns, so the header is
# taken from the register file's held read data. The workload run must
# fail with the check's error.
STREAM_FAULT := $(BUILD)/gdec4_stream_fault

.PHONY: bench-gdec4-stream-fault
bench-gdec4-stream-fault: gdec4-sources
	rm -rf $(STREAM_FAULT)
	mkdir -p $(STREAM_FAULT)/src
	cp -r $(addprefix $(GDEC4_SRC)/,$(ECO1_COPIED)) $(STREAM_FAULT)/src/
	patch -s -d $(STREAM_FAULT)/src -p1 < $(GDEC4)/stream_read_fault.patch
	status=0; \
	$(call SIMULATE,$(subst $(GDEC4_SRC)/,$(STREAM_FAULT)/src/,$(GDEC4_SOURCES)),$(GDEC4_BENCH_TOP),+test=workload +period_ns=0.8333) \
	  > $(STREAM_FAULT)/workload.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -m1 'stream read check: .* took read data' $(STREAM_FAULT)/workload.log; then \
	  echo "STREAM READ FAULT FOUND"; \
	else \
	  echo "STREAM READ FAULT MISSED ($(STREAM_FAULT)/workload.log)"; exit 1; \
	fi

# ------------------------------------------------------------
# Test command: design descriptions, bench, mutants and coverage of both
# levels, of ECO 1 and of the derivative's two levels, and the reset run from random start states
# ------------------------------------------------------------

CHECK_GROUPS       := lock,design,bench,mutants,coverage
SIGNOFF_SIDE_CORES := 7

# Two checks go side by side, each with its share of the cores, the
# longest first
CHECK_JOBS := check-top check-gdec4-top check-eco1 check-gdec4-slice check-slice bench-random

.PHONY: check check-slice check-top check-eco1 check-gdec4 check-gdec4-slice check-gdec4-top
check: eco1-sources gdec4-sources
	$(MAKE) --no-print-directory -k -j2 --output-sync=target SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) $(CHECK_JOBS)
check-slice:
	$(RUN_SIGNOFF) signoff/gdec_slice.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/check/gdec_slice
check-top:
	$(RUN_SIGNOFF) signoff/gdec.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/check/gdec
check-eco1: eco1-sources
	$(RUN_SIGNOFF) signoff/gdec_eco1.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/check/gdec_eco1
check-gdec4: check-gdec4-slice check-gdec4-top
check-gdec4-slice: gdec4-sources
	$(RUN_SIGNOFF) signoff/gdec4_slice.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/check/gdec4_slice
check-gdec4-top: gdec4-sources
	$(RUN_SIGNOFF) signoff/gdec4.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/check/gdec4

# ------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------

.PHONY: early early-slice early-top
early: early-slice early-top
early-slice: place-slice
	$(RUN_SIGNOFF) signoff/gdec_slice.toml --early $(PLACED_gdec_slice) --out $(BUILD)/signoff/early/gdec_slice
early-top: place-top
	$(RUN_SIGNOFF) signoff/gdec.toml --early $(PLACED_gdec) --out $(BUILD)/signoff/early/gdec

# ------------------------------------------------------------
# Hold-buffer area and SLVT share of the routed levels
# ------------------------------------------------------------

.PHONY: check-cells check-cells-slice check-cells-top
check-cells: check-cells-slice check-cells-top
check-cells-slice:
	python3 scripts/check_cells.py gdec_slice
check-cells-top:
	python3 scripts/check_cells.py gdec

# ------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ------------------------------------------------------------

# The newest netlist that the flow has written at each level. It is
# compared as it stands, so run the flow first.
NETLIST_gdec_slice = $(lastword $(wildcard $(BUILD)/gdec_slice/synth.v $(BUILD)/gdec_slice/5_route.v))
NETLIST_gdec       = $(lastword $(wildcard $(BUILD)/gdec/synth.v $(BUILD)/gdec/5_route.v))

.PHONY: equiv equiv-slice equiv-top
equiv: equiv-slice equiv-top
equiv-slice:
	$(call PROVE_EQUAL,gdec_slice,$(NETLIST_gdec_slice),clk,scan_en: 0,)
equiv-top:
	$(call PROVE_EQUAL,gdec,$(NETLIST_gdec),clk hclk,scan_en: 0$(comma) scan_mode: 0,gdec_slice)

# The same checks on a copy of the netlist with one gate changed, which
# must be found different. They show that the checks can fail, and are not
# run in CI.
.PHONY: equiv-fault equiv-fault-slice equiv-fault-top
equiv-fault: equiv-fault-slice equiv-fault-top
equiv-fault-slice:
	$(call PROVE_FAULT,gdec_slice,$(NETLIST_gdec_slice),clk,scan_en: 0,)
equiv-fault-top:
	$(call PROVE_FAULT,gdec,$(NETLIST_gdec),clk hclk,scan_en: 0$(comma) scan_mode: 0,gdec_slice)

# ------------------------------------------------------------
# Reference model
# ------------------------------------------------------------

.PHONY: model
model:
	python3 model/gdec_model.py --self-test

# ------------------------------------------------------------
# Scan flush and unknown outputs after reset
# ------------------------------------------------------------

# Cell models for the routed netlists come from the kit's Liberty
# functions. The clock gate has none there and is taken from models/.
SCAN_BUILD   := $(BUILD)/scan
SCAN_CELLS   := $(SCAN_BUILD)/cells.v
SCAN_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,LVT SLVT,$(lastword \
                  $(sort $(wildcard $(SCAN_LIBRARY)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))
SCAN_TIMEOUT := 1800

# A fault put into the simulated copy after the trace, as CHAIN:open
# or CHAIN:tie, shows that the flush fails on a broken link
SCAN_FAULT ?=

$(SCAN_CELLS): $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p '$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@'

.PHONY: scan-flush scan-flush-slice scan-flush-top
scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice: $(SCAN_CELLS)
	python3 scripts/scan_flush.py trace --top gdec_slice --netlist $(BUILD)/gdec_slice/5_route.v \
	  --cells $(SCAN_CELLS) $(MODELS) --out $(SCAN_BUILD)/gdec_slice $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SCAN_SIMULATE,$(SCAN_CELLS) $(MODELS) $(SCAN_BUILD)/gdec_slice/netlist.v \
	  tb/scan/scan_flush_check.sv tb/scan/scan_slice_tb.sv,scan_slice_tb,+chains=$(SCAN_BUILD)/gdec_slice/chains.hex) \
	  > $(SCAN_BUILD)/gdec_slice/flush.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py verdict --out $(SCAN_BUILD)/gdec_slice --status $$status

scan-flush-top: $(SCAN_CELLS)
	python3 scripts/scan_flush.py trace --top gdec --netlist $(BUILD)/gdec/5_route.v \
	  --block gdec_slice --block-netlist $(BUILD)/gdec_slice/5_route.v --clocks 19:hclk \
	  --cells $(SCAN_CELLS) $(MODELS) --out $(SCAN_BUILD)/gdec $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SCAN_SIMULATE,$(SCAN_CELLS) $(MODELS) $(SCAN_BUILD)/gdec/netlist.v \
	  tb/scan/scan_flush_check.sv tb/scan/scan_top_tb.sv,scan_top_tb,+chains=$(SCAN_BUILD)/gdec/chains.hex) \
	  > $(SCAN_BUILD)/gdec/flush.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py verdict --out $(SCAN_BUILD)/gdec --status $$status

# The top's RTL in four states from its unknown start, with both resets
# at their minimum length
XCHECK_FILES := $(TOP_RTL) $(MODELS) tb/xcheck/xcheck_l2.sv tb/xcheck/gdec_xcheck_tb.sv

# +force_x=N drives vtx_valid unknown for one cycle, to see the check fail
XCHECK_ARGS ?=

.PHONY: xcheck
xcheck:
	@mkdir -p $(SCAN_BUILD)
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SIMULATE,$(XCHECK_FILES),gdec_xcheck_tb,$(XCHECK_ARGS)) \
	  > $(SCAN_BUILD)/xcheck.log 2>&1 || status=$$?; \
	grep -E '^(X |FAIL|slice|VERTICES|[0-9]+ checks|XCHECK)' $(SCAN_BUILD)/xcheck.log || true; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(SCAN_BUILD)/xcheck.log)" = "XCHECK PASS" ]

# ------------------------------------------------------------
# ECO 1: the top's own checks on the ECO's database
# ------------------------------------------------------------

# The ECO's routed top, with the slices' routed netlists and views, the
# patched RTL and the patched benches. Chain 19 grows by the register
# file's new scan flip-flops, and every other chain stays as it was.
ECO1_ADDED        := 17
ECO1_SCAN         := $(SCAN_BUILD)/gdec_eco1
ECO1_XCHECK_FILES := $(ECO1_RTL) $(ECO1_MODELS) $(addprefix $(ECO1_SRC)/tb/xcheck/,xcheck_l2.sv gdec_xcheck_tb.sv)

# The random-start resets of the patched design and bench are the
# target bench-random-eco1 of the ECO's bench.
.PHONY: own-checks-eco1 check-floorplan-eco1 check-cells-eco1 clock-report-eco1 flat-timing-eco1 \
        scan-flush-eco1 xcheck-eco1
own-checks-eco1: check-floorplan-eco1 check-cells-eco1 clock-report-eco1 flat-timing-eco1 scan-flush-eco1 \
                 xcheck-eco1 bench-random-eco1

check-floorplan-eco1:
	python3 scripts/check_floorplan.py gdec_eco1 --added 19:$(ECO1_ADDED)

# CELLS_DEF names another DEF to check, to see the check fail
CELLS_DEF ?=

check-cells-eco1:
	python3 scripts/check_cells.py gdec_eco1 $(if $(CELLS_DEF),--def $(CELLS_DEF))

clock-report-eco1:
	CLOCK_LEVEL=gdec_eco1 CLOCK_ECO_FLOPS=$(ECO1_ADDED) \
	  $(call RUN_STAGE,scripts/report_clock.tcl,$(ECO1_BUILD)/clock_report.log) | grep -A200 '^figure'

flat-timing-eco1:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=gdec_eco1

scan-flush-eco1: $(SCAN_CELLS) $(ECO1_SRC)/sources.done
	python3 scripts/scan_flush.py trace --top gdec --netlist $(ECO1_BUILD)/5_route.v \
	  --block gdec_slice --block-netlist $(BUILD)/gdec_slice/5_route.v --clocks 19:hclk \
	  --reference $(BUILD)/gdec/5_route.v --added 19:$(ECO1_ADDED) \
	  --cells $(SCAN_CELLS) $(ECO1_MODELS) --out $(ECO1_SCAN) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SCAN_SIMULATE,$(SCAN_CELLS) $(ECO1_MODELS) $(ECO1_SCAN)/netlist.v \
	  $(addprefix $(ECO1_SRC)/tb/scan/,scan_flush_check.sv scan_top_tb.sv),scan_top_tb,+chains=$(ECO1_SCAN)/chains.hex) \
	  > $(ECO1_SCAN)/flush.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py verdict --out $(ECO1_SCAN) --status $$status

xcheck-eco1: $(ECO1_SRC)/sources.done
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SIMULATE,$(ECO1_XCHECK_FILES),gdec_xcheck_tb,$(XCHECK_ARGS) +case=$(ECO1_SRC)/tests/cases/odd4) \
	  > $(ECO1_BUILD)/xcheck.log 2>&1 || status=$$?; \
	grep -E '^(X |FAIL|slice|IRQ|VERTICES|[0-9]+ checks|XCHECK)' $(ECO1_BUILD)/xcheck.log || true; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(ECO1_BUILD)/xcheck.log)" = "XCHECK PASS" ]

# ------------------------------------------------------------
# Derivative gdec4: the project's own checks on its routed levels
# ------------------------------------------------------------

# The release's scripts with the derivative's level names, its routed
# slice and top, its patched sources and the release's netlist benches.
# The random-start resets are the target bench-random-gdec4 of the
# derivative's bench.
GDEC4_LEVELS       := LEVEL_SLICE=gdec4_slice LEVEL_TOP=gdec4
GDEC4_SCAN         := $(SCAN_BUILD)/gdec4
GDEC4_MODELS       := $(addprefix $(GDEC4_SRC)/,$(MODELS))
GDEC4_XCHECK_FILES := $(GDEC4_RTL) $(GDEC4_MODELS) $(addprefix $(GDEC4_SRC)/tb/xcheck/,xcheck_l2.sv gdec_xcheck_tb.sv)

.PHONY: own-checks-gdec4 check-floorplan-gdec4 check-cells-gdec4 clock-report-gdec4 flat-timing-gdec4 \
        scan-flush-gdec4 scan-flush-gdec4-slice scan-flush-gdec4-top xcheck-gdec4 \
        equiv-gdec4 equiv-gdec4-slice equiv-gdec4-top equiv-fault-gdec4 equiv-fault-gdec4-slice equiv-fault-gdec4-top
own-checks-gdec4: check-floorplan-gdec4 check-cells-gdec4 clock-report-gdec4 flat-timing-gdec4 \
                  scan-flush-gdec4 xcheck-gdec4 equiv-gdec4

check-floorplan-gdec4:
	$(GDEC4_LEVELS) python3 scripts/check_floorplan.py gdec4_slice gdec4

check-cells-gdec4:
	$(GDEC4_LEVELS) python3 scripts/check_cells.py $(if $(CELLS_DEF),gdec4_slice --def $(CELLS_DEF),gdec4_slice gdec4)

clock-report-gdec4:
	for level in gdec4_slice gdec4; do \
	  $(GDEC4_LEVELS) CLOCK_LEVEL=$$level $(call RUN_STAGE,scripts/report_clock.tcl,$(BUILD)/$$level/clock_report.log) \
	    | grep -A200 '^figure' || status=1; \
	done; \
	exit $${status:-0}

flat-timing-gdec4:
	$(GDEC4_LEVELS) $(MAKE) --no-print-directory flat-timing FLAT_LEVEL=gdec4

# The spine's hold buffers by cause, from the routed top at FF
.PHONY: hold-causes-gdec4
hold-causes-gdec4:
	$(GDEC4_LEVELS) $(call RUN_STAGE,scripts/hold_causes.tcl,$(BUILD)/gdec4/hold_causes.log) > /dev/null \
	  || { tail -20 $(BUILD)/gdec4/hold_causes.log; exit 1; }
	cat $(BUILD)/gdec4/hold_causes.rpt

# Clock-pin power that each group of clock gates saves against its cost,
# from the last sign-off runs of both levels
GATE_POWER_OUT ?= $(BUILD)/gdec4/gate_power.rst

.PHONY: gate-power-gdec4
gate-power-gdec4:
	python3 scripts/gate_power.py --slice $(BUILD)/signoff/gdec4_slice --top $(BUILD)/signoff/gdec4 \
	  --slice-def $(BUILD)/gdec4_slice/5_route.def --top-def $(BUILD)/gdec4/5_route.def \
	  --output $(GATE_POWER_OUT)

# The slice's chains, then the top's with the slice's inside them
scan-flush-gdec4: scan-flush-gdec4-slice scan-flush-gdec4-top

scan-flush-gdec4-slice: $(SCAN_CELLS) $(GDEC4_SRC)/sources.done
	python3 scripts/scan_flush.py trace --top gdec4_slice --netlist $(BUILD)/gdec4_slice/5_route.v \
	  --cells $(SCAN_CELLS) $(GDEC4_MODELS) --out $(GDEC4_SCAN)/gdec4_slice $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SCAN_SIMULATE,$(SCAN_CELLS) $(GDEC4_MODELS) $(GDEC4_SCAN)/gdec4_slice/netlist.v \
	  tb/scan/scan_flush_check.sv tb/scan/scan_slice_tb.sv,scan_slice_tb,$(call SIM_DEFINE,LEVEL_SLICE,gdec4_slice) \
	  +chains=$(GDEC4_SCAN)/gdec4_slice/chains.hex) \
	  > $(GDEC4_SCAN)/gdec4_slice/flush.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py verdict --out $(GDEC4_SCAN)/gdec4_slice --status $$status

scan-flush-gdec4-top: $(SCAN_CELLS) $(GDEC4_SRC)/sources.done
	python3 scripts/scan_flush.py trace --top gdec4 --netlist $(BUILD)/gdec4/5_route.v \
	  --block gdec4_slice --block-netlist $(BUILD)/gdec4_slice/5_route.v --clocks 19:hclk \
	  --cells $(SCAN_CELLS) $(GDEC4_MODELS) --out $(GDEC4_SCAN)/gdec4 $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SCAN_SIMULATE,$(SCAN_CELLS) $(GDEC4_MODELS) $(GDEC4_SCAN)/gdec4/netlist.v \
	  tb/scan/scan_flush_check.sv tb/scan/scan_top_tb.sv,scan_top_tb,$(call SIM_DEFINE,LEVEL_TOP,gdec4) \
	  +chains=$(GDEC4_SCAN)/gdec4/chains.hex) \
	  > $(GDEC4_SCAN)/gdec4/flush.log 2>&1 || status=$$?; \
	python3 scripts/scan_flush.py verdict --out $(GDEC4_SCAN)/gdec4 --status $$status

xcheck-gdec4: $(GDEC4_SRC)/sources.done
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SIMULATE,$(GDEC4_XCHECK_FILES),gdec_xcheck_tb,$(XCHECK_ARGS) +case=$(GDEC4_SRC)/tests/cases/odd4) \
	  > $(BUILD)/gdec4/xcheck.log 2>&1 || status=$$?; \
	grep -E '^(X |FAIL|slice|IRQ|VERTICES|[0-9]+ checks|XCHECK)' $(BUILD)/gdec4/xcheck.log || true; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(BUILD)/gdec4/xcheck.log)" = "XCHECK PASS" ]

# Each routed netlist against its RTL, and a copy with one gate changed,
# which must be found different
equiv-gdec4: equiv-gdec4-slice equiv-gdec4-top
equiv-gdec4-slice:
	$(call PROVE_EQUAL,gdec4_slice,$(BUILD)/gdec4_slice/5_route.v,clk,scan_en: 0,)
equiv-gdec4-top:
	$(call PROVE_EQUAL,gdec4,$(BUILD)/gdec4/5_route.v,clk hclk,scan_en: 0$(comma) scan_mode: 0,gdec4_slice)

equiv-fault-gdec4: equiv-fault-gdec4-slice equiv-fault-gdec4-top
equiv-fault-gdec4-slice:
	$(call PROVE_FAULT,gdec4_slice,$(BUILD)/gdec4_slice/5_route.v,clk,scan_en: 0,)
equiv-fault-gdec4-top:
	$(call PROVE_FAULT,gdec4,$(BUILD)/gdec4/5_route.v,clk hclk,scan_en: 0$(comma) scan_mode: 0,gdec4_slice)

# ------------------------------------------------------------
# Derivative gdec4: release 2.1's RTL proved against release 2.0's
# ------------------------------------------------------------

# Release 2.0's sources get the wiring patch, which gives each unit that is
# boxed below the scan_en pin of release 2.1 and reads it nowhere. Each
# unit is then proved with the units below it boxed, and the boxes are
# proved on their own. gdec_lane_chunks stays inside the lane, because its
# read pointer drops the hold case of take = 3, which the lane never asks
# for, so it is equal only in the lane. gdec_skid is proved once for each
# set of parameters that the spine gives it.
GDEC4_EQUIV_SRC     := $(BUILD)/gdec4_equiv/src
GDEC4_EQUIV_PATCHES := $(GDEC4_R20_PATCHES) $(GDEC4)/equiv_ports.patch
GDEC4_EQUIV_SDC     := constraints/gdec4_unit_clock.sdc
GDEC4_EQUIV_HCLK    := constraints/gdec4_unit_hclk.sdc
GDEC4_EQUIV_CLOCKS  := constraints/gdec4_unit_clocks.sdc
GDEC4_EQUIV_LISTS   := $(BUILD)/equiv_release

$(GDEC4_EQUIV_SRC)/sources.sha1: FORCE
	$(call content_stamp,$(shell find $(ECO1_COPIED) -type f | sort) $(GDEC4_EQUIV_PATCHES))

$(GDEC4_EQUIV_SRC)/sources.done: $(GDEC4_EQUIV_SRC)/sources.sha1
	$(call patched_copy,$(GDEC4_EQUIV_SRC),$(GDEC4_EQUIV_PATCHES))
	touch $@

LANE_BOXES  := gdec_lane_issue gdec_lane_vertices
SLICE_BOXES := gdec_lane gdec_stream_ram
CORE_UNITS  := gdec_beat_fifo gdec_station gdec_axi_master
CROSSINGS   := gdec_status_cdc gdec_cmd_cdc
SPINE_BOXES := gdec4_slice gdec_beat_fifo gdec_station gdec_axi_master gdec_status_cdc gdec_cmd_cdc gdec_regfile gdec_merge gdec_skid

# The vertex port's skid clears its sideband (the low 10 bits) in reset,
# and the merge's stage holds every bit
PORT_SKID  := WIDTH=266 RESET_MASK=1023
STAGE_SKID := WIDTH=266

GDEC4_EQUIV_OLD       := $(GDEC4_EQUIV_LISTS)/old_files.txt
GDEC4_EQUIV_NEW       := $(GDEC4_EQUIV_LISTS)/new_files.txt
GDEC4_EQUIV_OLD_SPINE := $(GDEC4_EQUIV_LISTS)/old_spine_files.txt
GDEC4_EQUIV_NEW_SPINE := $(GDEC4_EQUIV_LISTS)/new_spine_files.txt

.PHONY: equiv-release-gdec4 equiv-release-gdec4-slice equiv-release-gdec4-spine equiv-release-gdec4-lists equiv-release-gdec4-fault
equiv-release-gdec4: equiv-release-gdec4-slice equiv-release-gdec4-spine

equiv-release-gdec4-lists: gdec4-sources $(GDEC4_EQUIV_SRC)/sources.done
	@mkdir -p $(GDEC4_EQUIV_LISTS)
	printf '%s\n' $(patsubst $(GDEC4_SRC)/%,$(GDEC4_EQUIV_SRC)/%,$(GDEC4_SLICE_RTL)) > $(GDEC4_EQUIV_OLD)
	printf '%s\n' $(GDEC4_SLICE_RTL) > $(GDEC4_EQUIV_NEW)
	printf '%s\n' $(patsubst $(GDEC4_SRC)/%,$(GDEC4_EQUIV_SRC)/%,$(GDEC4_RTL)) > $(GDEC4_EQUIV_OLD_SPINE)
	printf '%s\n' $(GDEC4_RTL) > $(GDEC4_EQUIV_NEW_SPINE)

equiv-release-gdec4-slice: equiv-release-gdec4-lists
	$(foreach unit,$(LANE_BOXES),$(call PROVE_RELEASE_OPEN,$(unit),$(GDEC4_EQUIV_OLD),$(GDEC4_EQUIV_NEW),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,) &&) true
	$(call PROVE_RELEASE,gdec_lane,$(GDEC4_EQUIV_OLD),$(GDEC4_EQUIV_NEW),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,$(LANE_BOXES))
	$(call PROVE_RELEASE,gdec4_slice,$(GDEC4_EQUIV_OLD),$(GDEC4_EQUIV_NEW),constraints/gdec4_slice_func.sdc,clk,scan_en: 0,$(SLICE_BOXES))

# The spine's units, then its top with them and the slices boxed
equiv-release-gdec4-spine: equiv-release-gdec4-lists
	$(foreach unit,$(CORE_UNITS),$(call PROVE_RELEASE_OPEN,$(unit),$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,) &&) true
	$(call PROVE_RELEASE_OPEN,gdec_skid,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,,gdec_skid_stage,$(STAGE_SKID))
	$(call PROVE_RELEASE_OPEN,gdec_skid,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,,gdec_skid_port,$(PORT_SKID))
	$(call PROVE_RELEASE,gdec_merge,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,gdec_skid)
	$(foreach unit,$(CROSSINGS),$(call PROVE_RELEASE_OPEN,$(unit),$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_CLOCKS),clk hclk,scan_en: 0,) &&) true
	$(call PROVE_RELEASE_OPEN,gdec_regfile,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_HCLK),hclk,scan_en: 0,)
	$(call PROVE_RELEASE,gdec4,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),constraints/gdec4_func.sdc,clk hclk,scan_en: 0$(comma) scan_mode: 0,$(SPINE_BOXES))

# One changed gate must be found in the lane, a station and the spine's top
equiv-release-gdec4-fault: equiv-release-gdec4
	$(call PROVE_RELEASE_FAULT,gdec_lane,$(GDEC4_EQUIV_OLD),$(GDEC4_EQUIV_NEW),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,$(LANE_BOXES))
	$(call PROVE_RELEASE_OPEN_FAULT,gdec_station,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),$(GDEC4_EQUIV_SDC),clk,scan_en: 0,)
	$(call PROVE_RELEASE_FAULT,gdec4,$(GDEC4_EQUIV_OLD_SPINE),$(GDEC4_EQUIV_NEW_SPINE),constraints/gdec4_func.sdc,clk hclk,scan_en: 0$(comma) scan_mode: 0,$(SPINE_BOXES))

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# Both products from their sources to GDS, then the sign-off command on
# every level and the project's own checks on every top. Release 1.x
# and the derivative go side by side, one job each, with the sign-off
# command's cores shared between them. Within a product the steps run in
# order. The scan cells' models serve both and are built first.
.PHONY: signoff
signoff: $(SCAN_CELLS)
	$(MAKE) --no-print-directory -k -j2 --output-sync=line SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) signoff-release1 signoff-release2

# Release 1.x: the slice, the release 1.0 top and the top with ECO 1,
# then the own checks on both tops: floorplan, cells, clock tree, flat
# timing, scan flush, unknown outputs, random starts, the equivalence of
# each routed netlist with its RTL, and the block's models against flat
# timing
.PHONY: signoff-release1 signoff-slice signoff-top signoff-eco1
signoff-release1: signoff-slice signoff-top signoff-eco1
	$(MAKE) --no-print-directory -k -j1 check-floorplan check-cells clock-report flat-timing scan-flush xcheck bench-random equiv
	$(MAKE) --no-print-directory -k -j1 own-checks-eco1 equiv-eco1 check-views-eco1
signoff-slice: flow-slice
	$(RUN_SIGNOFF) signoff/gdec_slice.toml
signoff-top: flow-top signoff-slice
	$(RUN_SIGNOFF) signoff/gdec.toml
signoff-eco1: eco1 signoff-top
	$(RUN_SIGNOFF) signoff/gdec_eco1.toml

# Release 2.0, the four-lane derivative: both levels from their patched
# sources to GDS, the sign-off command on the slice and then the top,
# and the same own checks on its top, with its random starts
.PHONY: signoff-release2 signoff-gdec4 signoff-gdec4-slice signoff-gdec4-top
signoff-release2: signoff-gdec4
	$(MAKE) --no-print-directory -k -j1 own-checks-gdec4 bench-random-gdec4 check-views-gdec4
signoff-gdec4: signoff-gdec4-slice signoff-gdec4-top
signoff-gdec4-slice: gds-gdec4-slice route-views-gdec4-slice
	$(RUN_SIGNOFF) signoff/gdec4_slice.toml
signoff-gdec4-top: gds-gdec4-top signoff-gdec4-slice
	$(RUN_SIGNOFF) signoff/gdec4.toml

# ------------------------------------------------------------
# Block views
# ------------------------------------------------------------

# The block's LEF abstract and its timing models at SS, TT and FF, for a
# chip that places it as a macro named after its top module. Each corner
# takes a session of its own, with the slices by their own views of that
# corner and the constraints read without their driving cells.
# views-top builds them for the release 1.0 top, views-eco1 for the ECO 1
# top and views-gdec4 for the derivative.
VIEW_CORNERS := slow typical fast
VIEW_FILE_SS := slow
VIEW_FILE_TT := typical
VIEW_FILE_FF := fast

# Each level's macro name, its slice level, the level names that the
# scripts take, its constraints with the files that they source, and
# what its views are made from: the top's routing stage, or the ECO's
# stage, which writes the routed ECO top
VIEW_MODULE_gdec      := gdec
VIEW_MODULE_gdec_eco1 := gdec
VIEW_MODULE_gdec4     := gdec4
VIEW_SLICE_gdec       := gdec_slice
VIEW_SLICE_gdec_eco1  := gdec_slice
VIEW_SLICE_gdec4      := gdec4_slice
VIEW_LEVELS_gdec4     := LEVEL_SLICE=gdec4_slice LEVEL_TOP=gdec4
VIEW_SDC_gdec         := constraints/gdec_func.sdc
VIEW_SDC_gdec_eco1    := constraints/gdec_eco1_func.sdc $(VIEW_SDC_gdec)
VIEW_SDC_gdec4        := constraints/gdec4_func.sdc $(VIEW_SDC_gdec_eco1)
VIEW_SOURCE_gdec      := $(BUILD)/gdec/route.done $(SLICE_VIEWS)
VIEW_SOURCE_gdec_eco1 := $(BUILD)/gdec_eco1/eco1.done $(SLICE_VIEWS)
VIEW_SOURCE_gdec4     := $(BUILD)/gdec4/route.done $(GDEC4_SLICE_VIEWS)

view_files       = $(VIEW_MODULE_$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODULE_$(1))_$(corner).lib)
slice_view_files = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

# The block's arcs at the ports are checked against the flat block at
# SS and FF. Setup and hold arcs must agree within 4 ps: the model and
# the flat session time the same paths and differ only where the
# slices' views stand in for their netlists. Arcs to outputs may differ
# by 8 ps, because the model leaves out the resistance of each output's
# wire working into the chip's load. The constraints' 5% derate applies
# to the model's clock-to-output arcs, as the chip derates any cell.
# The derivative's TT model is compared at TT as well, with the same
# limits. Release 1.x keeps the check that it was signed off with.
VIEWS_CHECK_TOLERANCE  := 4
VIEWS_OUTPUT_TOLERANCE := 8
VIEWS_LATE_DERATE      := 1.05
VIEWS_EARLY_DERATE     := 0.95
VIEW_CHECK_CORNERS_gdec      := SS FF
VIEW_CHECK_CORNERS_gdec_eco1 := SS FF
VIEW_CHECK_CORNERS_gdec4     := SS TT FF

# A fault put into a copy of the SS model, as PORT:ARC:PS with ARC one of
# setup, hold, output_late and output_early, shows that the check fails
# on a shifted arc. Its reports go to a folder of their own.
VIEWS_LIB_FAULT ?=

# $(1) level, $(2) target suffix
define block_views
$(BUILD)/$(1)/views.sha1: FORCE $(VIEW_SOURCE_$(1))
	$$(call content_stamp,flow/top_views.tcl flow/levels.tcl flow/libraries.tcl $(VIEW_SDC_$(1)) \
	  $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.spef $(call slice_view_files,$(VIEW_SLICE_$(1))),$$(ROUTER_THREADS))

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.sha1
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_LEVELS_$(1)) VIEW_LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_SDC=$(firstword $(VIEW_SDC_$(1))) \
	    $$(call RUN_STAGE,flow/top_views.tcl,$(BUILD)/$(1)/views_$$$$corner.log) > /dev/null \
	    || { tail -20 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	cd $(BUILD)/$(1) && sha1sum $(call view_files,$(1)) > views.done

.PHONY: views-$(2) check-views-$(2)
views-$(2): $(BUILD)/$(1)/views.done

check-views-$(2): $(BUILD)/$(1)/views.done
	@mkdir -p $(BUILD)/$(1)/views_check$$(if $$(VIEWS_LIB_FAULT),_fault)
	$$(if $$(VIEWS_LIB_FAULT),python3 scripts/liberty_fault.py --lib $(BUILD)/$(1)/$(VIEW_MODULE_$(1))_slow.lib \
	  --fault '$$(VIEWS_LIB_FAULT)' --out $(BUILD)/$(1)/views_check_fault/$(VIEW_MODULE_$(1))_slow.lib)
	for corner in $(VIEW_CHECK_CORNERS_$(1)); do \
	  rm -f $(BUILD)/$(1)/views_check/flat_$$$$corner.tsv; \
	  $(VIEW_LEVELS_$(1)) VIEW_LEVEL=$(1) VIEW_TIMING_CORNER=$$$$corner VIEW_SDC=$(firstword $(VIEW_SDC_$(1))) \
	    VIEW_FLAT_ROWS=$(BUILD)/$(1)/views_check/flat_$$$$corner.tsv \
	    $$(call RUN_STAGE,scripts/block_view_flat.tcl,$(BUILD)/$(1)/views_check/flat_$$$$corner.log) > /dev/null \
	    || { tail -20 $(BUILD)/$(1)/views_check/flat_$$$$corner.log; exit 1; }; \
	done
	python3 scripts/check_block_views.py \
	  $(foreach corner,$(VIEW_CHECK_CORNERS_$(1)),--pair $(corner):$$(if $$(and $$(VIEWS_LIB_FAULT),$(filter SS,$(corner))),$(BUILD)/$(1)/views_check_fault,$(BUILD)/$(1))/$(VIEW_MODULE_$(1))_$(VIEW_FILE_$(corner)).lib:$(BUILD)/$(1)/views_check/flat_$(corner).tsv) \
	  --check-tolerance $(VIEWS_CHECK_TOLERANCE) --output-tolerance $(VIEWS_OUTPUT_TOLERANCE) \
	  --late-derate $(VIEWS_LATE_DERATE) --early-derate $(VIEWS_EARLY_DERATE) \
	  --out $(BUILD)/$(1)/views_check$$(if $$(VIEWS_LIB_FAULT),_fault)/views_check.rpt
endef

$(eval $(call block_views,gdec,top))
$(eval $(call block_views,gdec_eco1,eco1))
$(eval $(call block_views,gdec4,gdec4))

# The ECO's stage routes the release's top again in part, and no stage
# reports its H-tree's taps, so they are read from its routed database
$(BUILD)/gdec_eco1/tap_arrivals_routed.rpt: $(VIEW_SOURCE_gdec_eco1) flow/top_taps.tcl
	VIEW_LEVEL=gdec_eco1 $(call RUN_STAGE,flow/top_taps.tcl,$(BUILD)/gdec_eco1/taps.log) > /dev/null \
	  || { tail -20 $(BUILD)/gdec_eco1/taps.log; exit 1; }

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# Each product is handed over in a folder of its own under
# build/handoff, named after its top level. Release 2.0 hands over the
# derivative as gdec4 with its slice gdec4_slice, and release 1.1 the
# ECO 1 top as gdec with the slice gdec_slice (HANDOFF_TOP=gdec_eco1).
# HANDOFF_TOP=gdec hands over the release 1.0 top in the same way. Each
# holds both levels' GDS, netlist and extracted wires, the constraints
# of each mode as they apply to the routed layout, the block's abstract
# and timing models with their check against the flat block, the
# slice's abstract, timing views and port budgets, the H-tree script
# with its tap arrivals, and the flat timing of both modes with its
# boundary table. The flat timing and the models' check must pass, so
# that no failing report is handed over, unless signoff/pending lists
# the miss (flat_timing_TOP, views_TOP). The hand-off then goes on from
# the routed layout, with the failing report, and its manifest quotes
# the row.
HANDOFF_TOP ?= gdec4
HANDOFF     := $(BUILD)/handoff/$(HANDOFF_TOP)
MODES       := func shift

HANDOFF_GDS_gdec      := $(BUILD)/gdec/final.gds
HANDOFF_GDS_gdec_eco1 := $(BUILD)/gdec_eco1/final.gds
HANDOFF_GDS_gdec4     := $(BUILD)/gdec4/final.gds
VIEW_TARGET_gdec      := top
VIEW_TARGET_gdec_eco1 := eco1
VIEW_TARGET_gdec4     := gdec4

# The slice's GDS and routed views, which the top's views read too
HANDOFF_SLICE_BUILD_gdec      := flow-slice
HANDOFF_SLICE_BUILD_gdec_eco1 := flow-slice
HANDOFF_SLICE_BUILD_gdec4     := gds-gdec4-slice route-views-gdec4-slice

HANDOFF_BUILD  := $(BUILD)/$(HANDOFF_TOP)
HANDOFF_SLICE  := $(VIEW_SLICE_$(HANDOFF_TOP))
HANDOFF_MODULE := $(VIEW_MODULE_$(HANDOFF_TOP))
HANDOFF_LEVELS := $(VIEW_LEVELS_$(HANDOFF_TOP))
FLAT_VIEWS     := $(addprefix $(HANDOFF_BUILD)/,flat_timing_func.rpt flat_timing_func_paths.rpt \
                  flat_timing_shift.rpt flat_timing_shift_paths.rpt flat_boundaries.rpt)
HANDOFF_MISSES := $(HANDOFF_BUILD)/handoff_misses.txt

# A failed check of the hand-off: its report's tail, then the end of
# the recipe unless signoff/pending lists it. $(1) key, $(2) report.
define handoff_miss
{ tail -6 $(2); \
  grep -E '^$(1)[[:space:]]' signoff/pending >> $(HANDOFF_MISSES) || { echo "$(1) fails"; exit 1; }; \
  echo "$(1) fails and is listed in signoff/pending"; }
endef

.PHONY: handoff
handoff: $(HANDOFF_SLICE_BUILD_$(HANDOFF_TOP)) $(HANDOFF_GDS_$(HANDOFF_TOP)) $(HANDOFF_BUILD)/views.done \
         $(HANDOFF_BUILD)/tap_arrivals_routed.rpt
	rm -f $(HANDOFF_MISSES)
	$(HANDOFF_LEVELS) $(MAKE) --no-print-directory flat-timing FLAT_LEVEL=$(HANDOFF_TOP) FLAT_SPEF_FAULT= \
	  > $(HANDOFF_BUILD)/flat_timing.out 2>&1 || $(call handoff_miss,flat_timing_$(HANDOFF_TOP),$(HANDOFF_BUILD)/flat_timing.out)
	tail -5 $(HANDOFF_BUILD)/flat_timing.out
	$(MAKE) --no-print-directory check-views-$(VIEW_TARGET_$(HANDOFF_TOP)) VIEWS_LIB_FAULT= \
	  > $(HANDOFF_BUILD)/views_check.out 2>&1 || $(call handoff_miss,views_$(HANDOFF_TOP),$(HANDOFF_BUILD)/views_check.out)
	tail -1 $(HANDOFF_BUILD)/views_check.out
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(HANDOFF_SLICE) $(HANDOFF_TOP); do \
	  name=$$([ $$level = $(HANDOFF_SLICE) ] && echo $(HANDOFF_SLICE) || echo $(HANDOFF_MODULE)); \
	  cp $(BUILD)/$$level/final.gds    $(HANDOFF)/$$name.gds; \
	  cp $(BUILD)/$$level/5_route.v    $(HANDOFF)/$$name.v; \
	  cp $(BUILD)/$$level/5_route.spef $(HANDOFF)/$$name.spef; \
	  for mode in $(MODES); do \
	    $(HANDOFF_LEVELS) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$${name}_$$mode.sdc \
	      $(call RUN_STAGE,scripts/handoff_sdc.tcl,$(BUILD)/$$level/handoff_$$mode.log) > /dev/null \
	      || { tail -20 $(BUILD)/$$level/handoff_$$mode.log; exit 1; }; \
	  done; \
	done
	cp $(call slice_view_files,$(HANDOFF_SLICE)) $(HANDOFF)/
	cp $(addprefix $(HANDOFF_BUILD)/,$(call view_files,$(HANDOFF_TOP))) $(HANDOFF_BUILD)/views_check/views_check.rpt $(HANDOFF)/
	python3 scripts/port_budgets.py --config signoff/$(HANDOFF_SLICE).toml --out $(HANDOFF)/$(HANDOFF_SLICE)_budgets.txt
	cp flow/top_htree.tcl $(HANDOFF_BUILD)/tap_arrivals_routed.rpt $(FLAT_VIEWS) $(HANDOFF)/
	commit=$$(git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown); \
	cd $(HANDOFF) && { \
	  echo "# Hand-off views of Ludington-GDEC, commit $$commit, block $(HANDOFF_MODULE) from $(HANDOFF_TOP)"; \
	  echo "# One SPEF a level serves SS, TT and FF, because the kit's extraction rules are the same at every corner"; \
	  [ ! -s $(CURDIR)/$(HANDOFF_MISSES) ] || sed 's/^/# Listed miss: /' $(CURDIR)/$(HANDOFF_MISSES); \
	  echo "# Size in bytes, SHA-256 and file"; \
	  find . -maxdepth 1 -type f ! -name MANIFEST -printf '%f\n' | sort | while read -r file; do \
	    printf '%12d  %s  %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$file"; \
	  done; \
	} > MANIFEST
	cat $(HANDOFF)/MANIFEST

.PHONY: clean
clean:
	rm -rf $(BUILD)/gdec_slice $(BUILD)/gdec $(BUILD)/bench $(BUILD)/compare $(BUILD)/signoff $(BUILD)/handoff \
	  $(BUILD)/bench_eco1 $(BUILD)/mutants_eco1

# A variable's value, for scripts
print-%:
	@echo $($*)
