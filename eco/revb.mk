# Revision B: patched RTL and bench copies, their bench, synthesis and equivalence

REVB_DIR := build/revb
REVB_DESIGN := $(REVB_DIR)/design.json
REVB_CASES := $(REVB_DIR)/cases/README.rst
REVB_PATCHES := $(sort $(wildcard eco/*.patch))
REVB_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.f)

# RTL and bench copies
# The patches go onto fresh copies of rtl/ and tb/ with no fuzz, so a patch
# that no longer fits fails here instead of landing on the wrong line.
$(REVB_DESIGN): design.json $(REVB_SOURCES) $(REVB_PATCHES) eco/revb.mk
	@rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb
	@mkdir -p $(REVB_DIR)
	@cp -r rtl tb $(REVB_DIR)/
	@for patch in $(REVB_PATCHES); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(REVB_DIR) < $$patch || \
	  { echo "FAIL: $$patch does not apply to the revision A sources"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  copy = lambda files: [sys.argv[1] + "/" + f if f.startswith(("rtl/", "tb/")) else f for f in files]; \
	  d["files"] = copy(d["files"]); d["bench"]["files"] = copy(d["bench"]["files"]); \
	  d["bench"]["data"] = [sys.argv[1] + "/cases"]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(REVB_DIR)
	@echo "revision B sources in $(REVB_DIR), patched by $(notdir $(REVB_PATCHES))"

# revision B cases, expected outputs from the model's revision b
$(REVB_CASES): model/wse_model.py model/gen_cases.py eco/revb_cases.py $(wildcard tests/cases/*.in.hex)
	@python3 eco/revb_cases.py --out $(REVB_DIR)/cases

.PHONY: revb-rtl
revb-rtl: $(REVB_DESIGN) $(REVB_CASES)

# bench on revision B, as make sim runs it
REVB_SIM_DIR := $(REVB_DIR)/sim
REVB_SIM_JOBS ?= $(THREADS)
REVB_FIELD = python3 -c 'import json, sys; d = json.load(open("$(REVB_DESIGN)")); \
  part = d["bench"] if sys.argv[1] == "bench" else d; value = part.get(sys.argv[2]) or []; \
  value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
  print("\n".join(map(str, value)) if isinstance(value, list) else value)'

.PHONY: revb-sim
revb-sim: revb-rtl
	@mkdir -p $(REVB_SIM_DIR)
	@timescale=$$($(REVB_FIELD) bench timescale); \
	verilator --binary --timing -Wno-fatal -j $(REVB_SIM_JOBS) --Mdir $(REVB_SIM_DIR)/obj -o bench \
	  $${timescale:+--timescale $$timescale} --top-module $$($(REVB_FIELD) bench top) \
	  $$($(REVB_FIELD) design inc | sed 's/^/+incdir+/') $$($(REVB_FIELD) bench inc | sed 's/^/+incdir+/') \
	  $$($(REVB_FIELD) design defines | sed 's/^/-D/') $$($(REVB_FIELD) bench defines | sed 's/^/-D/') \
	  $$($(REVB_FIELD) design files) $(SIM_MODELS) $$($(REVB_FIELD) bench files) > $(REVB_SIM_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(REVB_SIM_DIR)/build.log; echo "bench build failed, see $(REVB_SIM_DIR)/build.log"; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("$(REVB_DESIGN)"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  $(REVB_SIM_DIR)/obj/bench $$plusargs +period_ns=$$period > $(REVB_SIM_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(REVB_SIM_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	    ! grep -q 'BENCH FAIL' $(REVB_SIM_DIR)/$$name.log; then \
	    echo "pass $$name $$(grep -h '^FIGURE' $(REVB_SIM_DIR)/$$name.log | tr '\n' ' ')"; \
	  else echo "FAIL $$name, see $(REVB_SIM_DIR)/$$name.log"; failed=1; fi; \
	done < <($(REVB_FIELD) bench plusargs); \
	exit $$failed

# synthesis of revision B, with the script, constraints and threads of make synth
REVB_SYNTH_DIR := $(REVB_DIR)/synth

$(REVB_SYNTH_DIR)/rtl.f: $(REVB_DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(REVB_DESIGN)")); \
	  defines = d.get("defines") or []; \
	  defines = [f"{k}={v}" for k, v in defines.items()] if isinstance(defines, dict) else defines; \
	  print("\n".join([f"+incdir+{i}" for i in d.get("inc") or []] + [f"+define+{x}" for x in defines] + d["files"]))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(REVB_SYNTH_DIR)/inputs.sha256: $(REVB_SYNTH_DIR)/rtl.f FORCE
	@$(call hash_stamp,$@,$< $$(grep -v '^+' $<) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,$(THREADS))

$(REVB_SYNTH_DIR)/$(TOP).v: $(REVB_SYNTH_DIR)/inputs.sha256
	@rm -rf $(REVB_SYNTH_DIR)/stages
	@$(SYNTH) $(REVB_SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(REVB_SYNTH_DIR) $(THREADS) > $(REVB_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 40 $(REVB_SYNTH_DIR)/synth.log; echo "synthesis failed, see $(REVB_SYNTH_DIR)/synth.log"; exit 1; }
	@touch $@

.PHONY: revb-synth
revb-synth: $(REVB_SYNTH_DIR)/$(TOP).v

# equivalence of a revision B netlist with the revision B RTL
# The ECO stage writes the default netlist. REVB_EQUIV_RTL can name another
# file list, such as build/synth/rtl.f for revision A.
REVB_EQUIV_NETLIST ?= $(REVB_DIR)/eco/$(TOP).v
REVB_EQUIV_RTL ?= $(REVB_SYNTH_DIR)/rtl.f

.PHONY: revb-equiv
revb-equiv: EQUIV_DIR := $(REVB_DIR)/equiv
revb-equiv: EQUIV_NETLIST = $(REVB_EQUIV_NETLIST)
revb-equiv: EQUIV_RTL_LIST = $(REVB_EQUIV_RTL)
revb-equiv: EQUIV_HINTS = $(REVB_SYNTH_DIR)/stages
revb-equiv: $(REVB_DESIGN) $(REVB_EQUIV_RTL)
	@test -f $(REVB_EQUIV_NETLIST) || { echo "FAIL equivalence: no netlist $(REVB_EQUIV_NETLIST)"; exit 1; }
	@$(call equiv_proof,proof)
