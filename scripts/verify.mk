# Four-state reset check and scan shift simulation

include tools/xcheck.mk
include tools/equiv.mk

VERIFY_TIMEOUT := 300
VERIFY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERIFY_MODELS = $(wildcard tb/models/*.v)

# four-state reset check
# A run passes only when the simulator exits with 0 and the bench's last line
# is XCHECK PASS.
XCHECK_DIR := build/xcheck
XCHECK_SEEDS := 1 2 3

define xcheck_verdict
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "XCHECK PASS" ] && ! grep -q 'XCHECK FAIL' $(1); then \
  echo "pass $(2)"; else echo "FAIL $(2) (exit $$status), see $(1)"; failed=1; fi
endef

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	timeout $(VERIFY_TIMEOUT) $(XCHECK_SIM) $(VERIFY_RTL) $(VERIFY_MODELS) tb/wse_xcheck_tb.sv \
	  > $(XCHECK_DIR)/four_state.log 2>&1 && status=0 || status=$$?; \
	$(call xcheck_verdict,$(XCHECK_DIR)/four_state.log,four-state start); \
	for seed in $(XCHECK_SEEDS); do \
	  timeout $(VERIFY_TIMEOUT) $(XCHECK_SIM) $(call XCHECK_RANDOM_START,$$seed) \
	    $(VERIFY_RTL) $(VERIFY_MODELS) tb/wse_xcheck_tb.sv > $(XCHECK_DIR)/random_$$seed.log 2>&1 && status=0 || status=$$?; \
	  $(call xcheck_verdict,$(XCHECK_DIR)/random_$$seed.log,random start $$seed); \
	done; \
	exit $$failed

# The fault run passes only when the check fails on an unknown control output.
XCHECK_FAULT_DIR := build/xcheck-fault
XCHECK_FAULT_PATCH := tests/faults/xcheck_unreset_valid.patch

.PHONY: xcheck-fault
xcheck-fault:
	@rm -rf $(XCHECK_FAULT_DIR) && mkdir -p $(XCHECK_FAULT_DIR)
	@cp -r rtl $(XCHECK_FAULT_DIR)/rtl
	@patch -s -p1 -d $(XCHECK_FAULT_DIR) < $(XCHECK_FAULT_PATCH)
	@timeout $(VERIFY_TIMEOUT) $(XCHECK_SIM) $(addprefix $(XCHECK_FAULT_DIR)/,$(VERIFY_RTL)) $(VERIFY_MODELS) \
	  tb/wse_xcheck_tb.sv > $(XCHECK_FAULT_DIR)/four_state.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'XCHECK unknown control output' $(XCHECK_FAULT_DIR)/four_state.log; then \
	  grep -m 1 'XCHECK unknown control output' $(XCHECK_FAULT_DIR)/four_state.log; \
	  echo "pass: the check failed on $(XCHECK_FAULT_PATCH)"; \
	else \
	  echo "FAIL: the check did not fail on an unknown output with $(XCHECK_FAULT_PATCH) (exit $$status), see $(XCHECK_FAULT_DIR)/four_state.log"; \
	  exit 1; \
	fi

# reset domain crossings
# A structural check of the RTL, elaborated by yosys with test_mode and scan_en
# at 0: a flop that reads a flop of another asynchronous reset, or a reset pin,
# must be the first stage of a synchronizer. It runs on revision A and on
# revision B, and a run passes only when the script exits with 0 and its last
# line is RESET CROSSINGS PASS.
RESET_CROSSINGS_DIR := build/reset-crossings
RESET_CROSSINGS_DOMAINS := --domain clk=rst_n --domain pclk=presetn
RESET_CROSSINGS = timeout $(VERIFY_TIMEOUT) python3 scripts/reset_crossings.py $(RESET_CROSSINGS_DOMAINS) --jobs $(THREADS)

.PHONY: reset-crossings reset-crossings-fault
reset-crossings: revb-rtl
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@failed=0; \
	for revision in a b; do \
	  if [ $$revision = a ]; then design=design.json; else design=$(REVB_DESIGN); fi; \
	  log=$(RESET_CROSSINGS_DIR)/rev$$revision.log; \
	  $(RESET_CROSSINGS) $$design --out $(RESET_CROSSINGS_DIR)/rev$$revision > $$log 2>&1 && status=0 || status=$$?; \
	  cat $$log; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "RESET CROSSINGS PASS" ]; then \
	    echo "pass revision $$revision"; else echo "FAIL revision $$revision (exit $$status), see $$log"; failed=1; fi; \
	done; \
	exit $$failed

# The fault run passes only when the check fails with a bridge flop that reads
# the core reset synchronizer.
RESET_CROSSINGS_FAULT_DIR := build/reset-crossings-fault
RESET_CROSSINGS_FAULT_PATCH := tests/faults/reset_crossing_core_ready.patch

reset-crossings-fault:
	@rm -rf $(RESET_CROSSINGS_FAULT_DIR) && mkdir -p $(RESET_CROSSINGS_FAULT_DIR)
	@cp -r rtl $(RESET_CROSSINGS_FAULT_DIR)/rtl
	@patch -s -p1 -d $(RESET_CROSSINGS_FAULT_DIR) < $(RESET_CROSSINGS_FAULT_PATCH)
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(RESET_CROSSINGS_FAULT_DIR)
	@$(RESET_CROSSINGS) $(RESET_CROSSINGS_FAULT_DIR)/design.json --out $(RESET_CROSSINGS_FAULT_DIR)/check \
	  > $(RESET_CROSSINGS_FAULT_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	pattern='^violation: u_apb_bridge\.[^ ]+ \(flop, .* reads u_core_reset_apb_sync\.'; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$$(tail -n 1 $(RESET_CROSSINGS_FAULT_DIR)/check.log)" = "RESET CROSSINGS FAIL" ] && \
	    grep -qE "$$pattern" $(RESET_CROSSINGS_FAULT_DIR)/check.log; then \
	  grep -E '^reset crossings: [0-9]' $(RESET_CROSSINGS_FAULT_DIR)/check.log; \
	  grep -m 1 -E "$$pattern" $(RESET_CROSSINGS_FAULT_DIR)/check.log; \
	  echo "pass: the check failed on $(RESET_CROSSINGS_FAULT_PATCH)"; \
	else \
	  echo "FAIL: the check did not fail on a bridge flop reading u_core_reset_apb_sync with $(RESET_CROSSINGS_FAULT_PATCH) (exit $$status), see $(RESET_CROSSINGS_FAULT_DIR)/check.log"; \
	  exit 1; \
	fi

# scan shift simulation
# The netlist is written from the placed DEF by default. For a later layout,
# give SCAN_DEF, or SCAN_NETLIST for a Verilog netlist that the flow writes.
# The chain lengths come from a trace of the netlist and must agree with the
# lengths that the stitching stage logs.
SCAN_DIR := build/scan-sim
SCAN_DEF ?= build/place/wse_top.def
SCAN_NETLIST ?= $(SCAN_DIR)/wse_top.v
SCAN_STITCH_LOG ?= build/place/place.log
SCAN_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS = $(SCAN_KIT)/primitives.v $(SCAN_KIT)/sky130_fd_sc_hd.v $(wildcard tb/models/sky130_sram_*.v)
SCAN_SEED := 1

$(SCAN_DIR)/wse_top.v: $(SCAN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$@ timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(SCAN_DIR)/write_netlist.log; echo "cannot write the netlist from $(SCAN_DEF)"; exit 1; }

define scan_trace
mkdir -p $(SCAN_DIR)
timeout $(VERIFY_TIMEOUT) python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/chains.args \
  $(if $(SCAN_STITCH_LOG),--stitch-log $(SCAN_STITCH_LOG))
endef

# A run passes only with exit status 0, a pass line for each of the eight
# chains and SCAN PASS.
define scan_verdict
grep '^chain ' $(1) || true; \
passed=$$(grep -cE '^chain [0-7]  length [0-9]+  pass ' $(1) || true); \
if [ $$status -eq 0 ] && [ $$passed -eq 8 ] && grep -qx 'SCAN PASS' $(1) && ! grep -q 'SCAN FAIL' $(1); then \
  echo "SCAN PASS on $(SCAN_NETLIST)"; else echo "FAIL scan shift (exit $$status), see $(1)"; exit 1; fi
endef

.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST)
	@$(scan_trace)
	@timeout $(VERIFY_TIMEOUT) $(SCAN_SIM) $(SCAN_MODELS) $(SCAN_NETLIST) tb/wse_scan_tb.sv \
	  $$(cat $(SCAN_DIR)/chains.args) +seed=$(SCAN_SEED) > $(SCAN_DIR)/scan.log 2>&1 && status=0 || status=$$?; \
	$(call scan_verdict,$(SCAN_DIR)/scan.log)

# The same bench in Verilator, from a random two-state start. The model is
# compiled without optimization, which halves the build at 100,000 cells.
SCAN_VERILATOR_DIR := $(SCAN_DIR)/verilator

.PHONY: scan-sim-verilator
scan-sim-verilator: $(SCAN_NETLIST)
	@$(scan_trace)
	@timeout $(VERIFY_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --top-module wse_scan_tb -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(SCAN_VERILATOR_DIR) -o scan_sim \
	  $(SCAN_MODELS) $(SCAN_NETLIST) tb/wse_scan_tb.sv > $(SCAN_DIR)/verilator_build.log 2>&1 || \
	  { tail -n 20 $(SCAN_DIR)/verilator_build.log; echo "FAIL scan shift: Verilator build"; exit 1; }
	@timeout $(VERIFY_TIMEOUT) $(SCAN_VERILATOR_DIR)/scan_sim +verilator+rand+reset+2 \
	  $$(cat $(SCAN_DIR)/chains.args) +seed=$(SCAN_SEED) > $(SCAN_DIR)/verilator.log 2>&1 && status=0 || status=$$?; \
	$(call scan_verdict,$(SCAN_DIR)/verilator.log)

# The fault run shortens chain 3 by one flop in a copy of the netlist and
# passes only when that chain fails against the intact lengths and every
# other chain passes.
SCAN_FAULT_DIR := build/scan-sim-fault
SCAN_FAULT_CHAIN := 3

.PHONY: scan-sim-fault
scan-sim-fault: $(SCAN_NETLIST)
	@$(scan_trace) > /dev/null
	@mkdir -p $(SCAN_FAULT_DIR)
	@timeout $(VERIFY_TIMEOUT) python3 scripts/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/wse_top.v \
	  --chain $(SCAN_FAULT_CHAIN)
	@timeout $(VERIFY_TIMEOUT) $(SCAN_SIM) $(SCAN_MODELS) $(SCAN_FAULT_DIR)/wse_top.v tb/wse_scan_tb.sv \
	  $$(cat $(SCAN_DIR)/chains.args) +seed=$(SCAN_SEED) > $(SCAN_FAULT_DIR)/scan.log 2>&1 && status=0 || status=$$?; \
	grep '^chain ' $(SCAN_FAULT_DIR)/scan.log || true; \
	passed=$$(grep -cE '^chain [0-7]  length [0-9]+  pass ' $(SCAN_FAULT_DIR)/scan.log || true); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ $$passed -eq 7 ] && grep -qx 'SCAN FAIL' $(SCAN_FAULT_DIR)/scan.log && \
	    grep -qE '^chain $(SCAN_FAULT_CHAIN)  length [0-9]+  FAIL ' $(SCAN_FAULT_DIR)/scan.log; then \
	  echo "pass: the scan shift simulation failed on the broken chain $(SCAN_FAULT_CHAIN)"; \
	else \
	  echo "FAIL: the broken chain $(SCAN_FAULT_CHAIN) was not found (exit $$status), see $(SCAN_FAULT_DIR)/scan.log"; exit 1; \
	fi

# skew of clk at the slow and fast corners, registers and SRAM clock pins;
# a miss passes only while signoff/pending lists it as clock_skew
SKEW_DEF ?= build/final/wse_top.def

.PHONY: skew skew-fault
skew:
	@mkdir -p build/skew
	@failed=0; for corner in slow fast; do \
	  SKEW_DEF=$(SKEW_DEF) SKEW_CORNER=$$corner timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash -exit \
	    -threads $(THREADS) scripts/check_skew.tcl > build/skew/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) skew' build/skew/$$corner.log || { echo "FAIL skew $$corner: no verdict"; failed=1; }; \
	done; \
	if [ $$failed -eq 1 ]; then \
	  if grep -q '^clock_skew ' signoff/pending; then echo "open: skew, listed in signoff/pending"; \
	  else echo "FAIL: skew over its limit and not listed"; exit 1; fi; fi

# the check must fail when the limit is below the measured skew
skew-fault:
	@mkdir -p build/skew
	@if SKEW_DEF=$(SKEW_DEF) SKEW_CORNER=fast SKEW_LIMIT=0.01 timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash \
	  -exit -threads $(THREADS) scripts/check_skew.tcl > build/skew/fault.log 2>&1; then \
	  echo "FAIL: the skew check passed a 10 ps limit"; exit 1; \
	else grep '^FAIL skew' build/skew/fault.log && echo "pass: the skew check fails on a 10 ps limit"; fi

# spare cells on the routed layout: area share, reach, clock domains, clock
# leaves and scan chains
SPARES_DEF ?= build/final/wse_top.def

.PHONY: spares spares-fault
spares:
	@mkdir -p build/spares
	@SPARES_DEF=$(SPARES_DEF) timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/check_spares.tcl > build/spares/spares.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL) spares' build/spares/spares.log || true; \
	if [ $$status -ne 0 ] || ! grep -qx 'PASS spares' build/spares/spares.log; then \
	  items=$$(sed -n 's/^FAIL spares \([a-z]*\):.*/\1/p' build/spares/spares.log); \
	  unlisted=$$(for item in $$items; do grep -q "^spare_$$item " signoff/pending || echo $$item; done); \
	  if [ -n "$$items" ] && [ -z "$$unlisted" ] && grep -qx 'FAIL spares' build/spares/spares.log; then \
	    echo "open: spares $$(echo $$items), listed in signoff/pending"; \
	  else echo "FAIL: spare cells (exit $$status), see build/spares/spares.log"; exit 1; fi; fi

# The fault run removes the spare groups in a window of the middle band from
# a copy of the DEF and passes only when cells are left beyond reach.
SPARES_FAULT_WINDOW := 1900 450 2400 750

spares-fault:
	@rm -rf build/spares-fault && mkdir -p build/spares-fault
	@timeout $(VERIFY_TIMEOUT) python3 tests/cases/spares/remove_groups.py $(SPARES_DEF) \
	  build/spares-fault/wse_top.def --window $(SPARES_FAULT_WINDOW)
	@SPARES_DEF=build/spares-fault/wse_top.def timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/check_spares.tcl > build/spares-fault/spares.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep '^FAIL spares reach' build/spares-fault/spares.log && \
	    grep -qx 'FAIL spares' build/spares-fault/spares.log; then \
	  echo "pass: the spare check fails without the groups in $(SPARES_FAULT_WINDOW)"; \
	else \
	  echo "FAIL: the spare check missed the removed groups (exit $$status), see build/spares-fault/spares.log"; exit 1; \
	fi

# slew at every clock tree pin, each mode at three corners, one session each
CLOCK_SLEW_DEF ?= build/final/wse_top.def
CLOCK_SLEW_SPEF ?= build/final/wse_top.spef
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow typical fast

define clock_slew_run
CLOCK_SLEW_DEF=$(CLOCK_SLEW_DEF) CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) CLOCK_SLEW_MODE=$(1) CLOCK_SLEW_CORNER=$(2) \
  timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_clock_slew.tcl
