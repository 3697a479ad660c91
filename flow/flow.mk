# Layout stages of wse_top, from the floorplan to the GDS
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
CTS_DB := build/cts/$(FLOW_TOP).odb
ROUTE_DB := build/route/$(FLOW_TOP).odb
ECO_DB := build/eco/$(FLOW_TOP).odb
FINAL_DEF := build/final/$(FLOW_TOP).def
FINAL_NETLIST := build/final/$(FLOW_TOP).v
FINAL_GDS := build/final/$(FLOW_TOP).gds
FINAL_SUMMARY := build/final/summary.txt
PICTURES := doc/images/placed.png doc/images/routed.png

FLOW_STAGES := floorplan scan pdn place cts route eco final gds picture
FLOW_CHECK := check-floorplan check-floorplan-bad check-utilization-fault

# Kit paths and the place and route command, hashed into every stage's stamp
FLOW_KIT = $(FLOW_HOME)/platforms/sky130hd $(PDK_ROOT)/sky130A $(PNR)

# run_stage NAME FOLDER: runs flow/NAME.tcl, keeps its log, prints its summary and adds its
# wall time to build/stage_times.txt
define run_stage
	@mkdir -p build/$(2)
	@start=$$(date +%s); $(PNR) flow/$(1).tcl > build/$(2)/$(2).log 2>&1 || \
	  { tail -n 30 build/$(2)/$(2).log; echo "$(2) failed, see build/$(2)/$(2).log"; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a build/stage_times.txt
	@sed -n '/^Floorplan of\|^Scan \|^Placement regions\|^Placement of\|^Spare cells\|^Spare flops\|^Scan chains\|^Placed timing\|^Clock trunk\|^Clock leaves\|^Clock tree cells\|^SRAM clock\|^Timing \|^Replaced\|^ECO \|^Decaps\|^Routing\|^Routed \|^Clock skew/,/^$$/p' \
	  build/$(2)/$(2).log | grep -v '^\[\|^wrote\|^read' || true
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
build/place/inputs.sha256: $(PDN_DB) flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl flow/eco_reserve.tcl FORCE
	@$(call hash_stamp,$@,flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl flow/eco_reserve.tcl flow/settings.tcl $(PDN_DB) constraints/$(FLOW_TOP).func.sdc,$(FLOW_KIT))

$(PLACE_DB) $(PLACE_DEF) &: build/place/inputs.sha256
	$(call run_stage,place,place)

# Clock trees and timing repair
build/cts/inputs.sha256: $(PLACE_DB) flow/cts.tcl flow/modes.tcl flow/eco_reserve.tcl FORCE
	@$(call hash_stamp,$@,flow/cts.tcl flow/modes.tcl flow/eco_reserve.tcl flow/settings.tcl $(PLACE_DB) constraints/$(FLOW_TOP).func.sdc constraints/$(FLOW_TOP).shift.sdc,$(FLOW_KIT))

$(CTS_DB): build/cts/inputs.sha256
	$(call run_stage,cts,cts)

# Global and detailed routing
build/route/inputs.sha256: $(CTS_DB) flow/route.tcl flow/modes.tcl flow/decaps.tcl tools/sizing.tcl flow/eco_reserve.tcl FORCE
	@$(call hash_stamp,$@,flow/route.tcl flow/modes.tcl flow/decaps.tcl tools/sizing.tcl flow/eco_reserve.tcl flow/settings.tcl $(CTS_DB) constraints/$(FLOW_TOP).func.sdc constraints/$(FLOW_TOP).shift.sdc,$(FLOW_KIT))

$(ROUTE_DB): build/route/inputs.sha256
	$(call run_stage,route,route)

# Routed ECO: swaps and repair in place on extracted wires
build/eco/inputs.sha256: $(ROUTE_DB) flow/eco.tcl flow/modes.tcl flow/extraction.tcl flow/extract.tcl flow/decaps.tcl tools/sizing.tcl tools/trials.tcl FORCE
	@$(call hash_stamp,$@,flow/eco.tcl flow/modes.tcl flow/extraction.tcl flow/extract.tcl flow/decaps.tcl tools/sizing.tcl tools/trials.tcl flow/settings.tcl $(ROUTE_DB) constraints/$(FLOW_TOP).func.sdc constraints/$(FLOW_TOP).shift.sdc,$(FLOW_KIT) openroad)

$(ECO_DB): build/eco/inputs.sha256
	$(call run_stage,eco,eco)

# Fill, final DEF and netlist, routed timing and the summary
build/final/inputs.sha256: $(ECO_DB) flow/final.tcl flow/modes.tcl flow/extraction.tcl flow/extract.tcl FORCE
	@$(call hash_stamp,$@,flow/final.tcl flow/modes.tcl flow/extraction.tcl flow/extract.tcl flow/settings.tcl $(ECO_DB) constraints/$(FLOW_TOP).func.sdc constraints/$(FLOW_TOP).shift.sdc,$(FLOW_KIT) openroad)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SUMMARY) &: build/final/inputs.sha256
	$(call run_stage,final,final)

