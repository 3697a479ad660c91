# Revision B: metal-only ECO on the routed revision A, its GDS and the base-layer comparison

REVB_DIR := build/revb
REVB_DB := $(REVB_DIR)/eco/$(FLOW_TOP).odb
REVB_DEF := $(REVB_DIR)/eco/$(FLOW_TOP).def
REVB_GDS := $(REVB_DIR)/gds/$(FLOW_TOP).gds
REVA_DB := build/final/$(FLOW_TOP).odb

# The stage runs on three threads whatever the flow's own count, so that
# it can share the machine with a sign-off run
REVB_THREADS := 3
REVB_PNR = $(subst -threads $(THREADS),-threads $(REVB_THREADS),$(PNR))

# ECO stage
$(REVB_DIR)/eco/inputs.sha256: $(FINAL_DEF) flow/eco_revb.tcl flow/eco_electrical.tcl flow/modes.tcl flow/extraction.tcl flow/extract.tcl tools/eco_route.tcl FORCE
	@$(call hash_stamp,$@,flow/eco_revb.tcl flow/eco_electrical.tcl flow/modes.tcl flow/extraction.tcl flow/extract.tcl flow/settings.tcl tools/eco_route.tcl $(REVA_DB) constraints/$(FLOW_TOP).func.sdc constraints/$(FLOW_TOP).shift.sdc,$(FLOW_HOME)/platforms/sky130hd $(PDK_ROOT)/sky130A $(REVB_PNR) openroad)

$(REVB_DB) $(REVB_DEF) &: $(REVB_DIR)/eco/inputs.sha256
	@mkdir -p $(REVB_DIR)/eco
	@start=$$(date +%s); $(REVB_PNR) flow/eco_revb.tcl > $(REVB_DIR)/eco/eco.log 2>&1 || \
	  { tail -n 30 $(REVB_DIR)/eco/eco.log; echo "revb-eco failed, see $(REVB_DIR)/eco/eco.log"; exit 1; }; \
	  echo "revb-eco $$(( $$(date +%s) - start )) s" | tee -a build/stage_times.txt
	@grep -E -A8 '^ECO revision B' $(REVB_DIR)/eco/eco.log && grep -E -A4 '^Routed timing' $(REVB_DIR)/eco/eco.log
	@misses=$$(sed -n 's/^Electrical check: \([0-9]*\) .*/\1/p' $(REVB_DIR)/eco/eco.log); \
	grep -E -A20 '^Electrical check' $(REVB_DIR)/eco/eco.log; \
	if [ -z "$$misses" ]; then echo "FAIL: no electrical check in $(REVB_DIR)/eco/eco.log"; exit 1; \
	elif [ "$$misses" -gt 0 ] && ! grep -q '^revb_eco_electrical ' signoff/pending; then \
	  echo "FAIL: the ECO leaves $$misses slew or load misses, not listed in signoff/pending"; exit 1; \
	elif [ "$$misses" -gt 0 ]; then echo "open: revision B slew and load, listed in signoff/pending"; fi

.PHONY: revb-eco revb-gds
revb-eco: $(REVB_DB) $(REVB_DEF)