endef

.PHONY: clock-slew clock-slew-fault
clock-slew:
	@mkdir -p build/clock-slew
	@failed=0; noverdict=0; for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_SLEW_CORNERS); do \
	  log=build/clock-slew/$$mode-$$corner.log; \
	  $(call clock_slew_run,$$mode,$$corner) > $$log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(clock-slew |  over: |  no slew check |(PASS|FAIL) clock-slew)' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -qx "PASS clock-slew $$mode $$corner" $$log; then \
	    grep -q '^FAIL clock-slew' $$log || { echo "FAIL clock-slew $$mode $$corner: no verdict (exit $$status), see $$log"; noverdict=1; }; \
	    failed=1; fi; \
	done; done; \
	if [ $$failed -eq 1 ]; then \
	  if grep -q '^clock_tree_slew ' signoff/pending && [ $$noverdict -eq 0 ]; then \
	    echo "open: clock-slew, listed in signoff/pending"; \
	  else echo "FAIL: clock tree slew over its limit and not listed"; exit 1; fi; fi

# the check must fail when the limit is below every clock pin's slew
clock-slew-fault:
	@mkdir -p build/clock-slew
	@CLOCK_SLEW_LIMIT=0.05 $(call clock_slew_run,func,fast) > build/clock-slew/fault.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -E '^FAIL clock-slew func fast: [1-9][0-9]* pins over' \
	    build/clock-slew/fault.log; then \
	  echo "pass: the clock slew check fails on a 50 ps limit"; \
	else \
	  echo "FAIL: the clock slew check passed a 50 ps limit (exit $$status), see build/clock-slew/fault.log"; exit 1; \
	fi

