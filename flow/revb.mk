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
$(REVB_DIR)/eco/inputs.sha256: $(FINAL_DEF) flow/eco_revb.tcl tools/eco_route.tcl FORCE
	@$(call hash_stamp,$@,flow/eco_revb.tcl flow/settings.tcl tools/eco_route.tcl $(REVA_DB) constraints/$(FLOW_TOP).func.sdc,$(FLOW_HOME)/platforms/sky130hd $(PDK_ROOT)/sky130A $(REVB_PNR))

$(REVB_DB) $(REVB_DEF) &: $(REVB_DIR)/eco/inputs.sha256
	@mkdir -p $(REVB_DIR)/eco
	@start=$$(date +%s); $(REVB_PNR) flow/eco_revb.tcl > $(REVB_DIR)/eco/eco.log 2>&1 || \
	  { tail -n 30 $(REVB_DIR)/eco/eco.log; echo "revb-eco failed, see $(REVB_DIR)/eco/eco.log"; exit 1; }; \
	  echo "revb-eco $$(( $$(date +%s) - start )) s" | tee -a build/stage_times.txt
	@grep -E -A8 '^ECO revision B' $(REVB_DIR)/eco/eco.log && grep -E -A2 '^Routed timing' $(REVB_DIR)/eco/eco.log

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
