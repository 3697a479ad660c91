# Lesath-WSE build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := wse_top
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk

# content stamps
# A stamp holds one hash over a stage's input files and settings, and is rewritten only when that hash
# changes. Stages depend on their stamp, so they rerun when an input's content changes, not its date.
# Use in a recipe: $(call hash_stamp,STAMP,FILES,SETTINGS)
define hash_stamp
mkdir -p $(dir $(1)) && { echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new && \
{ cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }
endef

.PHONY: FORCE
FORCE:

# synthesis
# The RTL file list is written from design.json, which the bench and sign-off read too.
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/$(TOP).func.sdc

$(SYNTH_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); \
	  defines = d.get("defines") or []; \
	  defines = [f"{k}={v}" for k, v in defines.items()] if isinstance(defines, dict) else defines; \
	  print("\n".join([f"+incdir+{i}" for i in d.get("inc") or []] + [f"+define+{x}" for x in defines] + d["files"]))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/rtl.f FORCE
	@$(call hash_stamp,$@,$< $$(grep -v '^+' $<) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,$(THREADS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 40 $(SYNTH_DIR)/synth.log; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@touch $@

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# floorplan, power grid, placement, scan and the later stages
include flow/flow.mk
include flow/revb.mk
include flow/handoff.mk

# own checks: four-state reset check, scan shift simulation and the write-buffer bench
include scripts/verify.mk
include tb/cycles.mk
include tb/write_buffer.mk

# revision B copies, bench, synthesis and equivalence
include eco/revb.mk

.PHONY: all
all: synth $(FLOW_STAGES)

# test cases from the reference model
.PHONY: cases
cases:
	python3 model/gen_cases.py --out tests/cases

# testbench in Verilator, one run for each plusargs entry of design.json
# Kit cells and SRAMs that the RTL instantiates take their models from tb/models. A run passes on
# BENCH PASS as its last line, not counting the simulator's own closing lines, which start with a dash.
SIM_DIR := build/sim
SIM_MODELS := $(wildcard tb/models/*.v)
DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open("design.json")); \
  part = d["bench"] if sys.argv[1] == "bench" else d; value = part.get(sys.argv[2]) or []; \
  value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
  print("\n".join(map(str, value)) if isinstance(value, list) else value)'

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@timescale=$$($(DESIGN_FIELD) bench timescale); \
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(SIM_DIR)/obj -o bench \
	  $${timescale:+--timescale $$timescale} --top-module $$($(DESIGN_FIELD) bench top) \
	  $$($(DESIGN_FIELD) design inc | sed 's/^/+incdir+/') $$($(DESIGN_FIELD) bench inc | sed 's/^/+incdir+/') \
	  $$($(DESIGN_FIELD) design defines | sed 's/^/-D/') $$($(DESIGN_FIELD) bench defines | sed 's/^/-D/') \
	  $$($(DESIGN_FIELD) design files) $(SIM_MODELS) $$($(DESIGN_FIELD) bench files) > $(SIM_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(SIM_DIR)/build.log; echo "bench build failed, see $(SIM_DIR)/build.log"; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/obj/bench $$plusargs +period_ns=$$period > $(SIM_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    echo "pass $$name"; else echo "FAIL $$name, see $(SIM_DIR)/$$name.log"; failed=1; fi; \
	done < <($(DESIGN_FIELD) bench plusargs); \
	exit $$failed

# constraints and taps on the placed layout
.PHONY: early
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DEF) --out build/signoff/early

# core-clock paths over the cell-delay budget at ss on the placed layout
LONG_PATHS_LIMIT ?= 7.0
.PHONY: long-paths
long-paths: $(PLACE_DB)
	@mkdir -p build/long-paths
	@LONG_PATHS_DB=$(PLACE_DB) LONG_PATHS_LIMIT=$(LONG_PATHS_LIMIT) $(PNR) scripts/long_paths.tcl > build/long-paths/long-paths.log 2>&1 || \
	  { tail -n 5 build/long-paths/long-paths.log; echo "FAIL long-paths, see build/long-paths/long-paths.log"; exit 1; }
	@sed -n '/^Long paths/,$$p' build/long-paths/long-paths.log | tee build/long-paths/report.txt | head -n 40

# floorplan and scan targets on the placed layout
.PHONY: check
check: $(FLOW_CHECK)

# The flow runs at full size through detailed routing. It stops on overflow, an illegal macro or an
# unconnected supply, and here on a router violation or an unrouted net. Slack is printed in the
# summary for comparison with signoff/pending.
.PHONY: ci
ci:
	rm -f build/stage_times.txt
	$(MAKE) wb-bench wb-bench-fault
	$(MAKE) reset-crossings reset-crossings-fault
	$(MAKE) -j 2 --output-sync=target ci-function final
	$(MAKE) early
	$(MAKE) check
	$(MAKE) feed-points feed-points-fault
	$(MAKE) xcheck xcheck-fault
	$(MAKE) scan-sim scan-sim-fault SCAN_DEF=$(FINAL_DEF)
	$(MAKE) equiv equiv-fault
	$(MAKE) revb-rtl revb-synth
	$(MAKE) revb-eco revb-gds revb-xor
	$(MAKE) revb-equiv
	@echo "stage times (s):"; cat build/stage_times.txt
	@cat $(FINAL_SUMMARY)
	python3 scripts/ci_gate.py $(FINAL_SUMMARY) signoff/pending
	@if python3 scripts/ci_gate.py tests/cases/ci_gate/negative_slack.summary tests/cases/ci_gate/empty.pending \
	  > build/ci_gate_fault.log; then echo "FAIL: the CI gate passed a negative slack"; exit 1; \
	  else echo "pass: the CI gate fails on a negative slack that is not listed"; fi

# The function checks need no layout, so CI runs them beside the layout
# stages, with half the threads
.PHONY: ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

CI_FUNCTION_THREADS ?= 4

# SIGNOFF_ARGS passes options to the whole run, such as --record after a change that moves its figures
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: all
	$(MAKE) check
	$(MAKE) feed-points feed-points-fault
	$(MAKE) xcheck xcheck-fault
	$(MAKE) reset-crossings reset-crossings-fault
	$(MAKE) scan-sim scan-sim-fault SCAN_DEF=$(FINAL_DEF)
	$(MAKE) equiv
	$(MAKE) skew skew-fault
	$(MAKE) spares spares-fault
	$(MAKE) clock-slew clock-slew-fault
	python3 scripts/ci_gate.py $(FINAL_SUMMARY) signoff/pending
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) signoff-revb

# revision B: the metal-only ECO on the routed revision A, its own checks, and
# the sign-off run of its configuration
REVB_SIGNOFF_CONFIG := signoff/$(TOP)_revb.toml

.PHONY: signoff-revb
signoff-revb: all
	$(MAKE) revb-rtl revb-synth
	$(MAKE) revb-eco revb-gds
	$(MAKE) revb-xor revb-xor-fault
	$(MAKE) revb-equiv
	$(MAKE) revb-timing
	$(MAKE) spare-map
	signoff run $(REVB_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: tools-check
tools-check:
	@$(TOOL_VERSIONS)

.PHONY: clean
clean:
	rm -rf build/*