# supply feed points: both sign-off configurations against the met5 strap
# ends of the power grid, and the fault run with the strap ends of the
# 3,799 um die of release 1.2
FEED_CONFIGS := signoff/wse_top.toml signoff/wse_top_revb.toml
FEED_POINTS := build/feed-points/points.txt

$(FEED_POINTS): $(PDN_DB) scripts/feed_points.tcl
	@mkdir -p build/feed-points
	@FEED_DB=$(PDN_DB) timeout $(VERIFY_TIMEOUT) $(PNR) scripts/feed_points.tcl > build/feed-points/points.log 2>&1 || \
	  { tail -n 5 build/feed-points/points.log; echo "FAIL feed-points: the generator stopped"; exit 1; }
	@sed -n '/^sources\./,/^\]/p' build/feed-points/points.log > $@

.PHONY: feed-points feed-points-fault
feed-points: $(FEED_POINTS)
	@python3 scripts/check_feed_points.py $(FEED_POINTS) $(FEED_CONFIGS)

feed-points-fault: $(FEED_POINTS)
	@if python3 scripts/check_feed_points.py $(FEED_POINTS) tests/cases/feed_points/die_3799.toml \
	    > build/feed-points/fault.log 2>&1; then \
	  cat build/feed-points/fault.log; echo "FAIL: the feed-point check passed the strap ends of the 3,799 um die"; exit 1; \
	elif grep -q '^FAIL feed-points tests' build/feed-points/fault.log; then \
	  echo "pass: the feed-point check fails the strap ends of the 3,799 um die"; \
	else cat build/feed-points/fault.log; echo "FAIL: the feed-point check failed for another reason"; exit 1; fi