# GDS, merged exactly as revision A's
$(REVB_DIR)/gds/inputs.sha256: $(REVB_DEF) flow/gds.py FORCE
	@$(call hash_stamp,$@,flow/gds.py $(REVB_DEF) $(MACRO_DIR)/*.lef,$(FLOW_KIT) klayout)

$(REVB_GDS): $(REVB_DIR)/gds/inputs.sha256
	@mkdir -p $(REVB_DIR)/gds
	@start=$$(date +%s); klayout -b -r flow/gds.py -rd def_file=$(REVB_DEF) -rd gds_file=$@ \
	  > $(REVB_DIR)/gds/gds.log 2>&1 || { tail -n 20 $(REVB_DIR)/gds/gds.log; echo "revb-gds failed, see $(REVB_DIR)/gds/gds.log"; exit 1; }; \
	  echo "revb-gds $$(( $$(date +%s) - start )) s" | tee -a build/stage_times.txt
	@grep '^GDS' $(REVB_DIR)/gds/gds.log || true

revb-gds: $(REVB_GDS)

# Base layers of revision B against revision A; every XOR must be empty
XOR_RUN = klayout -b -r scripts/xor_base_layers.py -rd threads=$(REVB_THREADS)

.PHONY: revb-xor revb-xor-fault
revb-xor: $(FINAL_GDS) $(REVB_GDS)
	@mkdir -p $(REVB_DIR)/xor
	@$(XOR_RUN) -rd reference=$(FINAL_GDS) -rd revised=$(REVB_GDS) -rd report=$(REVB_DIR)/xor/xor.txt \
	  > $(REVB_DIR)/xor/xor.log 2>&1 && status=0 || status=$$?; \
	grep -v '^XOR \|^\s*$$' $(REVB_DIR)/xor/xor.log | grep -E '^[a-z0-9]+\.[a-z]+ |^(PASS|FAIL) xor|absent|unnamed|not base' || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS xor' $(REVB_DIR)/xor/xor.log; then \
	  echo "FAIL: base layers of revision B differ from revision A (exit $$status), see $(REVB_DIR)/xor/xor.log"; exit 1; fi

# The fault run moves one spare cell in a copy of the revision B DEF, and
# passes only when the XOR fails on a base layer
REVB_FAULT_DIR := $(REVB_DIR)/xor-fault

revb-xor-fault: $(FINAL_GDS) $(REVB_DEF)
	@rm -rf $(REVB_FAULT_DIR) && mkdir -p $(REVB_FAULT_DIR)
	@python3 tests/faults/move_spare.py $(REVB_DEF) $(REVB_FAULT_DIR)/$(FLOW_TOP).def
	@klayout -b -r flow/gds.py -rd def_file=$(REVB_FAULT_DIR)/$(FLOW_TOP).def -rd gds_file=$(REVB_FAULT_DIR)/$(FLOW_TOP).gds \
	  > $(REVB_FAULT_DIR)/gds.log 2>&1 || { tail -n 20 $(REVB_FAULT_DIR)/gds.log; echo "FAIL: no GDS for the fault run"; exit 1; }
	@$(XOR_RUN) -rd reference=$(FINAL_GDS) -rd revised=$(REVB_FAULT_DIR)/$(FLOW_TOP).gds \
	  > $(REVB_FAULT_DIR)/xor.log 2>&1 && status=0 || status=$$?; \
	grep 'DIFFERS' $(REVB_FAULT_DIR)/xor.log || true; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL xor: [1-9][0-9]* base layers differ' $(REVB_FAULT_DIR)/xor.log; then \
	  echo "pass: the XOR fails on a moved spare cell"; \
	else echo "FAIL: the XOR missed the moved spare cell (exit $$status), see $(REVB_FAULT_DIR)/xor.log"; exit 1; fi

# Setup and hold before and after the ECO, each mode at three corners, on the
# extracted wires of each revision; three sessions run side by side
REVB_TIMING_DIR := $(REVB_DIR)/timing
REVB_TIMING_RUNS := $(foreach revision,a b,$(foreach mode,func shift,$(foreach corner,slow typical fast,$(revision)-$(mode)-$(corner))))

.PHONY: revb-timing
revb-timing: $(FINAL_DEF) $(REVB_DEF)
	@mkdir -p $(REVB_TIMING_DIR)
	@echo $(REVB_TIMING_RUNS) | tr ' ' '\n' | xargs -P $(REVB_THREADS) -I {} bash -c 'IFS=- read revision mode corner <<< "{}"; \
	  if [ $$revision = a ]; then def=$(FINAL_DEF); spef=build/final/$(FLOW_TOP).spef; \
	  else def=$(REVB_DEF); spef=$(REVB_DIR)/eco/$(FLOW_TOP).spef; fi; \
	  ECO_TIMING_DEF=$$def ECO_TIMING_SPEF=$$spef ECO_TIMING_PINS=$(REVB_DIR)/eco/pins.txt \
	  ECO_TIMING_CORNER=$$corner ECO_TIMING_MODE=$$mode timeout 900 openroad -no_init -no_splash -exit -threads 1 \
	  scripts/eco_timing.tcl > $(REVB_TIMING_DIR)/{}.log 2>&1 || echo "FAIL eco-timing {} (exit $$?)" >> $(REVB_TIMING_DIR)/{}.log'
	@failed=0; for run in $(REVB_TIMING_RUNS); do \
	  log=$(REVB_TIMING_DIR)/$$run.log; \
	  if grep -q '^FAIL' $$log || ! grep -q '^eco-timing ' $$log; then echo "FAIL eco-timing $$run, see $$log"; failed=1; \
	  else echo "revision $${run%%-*} $$(grep -A2 '^eco-timing ' $$log | tr -s ' ' | tr '\n' ' ')"; fi; \
	done | tee $(REVB_TIMING_DIR)/summary.txt; ! grep -q '^FAIL' $(REVB_TIMING_DIR)/summary.txt

# Spare-cell map of a routed DEF: groups, cells, clocks and use, as tables and a picture
SPARE_MAP_DEF ?= $(REVB_DEF)
SPARE_MAP_DIR ?= $(REVB_DIR)/spare_map

.PHONY: spare-map
spare-map: $(SPARE_MAP_DEF)
	@python3 scripts/spare_map.py $(SPARE_MAP_DEF) --out $(SPARE_MAP_DIR) --lef $(MACRO_DIR)/*.lef