# GDS: the cells' and SRAMs' layouts merged into the routed DEF
build/gds/inputs.sha256: $(FINAL_DEF) flow/gds.py FORCE
	@$(call hash_stamp,$@,flow/gds.py $(FINAL_DEF) $(MACRO_DIR)/*.lef,$(FLOW_KIT) klayout)

$(FINAL_GDS): build/gds/inputs.sha256
	@mkdir -p build/gds
	@start=$$(date +%s); klayout -b -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$(FINAL_GDS) \
	  > build/gds/gds.log 2>&1 || { tail -n 20 build/gds/gds.log; echo "gds failed, see build/gds/gds.log"; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" | tee -a build/stage_times.txt
	@grep '^GDS' build/gds/gds.log || true

.PHONY: floorplan scan pdn place cts route eco final gds
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SUMMARY)
gds: $(FINAL_GDS)

# Pictures of the placed and routed layouts
build/pictures/placed.sha256: $(PLACE_DEF) flow/picture.tcl FORCE
	@$(call hash_stamp,$@,flow/picture.tcl $(PLACE_DEF),openroad)

doc/images/placed.png: build/pictures/placed.sha256
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE=$@ openroad -no_init -no_splash -gui -exit \
	  -threads $(THREADS) flow/picture.tcl > build/pictures/placed.log 2>&1 || { tail -n 20 build/pictures/placed.log; exit 1; }

build/pictures/routed.sha256: $(FINAL_DEF) flow/picture.tcl FORCE
	@$(call hash_stamp,$@,flow/picture.tcl $(FINAL_DEF),openroad)

doc/images/routed.png: build/pictures/routed.sha256
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_ROUTED=1 openroad -no_init -no_splash -gui -exit \
	  -threads $(THREADS) flow/picture.tcl > build/pictures/routed.log 2>&1 || { tail -n 20 build/pictures/routed.log; exit 1; }

.PHONY: picture
picture: $(PICTURES)

# Floorplan and scan targets on the placed layout, and a layout that must fail them
.PHONY: check-floorplan check-floorplan-bad check-utilization-fault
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

# The floorplan, before scan flops, spares and repair, sits well under the
# utilization target, and with no pending list that miss must fail the check
check-utilization-fault: $(FLOORPLAN_DB)
	@mkdir -p build/check
	@if CHECK_DEF=build/floorplan/$(FLOW_TOP).def CHECK_PENDING=/dev/null openroad -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl > build/check/utilization.log 2>&1; then \
	  grep utilization build/check/utilization.log; echo "FAIL: the check passed a utilization miss that is not listed"; exit 1; \
	elif grep -q '^FAIL utilization' build/check/utilization.log; then \
	  grep '^FAIL utilization' build/check/utilization.log; echo "pass: the check fails on an unlisted utilization miss"; \
	else cat build/check/utilization.log; echo "FAIL: the check failed for another reason"; exit 1; fi