# global routing of the final placement with 0.05 of met1 and met2 held
# back: a figure for the room that later ECOs have, not a pass or fail
MARGIN_DB ?= build/final/wse_top.odb
MARGIN_ADJUSTMENTS ?= met1 0.05 met2 0.05

.PHONY: route-margin
route-margin:
	@mkdir -p build/route-margin
	@MARGIN_DB=$(MARGIN_DB) MARGIN_ADJUSTMENTS="$(MARGIN_ADJUSTMENTS)" timeout 1800 $(PNR) scripts/route_margin.tcl \
	  > build/route-margin/margin.log 2>&1 || { tail -n 5 build/route-margin/margin.log; echo "FAIL route-margin: the router stopped"; exit 1; }
	@python3 scripts/route_margin.py build/route-margin/margin.log

# slew at ss of every pin over 0.8 ns by the placement estimate, the
# global-route estimate, the flow's extraction and sign-off's, on the final
# layout: a report for the slew margin, not a pass or fail
CORRELATION_SIGNOFF_SPEF ?= build/signoff/wse_top/parasitics/ss_100C_1v60.spef

.PHONY: slew-correlation
slew-correlation:
	@mkdir -p build/slew-correlation
	@CORRELATION_DB=build/final/wse_top.odb CORRELATION_FLOW_SPEF=build/final/wse_top.spef \
	  CORRELATION_SIGNOFF_SPEF=$(CORRELATION_SIGNOFF_SPEF) CORRELATION_REPORT=build/slew-correlation/pins.tsv \
	  timeout 1800 $(PNR) scripts/slew_correlation.tcl > build/slew-correlation/correlation.log 2>&1 || \
	  { tail -n 5 build/slew-correlation/correlation.log; echo "FAIL slew-correlation, see build/slew-correlation/correlation.log"; exit 1; }
	@grep '^slew-correlation' build/slew-correlation/correlation.log

