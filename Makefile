# Caminha-FCE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

FLOW_WORK ?= build/flow
STAMPS ?= build/stamps
RTL_DIR ?= rtl
RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
# The partition's own sources, so that a change at the top alone does not
# synthesise and place the partition again
RX_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/fce_rx.json'))['files']))")
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESULTS = $(FLOW_WORK)/results/asap7/$(1)/base

# The platform overwrites DONT_USE_CELLS in a design's config.mk, so the list
# goes on the flow's command line. DFFHQx4 has no scan twin. Scan flops
# come in by the flow's own swap after synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT, and the repair steps may swap a cell to SLVT
# where a path needs it. Mapped with all three, the partition came to 39% SLVT
# after synthesis and 34.7% after placement, against a limit of 35%, and mapped
# without SLVT it met the same slack at placement (+76 ps against +73 ps) with
# none.
SYNTH_DONT_USE := $(DONT_USE) SDF* *_ASAP7_75t_SL

# The flow's do- targets must run in the order given, so its make never runs
# jobs in parallel, whatever -j this make has.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  DONT_USE_CELLS='$(if $(2),$(2),$(DONT_USE))'

$(shell mkdir -p $(STAMPS))

# A stage runs again when the content of its inputs or its command changes,
# or when one of its outputs is missing. The digest of the inputs, the
# command and the upstream stamps is kept in the stage's stamp file.
#   $(call stage,NAME,INPUT FILES,OUTPUT FILES,COMMAND)
# Each make process writes the command to a file of its own, so that
# another make running beside it never reads a half-written command.
MAKE_ID := $(shell echo $$PPID)
define stage
	$(file >$(STAMPS)/$(1).command.$(MAKE_ID),$(4))
	@digest=$$(cat $(2) $(STAMPS)/$(1).command.$(MAKE_ID) | sha256sum | cut -d' ' -f1); \
	mv -f $(STAMPS)/$(1).command.$(MAKE_ID) $(STAMPS)/$(1).command; \
	missing=0; for output in $(3); do [[ -e $$output ]] || missing=1; done; \
	if [[ $$missing == 0 && -f $(STAMPS)/$(1) && $$(cat $(STAMPS)/$(1)) == $$digest ]]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  echo "$(1): running"; \
	  $(4); \
	  for output in $(3); do [[ -e $$output ]] || { echo "$(1): FAIL, $$output was not made"; exit 1; }; done; \
	  echo $$digest >$(STAMPS)/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# ---------------------------------------------------------------------------
# kit

KIT_INPUTS = flow/kit/setup_kit.sh $(FLOW_HOME)/platforms/asap7/config.mk
COMMON = $(STAMPS)/kit flow/common.mk

.PHONY: kit
kit:
	$(call stage,kit,$(KIT_INPUTS),build/kit/asap7/config.mk,bash flow/kit/setup_kit.sh)

# ---------------------------------------------------------------------------
# receive partition

# hooks that both levels share: floorplan (clock gates, scan swap) and
# global placement (scan stitch)
FLOORPLAN_HOOKS = flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/scan_insert.tcl
GPL_HOOKS = flow/post_global_place.tcl flow/scan_insert.tcl

RX = $(call RESULTS,fce_rx)
RX_HOOKS = $(addprefix flow/fce_rx/,floorplan.mk floorplan.tcl macro_place.tcl pins.tcl pdn.tcl)

