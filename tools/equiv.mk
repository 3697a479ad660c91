# Equivalence of the last netlist with the RTL, by eqcheck

EQUIV_DIR := build/equiv
EQUIV_BUDGET := 900
EQUIV_TIMEOUT := 1200
EQUIV_THREADS ?= $(THREADS)

# The routed netlist is taken once the flow writes it, and the placed one until then.
EQUIV_FINAL := build/final/$(TOP).v
EQUIV_PLACED := $(EQUIV_DIR)/placed/$(TOP).v
EQUIV_NETLIST ?= $(if $(wildcard $(EQUIV_FINAL)),$(EQUIV_FINAL),$(EQUIV_PLACED))

# RTL file list of the reference, and the synthesis stages that guide the search if present
EQUIV_RTL_LIST = $(SYNTH_DIR)/rtl.f
EQUIV_HINTS = $(SYNTH_DIR)/stages

# design and libraries
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

# functional mode of the scan flops, as in the sign-off's inserted logic
EQUIV_HOLD := scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS := scan_out

# Under free the netlist must agree whatever value an x of the RTL takes. dont_care lets such
# an x match anything and weakens the claim, for an x in the reference's findings that
# synthesis resolved its own way.
EQUIV_GOLDEN_X := free

# the fault run changes one gate of the write decode of this register
EQUIV_FAULT_SCOPE := u_registers.irq_enable_framing

$(EQUIV_PLACED): $(PLACE_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DEF=$(PLACE_DEF) NETLIST_OUT=$@ timeout $(EQUIV_TIMEOUT) openroad -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(@D)/write_netlist.log; echo "cannot write the netlist from $(PLACE_DEF)"; exit 1; }

# equiv_prepare RUN,NETLIST_OPTIONS: reference, netlist copy and job file in build/equiv/RUN
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the
# resolved run folder and reads its inputs from in/ below it.
define equiv_prepare
run=$$(realpath -m $(EQUIV_DIR)/$(1)); rm -rf $$run; mkdir -p $$run/in; \
gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
  --threads $(EQUIV_THREADS) --findings $$run/findings.txt -o $$run/in/ref.v -f $(EQUIV_RTL_LIST) > $$run/ref.log 2>&1 || \
  { tail -n 20 $$run/ref.log; echo "FAIL equivalence: the reference could not be written"; exit 1; }; \
python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $$run/in/net.v $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(2) \
  || { echo "FAIL equivalence: the netlist could not be copied"; exit 1; }; \
python3 tools/equiv_job.py --reference in/ref.v --netlist in/net.v --top $(TOP) $(addprefix --liberty ,$(EQUIV_LIBS)) \
  $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --hold ,$(EQUIV_HOLD)) \
  $(if $(wildcard $(EQUIV_HINTS)),--hints $$(realpath $(EQUIV_HINTS))) \
  --golden-x $(EQUIV_GOLDEN_X) --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) -o $$run/job.yaml
endef

# equiv_run: runs the job in $run and sets status and seconds
define equiv_run
start=$$SECONDS; \
(cd $$run && timeout $(EQUIV_TIMEOUT) $(EQUIV) job.yaml > eqcheck.out 2>&1) && status=0 || status=$$?; \
seconds=$$((SECONDS - start)); \
verdict=$$(grep -m 1 -o 'Verdict: .*' $$run/eqcheck.out || true)
endef

EQUIV_EXIT = case $$status in 1) echo "not equivalent";; 2) echo "no answer";; 3) echo "netlist refused";; \
  4) echo "job, library or reference refused";; 5) echo "the tool could not run";; 124) echo "time-out";; \
  *) echo "exit $$status";; esac

# equiv_proof RUN: proves EQUIV_NETLIST against EQUIV_RTL_LIST in build/equiv/RUN.
# Only exit 0 with an EQUIVALENT verdict passes. No answer (exit 2) is a failure.
define equiv_proof
$(call equiv_prepare,$(1),)
run=$$(realpath $(EQUIV_DIR)/$(1)); $(equiv_run); \
echo "$$verdict"; \
if [ $$status -eq 0 ] && [[ "$$verdict" == "Verdict: EQUIVALENT (exit 0)"* ]]; then \
  echo "EQUIV PASS on $(EQUIV_NETLIST) against $(EQUIV_RTL_LIST) in $$seconds s"; \
else \
  grep 'diagnosis:' $$run/eqcheck.out | cut -c 1-300 | head -n 12 || true; \
  echo "FAIL equivalence on $(EQUIV_NETLIST) against $(EQUIV_RTL_LIST): $$($(EQUIV_EXIT)) after $$seconds s, see $$run/eqcheck.out"; exit 1; \
fi
endef

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@$(call equiv_proof,proof)

# The fault run passes only when eqcheck proves the changed netlist not equivalent (exit 1).
.PHONY: equiv-fault
equiv-fault: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@$(call equiv_prepare,fault,--fault-scope $(EQUIV_FAULT_SCOPE) $(addprefix --liberty ,$(EQUIV_LIBS)))
	@run=$$(realpath $(EQUIV_DIR)/fault); $(equiv_run); \
	echo "$$verdict"; \
	grep 'diagnosis: suspect' $$run/eqcheck.out | cut -c 1-300 | head -n 4 || true; \
	if [ $$status -eq 1 ] && [[ "$$verdict" == "Verdict: NOT-EQUIVALENT"* ]]; then \
	  echo "pass: the changed gate was found not equivalent in $$seconds s"; \
	else \
	  echo "FAIL: the changed netlist was not proved different: $$($(EQUIV_EXIT)) after $$seconds s, see $$run/eqcheck.out"; exit 1; \
	fi