# Slack through the SRAMs with their typical delays scaled, at ss for setup and
# at ff for hold, on the routed layout. A report for the documents, outside CI:
# the kit has no ss or ff view of the macros.
SRAM_MARGIN_DIR := build/sram-margin
SRAM_MARGIN_SLOW := 1.10 1.50 2.00 2.20 2.50 3.00
SRAM_MARGIN_FAST := 0.90 0.70 0.60 0.55 0.50 0.40

.PHONY: sram-margin
sram-margin:
	@mkdir -p $(SRAM_MARGIN_DIR)
	@failed=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then factors="$(SRAM_MARGIN_SLOW)"; else factors="$(SRAM_MARGIN_FAST)"; fi; \
	  MARGIN_CORNER=$$corner MARGIN_FACTORS="$$factors" timeout $(VERIFY_TIMEOUT) openroad -no_init -no_splash -exit \
	    -threads $(THREADS) scripts/sram_margin.tcl > $(SRAM_MARGIN_DIR)/$$corner.log 2>&1 || failed=1; \
	  sed -n '/^SRAM margin/,/^DONE/p' $(SRAM_MARGIN_DIR)/$$corner.log; \
	  grep -q "^DONE sram-margin $$corner" $(SRAM_MARGIN_DIR)/$$corner.log || { echo "FAIL sram-margin $$corner, see $(SRAM_MARGIN_DIR)/$$corner.log"; failed=1; }; \
	done; \
	exit $$failed