.PHONY: synth-fce_rx floorplan-fce_rx gpl-fce_rx place-fce_rx cts-fce_rx route-fce_rx finish-fce_rx abstract-fce_rx
synth-fce_rx: kit
	$(call stage,synth-fce_rx,$(COMMON) $(RX_RTL) designs/fce_rx.json flow/fce_rx/config.mk constraints/fce_rx/func.sdc,$(RX)/1_2_yosys.v $(RX)/1_synth.odb,\
	  $(call ORFS,fce_rx,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth)

# The back end follows the synthesised netlist's content, not the RTL's, so
# that an edit which leaves the netlist as it was (an assertion, a comment)
# does not place and route the level again.
floorplan-fce_rx: synth-fce_rx
	$(call stage,floorplan-fce_rx,$(COMMON) flow/fce_rx/config.mk $(RX)/1_2_yosys.v $(RX)/1_2_yosys.sdc $(FLOORPLAN_HOOKS) $(RX_HOOKS),$(RX)/2_floorplan.odb,\
	  $(call ORFS,fce_rx) do-floorplan)

gpl-fce_rx: floorplan-fce_rx
	$(call stage,gpl-fce_rx,$(STAMPS)/floorplan-fce_rx $(GPL_HOOKS),$(RX)/3_3_place_gp.odb,\
	  $(call ORFS,fce_rx) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-fce_rx: gpl-fce_rx
	$(call stage,place-fce_rx,$(STAMPS)/gpl-fce_rx,$(RX)/3_place.odb,\
	  $(call ORFS,fce_rx) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts-fce_rx: place-fce_rx
	$(call stage,cts-fce_rx,$(STAMPS)/place-fce_rx flow/pre_cts.tcl flow/post_cts.tcl flow/clock_leaves.tcl flow/scan_insert.tcl flow/macro_clock_lead.tcl,$(RX)/4_cts.odb,\
	  $(call ORFS,fce_rx) do-cts)

route-fce_rx: cts-fce_rx
	$(call stage,route-fce_rx,$(STAMPS)/cts-fce_rx flow/fce_rx/pre_global_route.tcl flow/post_global_route.tcl,$(RX)/5_route.odb,\
	  $(call ORFS,fce_rx) do-route)

finish-fce_rx: route-fce_rx
	$(call stage,finish-fce_rx,$(STAMPS)/route-fce_rx flow/pre_final_report.tcl,$(RX)/6_final.odb $(RX)/6_final.gds,\
	  $(call ORFS,fce_rx) do-finish do-gds)

# Write the views from the routed block, or from an earlier stage with
# ABSTRACT_STAGE=4_cts or 3_place so that the top can start before the block
# is routed.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_FROM = $(if $(filter 6_final,$(ABSTRACT_STAGE)),finish-fce_rx,$(if $(filter 4_cts,$(ABSTRACT_STAGE)),cts-fce_rx,place-fce_rx))
abstract-fce_rx: $(ABSTRACT_FROM)
	$(call stage,abstract-fce_rx,$(STAMPS)/$(ABSTRACT_FROM) flow/abstract.tcl,$(RX)/fce_rx.lef $(RX)/fce_rx_slow.lib $(RX)/fce_rx_typical.lib $(RX)/fce_rx_fast.lib,\
	  for corner in slow typical fast; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(call ORFS,fce_rx) \
	      RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	  done)

# ---------------------------------------------------------------------------
# top level

TOP = $(call RESULTS,fce_top)
TOP_HOOKS = $(addprefix flow/fce_top/,floorplan.mk floorplan.tcl macro_place.tcl pins.tcl pdn.tcl)

.PHONY: synth-fce_top floorplan-fce_top gpl-fce_top place-fce_top cts-fce_top route-fce_top finish-fce_top
synth-fce_top: kit
	$(call stage,synth-fce_top,$(COMMON) $(TOP_RTL) design.json flow/fce_top/config.mk constraints/fce_top/func.sdc,$(TOP)/1_2_yosys.v,\
	  $(call ORFS,fce_top,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys)

floorplan-fce_top: synth-fce_top abstract-fce_rx
	$(call stage,floorplan-fce_top,$(COMMON) flow/fce_top/config.mk $(TOP)/1_2_yosys.v $(TOP)/1_2_yosys.sdc $(STAMPS)/abstract-fce_rx $(FLOORPLAN_HOOKS) $(TOP_HOOKS),$(TOP)/2_floorplan.odb,\
	  $(call ORFS,fce_top) do-1_synth do-floorplan)

gpl-fce_top: floorplan-fce_top
	$(call stage,gpl-fce_top,$(STAMPS)/floorplan-fce_top $(GPL_HOOKS) flow/fce_top/post_global_place.tcl,$(TOP)/3_3_place_gp.odb,\
	  $(call ORFS,fce_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-fce_top: gpl-fce_top
	$(call stage,place-fce_top,$(STAMPS)/gpl-fce_top,$(TOP)/3_place.odb,\
	  $(call ORFS,fce_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts-fce_top: place-fce_top
	$(call stage,cts-fce_top,$(STAMPS)/place-fce_top flow/pre_cts.tcl flow/fce_top/post_cts.tcl flow/trunk_registers.tcl flow/clock_gate_taps.tcl flow/scan_insert.tcl flow/macro_clock_lead.tcl,$(TOP)/4_cts.odb,\
	  $(call ORFS,fce_top) do-cts)

route-fce_top: cts-fce_top
	$(call stage,route-fce_top,$(STAMPS)/cts-fce_top flow/fce_top/pre_global_route.tcl flow/post_global_route.tcl,$(TOP)/5_route.odb,\
	  $(call ORFS,fce_top) do-route)

finish-fce_top: route-fce_top
	$(call stage,finish-fce_top,$(STAMPS)/route-fce_top flow/pre_final_report.tcl,$(TOP)/6_final.odb $(TOP)/6_final.gds,\
	  $(call ORFS,fce_top) do-finish do-gds)

# ---------------------------------------------------------------------------
# hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels

HANDOFF = build/handoff
HANDOFF_SIGNOFF = build/signoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = scripts/handoff.py scripts/flat_timing.py flow/handoff_sdc.tcl flow/handoff_check.tcl

# timing sessions at a time, and threads of each
HANDOFF_JOBS = 2
HANDOFF_THREADS = 2

# The top's LEF and timing views, written one corner a session as the
# partition's are, from release 1.3's database. That is the ECO's final one
# in flow variant eco (ECO_FLOW and ECO_RESULTS are set with the ECO's
# targets at the end of this file). The top's typical libraries leave out
# the partition's view, so the run adds it.
.PHONY: abstract-fce_top_eco handoff handoff-fce_rx handoff-fce_top
abstract-fce_top_eco: finish-fce_top_eco abstract-fce_rx
	$(call stage,abstract-fce_top_eco,$(STAMPS)/finish-fce_top_eco $(STAMPS)/abstract-fce_rx flow/abstract.tcl,$(ECO_RESULTS)/fce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_RESULTS)/fce_top_$(corner).lib),\
	  for corner in $(HANDOFF_CORNERS); do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final $(ECO_FLOW) NUM_CORES=$(HANDOFF_THREADS) \
	      TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(KIT_MACRO_LIBS) $$(FCE_RX_VIEWS)/fce_rx_typical.lib' \
	      RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	  done)

# every file that a level hands off
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

# the report of sign-off configuration $(1) and the constraints that it
# timed at each mode and corner
HANDOFF_TIMED = $(HANDOFF_SIGNOFF)/$(1)/report.json \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/effective.sdc))

# level $(1), signed off by configuration $(2)
HANDOFF_SIGNED_OFF = for file in $(call HANDOFF_TIMED,$(2)); do \
  [[ -f $$file ]] || { echo "handoff-$(1): FAIL, no $$file, so run signoff on signoff/$(2).toml first"; exit 1; }; done

# Copy the level's routed views from results folder $(2), then write its
# SDCs from those that sign-off configuration $(3) timed and check every
# view against that run. The kit has one set of extraction rules, so one
# parasitics file stands for every corner.
HANDOFF_LEVEL = rm -rf $(HANDOFF)/$(1) $(HANDOFF)/MANIFEST.txt $(HANDOFF)/SHA256SUMS; mkdir -p $(HANDOFF)/$(1); \
  cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds; \
  cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v; \
  cp $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/; \
  cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_slow.spef; \
  ln $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_typical.spef; \
  ln $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef; \
  python3 scripts/handoff.py $(1) --config $(3) --out $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS)

# The partition's views go to the hand-off from its routed database alone.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
  ifneq ($(ABSTRACT_STAGE),6_final)
    $(error handoff: the partition's views must come from 6_final, not $(ABSTRACT_STAGE))
  endif
endif

# Release 1.4's views: the partition's come from its ECO's database and
# sign-off run, the top's from release 1.3's ECO'd database finished again
# with them. Each level's views keep the level's file names.
handoff-fce_rx: abstract-fce_rx_eco
	@$(call HANDOFF_SIGNED_OFF,fce_rx,fce_rx_eco)
	$(call stage,handoff-fce_rx,$(STAMPS)/finish-fce_rx_eco $(STAMPS)/abstract-fce_rx_eco $(call HANDOFF_TIMED,fce_rx_eco) $(HANDOFF_SCRIPTS),$(call HANDOFF_VIEWS,fce_rx),\
	  $(call HANDOFF_LEVEL,fce_rx,$(RX_ECO),fce_rx_eco))

handoff-fce_top: abstract-fce_top_eco2 handoff-fce_rx
	@$(call HANDOFF_SIGNED_OFF,fce_top,fce_top_eco2)
	$(call stage,handoff-fce_top,$(STAMPS)/finish-fce_top_eco2 $(STAMPS)/abstract-fce_top_eco2 $(STAMPS)/handoff-fce_rx $(call HANDOFF_TIMED,fce_top_eco2) $(HANDOFF_SCRIPTS),$(call HANDOFF_VIEWS,fce_top),\
	  $(call HANDOFF_LEVEL,fce_top,$(TOP_ECO2),fce_top_eco2))

# name each view with the stage and run that wrote it
handoff: handoff-fce_rx handoff-fce_top
	python3 scripts/handoff_manifest.py fce_rx fce_top --eco fce_rx=eco/restart.tcl --base-release 1.2 \
	  --copied fce_top=fce_top_eco2:eco-fce_top \
	  --out $(HANDOFF) --stamps $(STAMPS) --signoff $(HANDOFF_SIGNOFF)
	@echo "handoff: views in $(HANDOFF)"

# ---------------------------------------------------------------------------
# cell counts at three transform lengths

SIZE_POINTS = 256 512 1024
SIZE_WORK = build/size

.PHONY: size $(addprefix size-,$(SIZE_POINTS))
size: $(addprefix size-,$(SIZE_POINTS))
	python3 flow/synth/count_cells.py --work $(SIZE_WORK) --points $(SIZE_POINTS) \
	  --command "make size" --output runs/size.rst

# Synthesise both levels from a copy of the RTL whose package constant is
# overridden. Each level runs in its own flow variant. The rotators' twiddle
# tables grow with the length, so the longest one is let through as logic.
SIZE_MEMORY_BITS_1024 = SYNTH_MEMORY_MAX_BITS=16384
$(addprefix size-,$(SIZE_POINTS)): size-%: kit
	$(call stage,size-$*,$(COMMON) $(RTL) flow/fce_rx/config.mk flow/fce_top/config.mk,\
	  $(SIZE_WORK)/results/asap7/fce_rx/points$*/1_2_yosys.v $(SIZE_WORK)/results/asap7/fce_top/points$*/1_2_yosys.v,\
	  rm -rf $(SIZE_WORK)/rtl$*; mkdir -p $(SIZE_WORK)/rtl$*; cp $(RTL) $(SIZE_WORK)/rtl$*/; \
	  sed -i -E 's/(localparam int POINTS = )[0-9]+;/\1$*;/' $(SIZE_WORK)/rtl$*/fce_pkg.sv; \
	  grep -q 'localparam int POINTS = $*;' $(SIZE_WORK)/rtl$*/fce_pkg.sv; \
	  for level in fce_rx fce_top; do \
	    $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk \
	      WORK_HOME=$(abspath $(SIZE_WORK)) FLOW_VARIANT=points$* RTL_DIR=$(abspath $(SIZE_WORK))/rtl$* \
	      DONT_USE_CELLS='$(SYNTH_DONT_USE)'$(if $(SIZE_MEMORY_BITS_$*), $(SIZE_MEMORY_BITS_$*)) do-yosys-canonicalize do-yosys; \
	  done)

# ---------------------------------------------------------------------------
# tests and checks

LEVELS = fce_rx fce_top
RX_PLACED = $(RX)/3_3_place_gp.odb

.PHONY: test bench model-test unit-test mutants coverage check-placed early-fce_rx early-fce_top check-floorplan check-withdrawn ci signoff

# the bench on both levels and on the patched sources of releases 1.3 and 1.4, the model's
# own test and the unit tests
test: bench bench-eco model-test unit-test

bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench; done

model-test:
	python3 model/test_model.py

# every unit test under tests/unit, each a script run_*.py
unit-test:
	@scripts=$$(ls tests/unit/*/run_*.py 2>/dev/null || true); \
	if [[ -z $$scripts ]]; then echo "unit-test: none under tests/unit"; exit 0; fi; \
	failed=0; \
	for script in $$scripts; do \
	  echo "unit-test: $$script"; \
	  python3 $$script || { echo "unit-test: FAIL $$script"; failed=1; }; \
	done; \
	exit $$failed

# each level in its own folder, so that the bench can run beside it
mutants:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only mutants --out build/mutants/$$level; done

# line and branch coverage of all runs, each level in its own folder
coverage:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only coverage --out build/coverage/$$level; done

# the placed partition against the flow's own faults
check-placed: gpl-fce_rx
	CHECK_ODB=$(abspath $(RX_PLACED)) CHECK_SDC=$(CURDIR)/constraints/fce_rx/func.sdc \
	  $(call ORFS,fce_rx) RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run

early-fce_rx: gpl-fce_rx
	signoff run signoff/fce_rx.toml --early $(RX_PLACED)

early-fce_top: synth-fce_top
	signoff run signoff/fce_top.toml --early $(TOP)/1_2_yosys.v

# The floorplan and scan targets on the placed and stitched partition
check-floorplan: gpl-fce_rx
	python3 scripts/check_floorplan.py fce_rx $(RX_PLACED)

check-withdrawn: gpl-fce_rx synth-fce_top
	scripts/check_withdrawn_macro.sh $(RX)/1_2_yosys.v $(RX_PLACED) $(TOP)/1_2_yosys.v

# Run each part of CI, time it and give a summary. The tests, coverage, the
# mutants and the top's synthesis run beside the partition's flow, and their
# logs are shown when they end. A part that fails fails the whole after the
# rest have run.
# CI_MUTANTS=1 adds the mutants.
# Each part that runs in the background writes its exit status to a file,
# and a missing file fails the part. The status of wait alone is not kept:
# the machine's process numbers wrap at 32,768, and once bash has forked a
# new child with a finished part's number, wait on that number answers
# 127. That failed the mutants in one CI run whose log shows both runs
# passing and no error from make.
ci: kit
	@mkdir -p build/ci; rm -f build/ci/*.status; passed=0; failed=0; summary=""; ci_start=$$(date +%s); \
	declare -A job began; \
	record() { summary+="$$(printf '%-18s %-5s %5d s' $$1 $$2 $$3)\n"; \
	  if [[ $$2 == pass ]]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	run() { local start=$$(date +%s) verdict=pass; \
	  $(MAKE) --no-print-directory $$1 || verdict=FAIL; record $$1 $$verdict $$(( $$(date +%s) - start )); }; \
	finish() { wait $${job[$$1]} || true; local verdict=FAIL; \
	  [[ -f build/ci/$$1.status && $$(cat build/ci/$$1.status) == 0 ]] && verdict=pass; \
	  echo "ci: $$1, log of the run beside the flow"; cat build/ci/$$1.log; \
	  record $$1 $$verdict $$(( $$(date +%s) - $${began[$$1]} )); }; \
	for part in test synth-fce_top coverage $(if $(filter 1,$(CI_MUTANTS)),mutants); do \
	  began[$$part]=$$(date +%s); \
	  { status=0; $(MAKE) --no-print-directory $$part >build/ci/$$part.log 2>&1 || status=$$?; \
	    echo $$status >build/ci/$$part.status; } & job[$$part]=$$!; \
	done; \
	for part in check-placed early-fce_rx check-floorplan; do run $$part; done; \
	finish synth-fce_top; \
	for part in early-fce_top check-withdrawn; do run $$part; done; \
	finish test; \
	finish coverage; \
	$(if $(filter 1,$(CI_MUTANTS)),finish mutants;) \
	echo "ci: parts, $$(( $$(date +%s) - ci_start )) s in all"; printf "$$summary"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# Rebuild both levels to GDS, run the sign-off command on each and then the
# project's own checks: the targets that the command does not measure, the
# scan flush at both levels, flat timing and the four-state reset run. Every
# part runs, and the target fails if any part failed. With make -j2, the
# partition's sign-off run goes beside the top's flow, which needs only the
# partition's views; the top's run comes after the partition's, whose report
# its levels check reads.
# Flat timing reads the constraints that the top's sign-off run wrote, so
# that its port budgets count from the same register, and then the
# partitions' own crossing bounds.
# make signoff is the run after a change, so it writes the main figures to
# runs/signoff.csv for the record check (commit the file); SIGNOFF_RECORD=
# compares them with the committed ones instead.
SIGNOFF_RECORD ?= --record
FLAT_SDC = --budgets-from build/signoff/$(RELEASE_TOP) --add-sdc func=constraints/fce_top/flat.sdc --add-sdc shift=constraints/fce_top/flat.sdc
.PHONY: signoff-fce_rx signoff-fce_top
# A level's run that fails lets the rest go on. The verdict is then read from
# the report that the command wrote last, which it empties at every start, so
# that no earlier run's state can decide it.
signoff-fce_rx: finish-fce_rx abstract-fce_rx
	-signoff run signoff/fce_rx.toml $(SIGNOFF_RECORD)

signoff-fce_top: finish-fce_top signoff-fce_rx
	-signoff run signoff/fce_top.toml $(SIGNOFF_RECORD)

signoff: signoff-fce_top_eco2
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for level in $(RELEASE_RX) $(RELEASE_TOP); do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$level/report.json 2>/dev/null || echo "missing (no report)"); \
	  echo "signoff: $$level reads SIGNOFF $$verdict"; \
	  [[ $$verdict == PASS ]] || status=1; \
	done; \
	exit $$status

# The project's own checks on the final layouts and the sign-off runs'
# output. Release 1.4 signs off the ECO'd partition and release 1.3's top
# with it, so the checks read those results and sign-off runs, and the
# four-state run the release 1.4 RTL.
RELEASE_RX = fce_rx_eco
RELEASE_RX_RESULTS = $(RX_ECO)
RELEASE_TOP = fce_top_eco2
RELEASE_TOP_RESULTS = $(TOP_ECO2)
RELEASE_RTL = $(ECO2_COPY)/rtl

.PHONY: own-checks check-targets scan-flush flat-timing xcheck check-base
own-checks:
	@status=0; \
	for part in check-base check-targets scan-flush flat-timing xcheck; do \
	  $(MAKE) --no-print-directory $$part || { echo "own-checks: $$part FAILED"; status=1; }; \
	done; \
	exit $$status

check-targets:
	python3 scripts/check_targets.py --partition-odb $(RELEASE_RX_RESULTS)/6_final.odb --partition-signoff build/signoff/$(RELEASE_RX) \
	  --top-odb $(RELEASE_TOP_RESULTS)/6_final.odb --top-signoff build/signoff/$(RELEASE_TOP)

# The base that the ECO edits is release 1.2's layout, rebuilt: its DEF and
# netlist must equal those of run routed-10 byte for byte.
check-base:
	grep -v '^#' eco/release_1.2.sha256 | (cd $(FLOW_WORK)/results/asap7 && sha256sum --check --strict)

flat-timing:
	python3 scripts/flat_timing.py $(RELEASE_TOP) $(FLAT_SDC)

# Count each level's hold buffers by path class, with their power, from the
# final database, or from another stage's with HOLD_STAGE=4_cts (written
# beside the final report, under the stage's name). The stage's SPEF is read
# where the flow wrote one. A database without hold buffers gives a table
# without rows, and a level whose database is missing fails. Each level's
# final database is the released one (RELEASE_RX_RESULTS, RELEASE_TOP_RESULTS).
HOLD_STAGE ?= 6_final
HOLD_REPORT = build/reports/$(1)/hold_buffers$(if $(filter-out 6_final,$(HOLD_STAGE)),_$(HOLD_STAGE))
HOLD_RESULTS = $(abspath $(if $(filter 6_final,$(HOLD_STAGE)),$(if $(filter fce_top,$(1)),$(RELEASE_TOP_RESULTS),$(RELEASE_RX_RESULTS)),$(call RESULTS,$(1))))
.PHONY: hold-buffers
hold-buffers:
	@status=0; \
	for level in $(LEVELS); do \
	  results=$$([[ $$level == fce_top ]] && echo $(call HOLD_RESULTS,fce_top) || echo $(call HOLD_RESULTS,fce_rx)); \
	  spef=$$results/$(HOLD_STAGE).spef; [[ -f $$spef ]] || spef=; \
	  HOLD_LEVEL=$$level HOLD_ODB=$$results/$(HOLD_STAGE).odb HOLD_SPEF=$$spef \
	  HOLD_OUT=$(CURDIR)/$(call HOLD_REPORT,$$level) \
	    $(call ORFS,$$level) NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl \
	    RUN_LOG_NAME_STEM=hold_buffers_$(HOLD_STAGE) run || { echo "hold-buffers: $$level FAILED"; status=1; }; \
	done; \
	exit $$status

# Each level's hold buffers by the cause of their endpoints' need: the hold
# slack without them, and the skew, library hold, port budget and data delay
# behind it, from the same stage as hold-buffers
HOLD_NEED_REPORT = build/reports/$(1)/hold_need$(if $(filter-out 6_final,$(HOLD_STAGE)),_$(HOLD_STAGE))
.PHONY: hold-need
hold-need:
	@status=0; \
	for level in $(LEVELS); do \
	  results=$(abspath $(call RESULTS,$$level)); \
	  spef=$$results/$(HOLD_STAGE).spef; [[ -f $$spef ]] || spef=; \
	  HOLD_LEVEL=$$level HOLD_ODB=$$results/$(HOLD_STAGE).odb HOLD_SPEF=$$spef \
	  HOLD_OUT=$(CURDIR)/$(call HOLD_NEED_REPORT,$$level) \
	    $(call ORFS,$$level) NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/hold_need.tcl \
	    RUN_LOG_NAME_STEM=hold_need_$(HOLD_STAGE) run || { echo "hold-need: $$level FAILED"; status=1; }; \
	done; \
	exit $$status

# Hold slack of each level from its global-route estimate to its extracted
# layout, the measure behind the flow's hold margins, over the endpoints
# within 10 ps of release 1.1's margin after global routing (15 ps in the
# partition, 30 ps at the top)
GAP_BELOW_fce_rx = 25
GAP_BELOW_fce_top = 40
.PHONY: hold-gap
hold-gap:
	@status=0; \
	for level in $(LEVELS); do \
	  below=$$([[ $$level == fce_rx ]] && echo $(GAP_BELOW_fce_rx) || echo $(GAP_BELOW_fce_top)); \
	  GAP_RESULTS=$(abspath $(call RESULTS,$$level)) GAP_BELOW=$$below \
	  GAP_OUT=$(CURDIR)/build/reports/$$level/hold_gap.tsv \
	    $(call ORFS,$$level) NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/hold_gap.tcl \
	    RUN_LOG_NAME_STEM=hold_gap run || { echo "hold-gap: $$level FAILED"; status=1; }; \
	done; \
	exit $$status

# Each partition port's earliest arrival or latest hold requirement against
# the partition's reference register, from flat timing of the routed levels
# at the fast corner, the measure behind the partition's minimum budgets
.PHONY: port-budgets
port-budgets:
	libraries=$$($(call ORFS,fce_top) -s print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: *//'); \
	[[ -n $$libraries ]] || { echo "port-budgets: FAIL, no fast libraries"; exit 1; }; \
	BUDGET_LIBERTY="$$libraries" BUDGET_TOP_NETLIST=$(TOP)/6_final.v BUDGET_BLOCK_NETLIST=$(RX)/6_final.v \
	BUDGET_TOP_SPEF=$(TOP)/6_final.spef BUDGET_BLOCK_SPEF=$(RX)/6_final.spef \
	BUDGET_SDC=constraints/fce_top/func.sdc BUDGET_ROOT=$(CURDIR) BUDGET_OUT=build/reports/port_budgets.tsv \
	  sta -no_splash -threads 2 -exit scripts/port_budgets.tcl

# Flush every chain of both levels, then cut the partition's core chain and
# expect the flush to fail on it alone.
scan-flush:
	tests/scan/run_flush.py $(RELEASE_RX_RESULTS)/6_final.v $(RELEASE_RX_RESULTS)/scan_chains.txt
	tests/scan/run_flush.py $(RELEASE_TOP_RESULTS)/6_final.v $(RELEASE_TOP_RESULTS)/scan_chains.txt --partition $(RELEASE_RX_RESULTS)/6_final.v $(RELEASE_RX_RESULTS)/scan_chains.txt
	tests/scan/run_flush.py $(RELEASE_RX_RESULTS)/6_final.v $(RELEASE_RX_RESULTS)/scan_chains.txt --cut 0

xcheck: eco2-sources
	XCHECK_RTL=$(RELEASE_RTL) tests/xcheck/run_xcheck.sh

# release 1.3, an ECO on release 1.2
include eco/sources.mk

# The ECO's own flow variant of the top. Synthesis of the patched RTL gives
# the netlist that equivalence compares the ECO's layout with. The ECO
# script edits release 1.2's routed database, rebuilt above, and the flow's
# final report and GDS steps then run on its result.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/fce_top/eco
ECO_FLOW = $(call ORFS,fce_top) FLOW_VARIANT=eco

# Sinks of the parser's worst output-gate leaf that lie over 10 um from its
# driver move to the copy, new cells stay 1 um clear of the two leaves, and
# each new cell is placed within 20 um of the cell it takes over from.
ECO_SETTINGS = FCE_ECO_SPLIT_REACH=10 FCE_ECO_LEAF_MARGIN=1 FCE_ECO_PLACE_REACH=20

.PHONY: synth-fce_top_eco eco-fce_top finish-fce_top_eco
synth-fce_top_eco: kit eco-sources
	$(call stage,synth-fce_top_eco,$(COMMON) $(STAMPS)/eco-sources design.json flow/fce_top/config.mk constraints/fce_top/func.sdc,$(ECO_RESULTS)/1_2_yosys.v,\
	  $(call ORFS,fce_top,$(SYNTH_DONT_USE)) FLOW_VARIANT=eco RTL_DIR=$(abspath $(ECO_COPY))/rtl do-yosys-canonicalize do-yosys)

eco-fce_top: finish-fce_top
	$(call stage,eco-fce_top,$(STAMPS)/finish-fce_top eco/multicast.tcl,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/scan_chains.txt,\
	  rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_*.odb; \
	  $(ECO_FLOW) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/eco/multicast.tcl RUN_LOG_NAME_STEM=eco run)

finish-fce_top_eco: eco-fce_top
	$(call stage,finish-fce_top_eco,$(STAMPS)/eco-fce_top flow/pre_final_report.tcl eco/report.tcl,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds,\
	  $(ECO_FLOW) do-6_report do-gds; \
	  for corner in slow typical fast; do \
	    ECO_REPORT_CORNER=$$corner $(ECO_FLOW) \
	      TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(KIT_MACRO_LIBS) $$(FCE_RX_VIEWS)/fce_rx_typical.lib' \
	      RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=eco_report_$$corner run || exit 1; \
	  done)

# The ECO'd top's sign-off run, beside the partition's as the base top's is
.PHONY: signoff-fce_top_eco
signoff-fce_top_eco: finish-fce_top_eco synth-fce_top_eco eco-sources signoff-fce_rx
	-signoff run signoff/fce_top_eco.toml $(SIGNOFF_RECORD)

# ---------------------------------------------------------------------------
# release 1.4, an ECO on the partition: the output FIFO's reset crossing

# The partition's own flow variant. The ECO script edits release 1.2's
# routed partition, which release 1.3 kept, and the flow's final report and
# GDS steps then run on its result. Each new cell is placed within 20 um of
# the cell that it serves, and the whole partition is routed again (run
# record *ECO 2 on the routed partition (eco-2)*).
RX_ECO = $(FLOW_WORK)/results/asap7/fce_rx/eco
RX_ECO_FLOW = $(call ORFS,fce_rx) FLOW_VARIANT=eco
RX_ECO_SETTINGS = FCE_ECO_PLACE_REACH=20

.PHONY: synth-fce_rx_eco eco-fce_rx eco-timing-fce_rx finish-fce_rx_eco abstract-fce_rx_eco signoff-fce_rx_eco
synth-fce_rx_eco: kit eco2-sources
	$(call stage,synth-fce_rx_eco,$(COMMON) $(STAMPS)/eco2-sources designs/fce_rx.json flow/fce_rx/config.mk constraints/fce_rx/func.sdc,$(RX_ECO)/1_2_yosys.v,\
	  $(call ORFS,fce_rx,$(SYNTH_DONT_USE)) FLOW_VARIANT=eco RTL_DIR=$(abspath $(ECO2_COPY))/rtl do-yosys-canonicalize do-yosys)

eco-fce_rx: finish-fce_rx
	$(call stage,eco-fce_rx,$(STAMPS)/finish-fce_rx eco/restart.tcl,$(RX_ECO)/eco_4_route.odb $(RX_ECO)/6_1_fill.sdc $(RX_ECO)/6_final.sdc $(RX_ECO)/scan_chains.txt,\
	  rm -f $(RX_ECO)/6_1_fill.odb $(RX_ECO)/eco_*.odb; \
	  $(RX_ECO_FLOW) $(RX_ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/eco/restart.tcl RUN_LOG_NAME_STEM=eco run)

# The ECO routes the whole partition again, so its parasitics are new, and
# this step mends setup on the routed database by threshold-voltage swaps
# alone, on the cells that the script names (eco/restart_timing.tcl).
eco-timing-fce_rx: eco-fce_rx
	$(call stage,eco-timing-fce_rx,$(STAMPS)/eco-fce_rx eco/restart_timing.tcl,$(RX_ECO)/6_1_fill.odb,\
	  rm -f $(RX_ECO)/6_1_fill.odb; \
	  $(RX_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/eco/restart_timing.tcl RUN_LOG_NAME_STEM=eco_timing run)

finish-fce_rx_eco: eco-timing-fce_rx
	$(call stage,finish-fce_rx_eco,$(STAMPS)/eco-timing-fce_rx flow/pre_final_report.tcl,$(RX_ECO)/6_final.odb $(RX_ECO)/6_final.v $(RX_ECO)/6_final.spef $(RX_ECO)/6_final.gds,\
	  $(RX_ECO_FLOW) do-6_report do-gds)

# the ECO'd partition's views, one corner a session, as release 1.2's
abstract-fce_rx_eco: finish-fce_rx_eco
	$(call stage,abstract-fce_rx_eco,$(STAMPS)/finish-fce_rx_eco flow/abstract.tcl,$(RX_ECO)/fce_rx.lef $(RX_ECO)/fce_rx_slow.lib $(RX_ECO)/fce_rx_typical.lib $(RX_ECO)/fce_rx_fast.lib,\
	  for corner in slow typical fast; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final $(RX_ECO_FLOW) \
	      RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	  done)

signoff-fce_rx_eco: finish-fce_rx_eco abstract-fce_rx_eco synth-fce_rx_eco eco2-sources
	-signoff run signoff/fce_rx_eco.toml $(SIGNOFF_RECORD)

# Release 1.4's top is release 1.3's routed top, unchanged, with the ECO'd
# partition's views: the partition keeps its pins, so the top's database is
# copied from flow variant eco, and the flow's final report and GDS steps run
# again in flow variant eco2 on the ECO'd partition's LEF, Liberty and GDS.
# The top's synthesis takes the partition as a black box, so its netlist
# from the release 1.4 sources equals release 1.3's.
TOP_ECO2 = $(FLOW_WORK)/results/asap7/fce_top/eco2
TOP_ECO2_FLOW = $(call ORFS,fce_top) FLOW_VARIANT=eco2 FCE_RX_VIEWS=$(abspath $(RX_ECO))

.PHONY: synth-fce_top_eco2 finish-fce_top_eco2 abstract-fce_top_eco2 signoff-fce_top_eco2
synth-fce_top_eco2: kit eco2-sources
	$(call stage,synth-fce_top_eco2,$(COMMON) $(STAMPS)/eco2-sources design.json flow/fce_top/config.mk constraints/fce_top/func.sdc,$(TOP_ECO2)/1_2_yosys.v,\
	  $(call ORFS,fce_top,$(SYNTH_DONT_USE)) FLOW_VARIANT=eco2 RTL_DIR=$(abspath $(ECO2_COPY))/rtl do-yosys-canonicalize do-yosys)

finish-fce_top_eco2: eco-fce_top abstract-fce_rx_eco
	$(call stage,finish-fce_top_eco2,$(STAMPS)/eco-fce_top $(STAMPS)/abstract-fce_rx_eco flow/pre_final_report.tcl,$(TOP_ECO2)/6_final.odb $(TOP_ECO2)/6_final.v $(TOP_ECO2)/6_final.spef $(TOP_ECO2)/6_final.gds,\
	  mkdir -p $(TOP_ECO2); \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/scan_chains.txt $(TOP_ECO2)/; \
	  $(TOP_ECO2_FLOW) do-6_report do-gds)

abstract-fce_top_eco2: finish-fce_top_eco2
	$(call stage,abstract-fce_top_eco2,$(STAMPS)/finish-fce_top_eco2 flow/abstract.tcl,$(TOP_ECO2)/fce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ECO2)/fce_top_$(corner).lib),\
	  for corner in $(HANDOFF_CORNERS); do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final $(TOP_ECO2_FLOW) NUM_CORES=$(HANDOFF_THREADS) \
	      TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(KIT_MACRO_LIBS) $$(FCE_RX_VIEWS)/fce_rx_typical.lib' \
	      RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	  done)

signoff-fce_top_eco2: finish-fce_top_eco2 synth-fce_top_eco2 eco2-sources signoff-fce_rx_eco
	-signoff run signoff/fce_top_eco2.toml $(SIGNOFF_RECORD)
