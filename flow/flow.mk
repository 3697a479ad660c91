# Layout stages of wse_top: floorplan, scan, power grid and placement
# Each stage runs when the hash of its inputs changes (hash_stamp in the Makefile).

FLOW_TOP ?= wse_top
NETLIST ?= build/synth/$(FLOW_TOP).v
export NETLIST

MACRO_DIR := build/macros
MACRO_VIEWS := $(MACRO_DIR)/views.done
FLOORPLAN_DB := build/floorplan/$(FLOW_TOP).odb
SCAN_DB := build/scan/$(FLOW_TOP).odb
PDN_DB := build/pdn/$(FLOW_TOP).odb
PLACE_DB := build/place/$(FLOW_TOP).odb
PLACE_DEF := build/place/$(FLOW_TOP).def

FLOW_STAGES := floorplan scan pdn place
FLOW_CHECK := check-floorplan check-floorplan-bad

# Kit paths and the place and route command, hashed into every stage's stamp
FLOW_KIT = $(FLOW_HOME)/platforms/sky130hd $(PDK_ROOT)/sky130A $(PNR)

# run_stage NAME: runs flow/NAME.tcl, keeps its log, prints its summary
define run_stage
	@$(PNR) flow/$(1).tcl > build/$(2)/$(2).log 2>&1 || \
	  { tail -n 30 build/$(2)/$(2).log; echo "$(2) failed, see build/$(2)/$(2).log"; exit 1; }
	@sed -n '/^Floorplan of\|^Scan \|^Placement of\|^Spare cells\|^Scan chains\|^Placed timing/,/^$$/p' build/$(2)/$(2).log | grep -v '^\[\|^wrote\|^read' || true
endef

# SRAM views
$(MACRO_DIR)/inputs.sha256: flow/macro_views.tcl FORCE
	@$(call hash_stamp,$@,flow/macro_views.tcl $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*byte_1rw1r_32x*.lef $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*byte_1rw1r_32x*_TT_1p8V_25C.lib),)

$(MACRO_VIEWS): $(MACRO_DIR)/inputs.sha256
	@tclsh flow/macro_views.tcl
	@touch $@

# Floorplan
build/floorplan/inputs.sha256: $(NETLIST) $(MACRO_VIEWS) flow/floorplan.tcl flow/settings.tcl FORCE
	@$(call hash_stamp,$@,flow/floorplan.tcl flow/settings.tcl $(NETLIST) $(MACRO_DIR)/*.lef $(MACRO_DIR)/*.lib,$(FLOW_KIT))

$(FLOORPLAN_DB): build/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan)

# Scan flops
build/scan/inputs.sha256: $(FLOORPLAN_DB) flow/scan_replace.tcl FORCE
	@$(call hash_stamp,$@,flow/scan_replace.tcl flow/settings.tcl $(FLOORPLAN_DB),$(FLOW_KIT))

$(SCAN_DB): build/scan/inputs.sha256
	$(call run_stage,scan_replace,scan)

# Power grid
build/pdn/inputs.sha256: $(SCAN_DB) flow/pdn.tcl FORCE
	@$(call hash_stamp,$@,flow/pdn.tcl flow/settings.tcl $(SCAN_DB),$(FLOW_KIT))

$(PDN_DB): build/pdn/inputs.sha256
	$(call run_stage,pdn,pdn)

# Placement, spare cells and scan chains
build/place/inputs.sha256: $(PDN_DB) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl FORCE
	@$(call hash_stamp,$@,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/settings.tcl $(PDN_DB) constraints/$(FLOW_TOP).func.sdc,$(FLOW_KIT))

$(PLACE_DB) $(PLACE_DEF) &: build/place/inputs.sha256
	$(call run_stage,place,place)

.PHONY: floorplan scan pdn place
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

# Picture of the placed layout
.PHONY: picture
picture: $(PLACE_DEF)
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads $(THREADS) flow/picture.tcl \
	  > build/place/picture.log 2>&1 || { tail -n 20 build/place/picture.log; exit 1; }

# Floorplan and scan targets on the placed layout, and a layout that must fail them
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PLACE_DEF)
	@CHECK_DEF=$(PLACE_DEF) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  | grep -v '^\[INFO\|^read \|^generated-by'

check-floorplan-bad: $(PLACE_DEF)
	@mkdir -p build/check
	@tclsh tests/bad_floorplan/turn_macro.tcl $(PLACE_DEF) build/check/turned_macro.def
	@if CHECK_DEF=build/check/turned_macro.def openroad -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl > build/check/turned_macro.log 2>&1; then \
	  cat build/check/turned_macro.log; echo "FAIL: the check passed a macro in the wrong orientation"; exit 1; \
	elif grep -q '^FAIL orientation' build/check/turned_macro.log; then \
	  echo "pass: the check fails a macro in the wrong orientation"; \
	else cat build/check/turned_macro.log; echo "FAIL: the check failed for another reason"; exit 1; fi
