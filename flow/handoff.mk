# Hand-off views of revisions A and B for chip integration

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift

# The hand-off sessions run at two threads of their own, and THREADS stays with the flow stages
HANDOFF_THREADS := 2

REVA_DB := build/final/$(FLOW_TOP).odb
REVB_DB ?= build/revb/eco/$(FLOW_TOP).odb
REVB_GDS ?= build/revb/gds/$(FLOW_TOP).gds

HANDOFF_SCRIPTS := flow/handoff_extract.tcl flow/handoff_views.tcl flow/handoff_abstract.tcl flow/handoff_timing.tcl \
  flow/handoff_check_abstract.tcl flow/handoff_check_netlist.tcl flow/handoff_check_liberty.tcl
HANDOFF_INPUTS := $(HANDOFF_SCRIPTS) flow/handoff.mk flow/settings.tcl constraints/$(FLOW_TOP).func.sdc \
  constraints/$(FLOW_TOP).shift.sdc $(MACRO_DIR)/*.lib $(MACRO_DIR)/*.lef
HANDOFF_KIT = $(FLOW_KIT) openroad sta klayout $(HANDOFF_THREADS) $(HANDOFF_CORNERS)

# handoff_run COMMAND,LOG: one tool session into its log, with the log's tail on a failure
handoff_run = $(1) > $(2) 2>&1 || { tail -n 20 $(2); echo "handoff failed, see $(2)"; exit 1; }

# handoff_rules REV,DB,GDS,DEF: the views of one revision, rebuilt when the hash of their inputs changes
define handoff_rules
$(HANDOFF_DIR)/work/$(1)/inputs.sha256: $(2) $(3) $(4) $(HANDOFF_SCRIPTS) FORCE
	@$$(call hash_stamp,$$@,$(HANDOFF_INPUTS) $(2) $(3) $(4),$(HANDOFF_KIT))

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(HANDOFF_DIR)/work/$(1)/inputs.sha256
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)/*.log $(HANDOFF_DIR)/work/$(1)/*.txt
	@mkdir -p $(HANDOFF_DIR)/$(1)/timing $(HANDOFF_DIR)/work/$(1)
	@echo "handoff $(1): views of $(2)"
	@set -a; HANDOFF_DB=$(2); HANDOFF_OUT=$(HANDOFF_DIR)/$(1); HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1); \
	  HANDOFF_THREADS=$(HANDOFF_THREADS); set +a; work=$$$$HANDOFF_WORK; out=$$$$HANDOFF_OUT; \
	  start=$$$$(date +%s); \
	  cp $(3) $$$$out/$(FLOW_TOP).gds; \
	  grep -v '^ *set_driving_cell' constraints/$(FLOW_TOP).func.sdc > $$$$work/$(FLOW_TOP).func.model.sdc; \
	  $$(call handoff_run,$(PNR) flow/handoff_abstract.tcl,$$$$work/abstract.log); \
	  for corner in $(HANDOFF_CORNERS); do \
	    $$(call handoff_run,HANDOFF_CORNER=$$$$corner HANDOFF_DEF=$(4) openroad -no_init -no_splash -exit \
	      -threads $(HANDOFF_THREADS) flow/handoff_extract.tcl,$$$$work/extract.$$$$corner.log); \
	    $$(call handoff_run,HANDOFF_CORNER=$$$$corner HANDOFF_SDC=$$$$work/$(FLOW_TOP).func.model.sdc \
	      $(PNR) flow/handoff_views.tcl,$$$$work/views.$$$$corner.log); \
	  done; \
	  echo "handoff $(1): abstract, netlists, $(words $(HANDOFF_CORNERS)) timing models and SPEF in $$$$(( $$$$(date +%s) - start )) s"; \
	  $$(call handoff_run,openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_abstract.tcl,$$$$work/check_abstract.log); \
	  grep '^Abstract' $$$$work/check_abstract.log; \
	  for netlist in $(FLOW_TOP).v $(FLOW_TOP).pg.v; do \
	    $$(call handoff_run,HANDOFF_NETLIST=$$$$out/$$$$netlist openroad -no_init -no_splash -exit \
	      -threads $(HANDOFF_THREADS) flow/handoff_check_netlist.tcl,$$$$work/check_netlist.$$$$netlist.log); \
	    grep '^Netlist' $$$$work/check_netlist.$$$$netlist.log; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $$(call handoff_run,HANDOFF_CORNER=$$$$corner sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	      flow/handoff_check_liberty.tcl,$$$$work/check_liberty.$$$$corner.log); \
	  done; \
	  python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    die = [float(value) for line in open(sys.argv[2]) if line.startswith("die ") for value in line.split()[1:]]; \
	    tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cells()[0].dbbox(); \
	    ok = tops == ["$(FLOW_TOP)"] and len(die) == 2 and abs(box.width() - die[0]) < 0.001 and abs(box.height() - die[1]) < 0.001; \
	    print("GDS: top cells %s, %.3f x %.3f um" % (" ".join(tops), box.width(), box.height())); sys.exit(0 if ok else 1)' \
	    $$$$out/$(FLOW_TOP).gds $$$$work/layout.txt > $$$$work/check_gds.log 2>&1 || \
	    { cat $$$$work/check_gds.log; echo "handoff failed: the GDS does not read back as $(FLOW_TOP) on the die"; exit 1; }; \
	  cat $$$$work/check_gds.log; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $$(call handoff_run,HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner sta -no_init -no_splash -exit \
	      -threads $(HANDOFF_THREADS) flow/handoff_timing.tcl,$$$$work/timing.$$$$mode.$$$$corner.log); \
	  done; done; \
	  for mode in $(HANDOFF_MODES); do cp $$$$work/$(FLOW_TOP).$$$$mode.tt_025C_1v80.sdc $$$$out/$(FLOW_TOP).$$$$mode.sdc; done; \
	  { echo "mode   corner        setup_ns  hold_ns    tns_ns  setup_fail hold_fail unwired_drivers"; \
	    cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$$$$work/timing.$(mode).$(corner).txt)); } \
	    > $$$$out/timing/summary.txt; \
	  { echo "corner        pins setup_ns  hold_ns  clock_to_out_max_ns clock_to_out_min_ns"; \
	    cat $(foreach corner,$(HANDOFF_CORNERS),$$$$work/liberty.$(corner).txt); } > $$$$work/liberty_figures.txt; \
	  echo "handoff $(1): Liberty figures of the stream ports"; cat $$$$work/liberty_figures.txt; \
	  echo "handoff $(1): timing on the hand-off SPEF"; cat $$$$out/timing/summary.txt; \
	  echo "handoff $(1): done in $$$$(( $$$$(date +%s) - start )) s"
	@cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | \
	  while read -r file; do printf '%s %s %s\n' "$$$$file" "$$$$(stat -c %s "$$$$file")" "$$$$(sha256sum "$$$$file" | cut -d' ' -f1)"; done \
	  > ../work/$(1)/MANIFEST.txt && mv ../work/$(1)/MANIFEST.txt MANIFEST.txt
	@echo "handoff $(1): $$$$(wc -l < $(HANDOFF_DIR)/$(1)/MANIFEST.txt) files listed in $(HANDOFF_DIR)/$(1)/MANIFEST.txt"
endef

$(eval $(call handoff_rules,reva,$(REVA_DB),$(FINAL_GDS),$(FINAL_DEF)))
$(eval $(call handoff_rules,revb,$(REVB_DB),$(REVB_GDS),$(REVB_DEF)))

# The database comes with the final DEF
$(REVA_DB): $(FINAL_DEF)

.PHONY: handoff handoff-reva handoff-revb
handoff: handoff-reva
	@if [ -f $(REVB_DB) ] && [ -f $(REVB_GDS) ]; then $(MAKE) --no-print-directory handoff-revb; \
	else echo "handoff: revision B left out, its ECO outputs $(REVB_DB) and $(REVB_GDS) are not built"; fi

handoff-reva: $(HANDOFF_DIR)/reva/MANIFEST.txt

handoff-revb:
	@for file in $(REVB_DB) $(REVB_GDS); do [ -f $$file ] || \
	  { echo "handoff-revb: $$file is missing; the revision B ECO stage and its GDS must run first"; exit 1; }; done
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/revb/MANIFEST.txt

# Read-back checks on broken copies of the revision A views, each of which must fail
# handoff_expect_fail COMMAND,LOG,PATTERN,WHAT
define handoff_expect_fail
	if $(1) > $(2) 2>&1; then echo "FAIL: the read-back passed $(4)"; exit 1; \
	elif grep -q '$(3)' $(2); then echo "pass: the read-back fails $(4)"; \
	else tail -n 20 $(2); echo "FAIL: the read-back failed on $(4) for another reason, see $(2)"; exit 1; fi
endef

HANDOFF_FAULT := $(HANDOFF_DIR)/fault

.PHONY: handoff-fault
handoff-fault: $(HANDOFF_DIR)/reva/MANIFEST.txt
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	@cp $(HANDOFF_DIR)/reva/$(FLOW_TOP).v $(HANDOFF_DIR)/work/reva/layout.txt $(HANDOFF_FAULT)/
	@awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/reva/$(FLOW_TOP).lef > $(HANDOFF_FAULT)/$(FLOW_TOP).lef
	@sed 's/pin("irq")/pin("irq_out")/' $(HANDOFF_DIR)/reva/$(FLOW_TOP)__tt_025C_1v80.lib \
	  > $(HANDOFF_FAULT)/$(FLOW_TOP)__tt_025C_1v80.lib
	@sed '0,/sky130_fd_sc_hd__fa_2 /s//sky130_fd_sc_hd__fa_9 /' $(HANDOFF_DIR)/reva/$(FLOW_TOP).v \
	  > $(HANDOFF_FAULT)/unknown_cell.v
	@export HANDOFF_OUT=$(HANDOFF_FAULT) HANDOFF_WORK=$(HANDOFF_FAULT) HANDOFF_THREADS=$(HANDOFF_THREADS); \
	$(call handoff_expect_fail,openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_abstract.tcl,\
	  $(HANDOFF_FAULT)/abstract.log,the abstract has 237 signal pins,an abstract without the pin irq); \
	$(call handoff_expect_fail,HANDOFF_CORNER=tt_025C_1v80 sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  flow/handoff_check_liberty.tcl,$(HANDOFF_FAULT)/liberty.log,the model has no pin irq,a timing model with irq renamed); \
	$(call handoff_expect_fail,HANDOFF_NETLIST=$(HANDOFF_FAULT)/unknown_cell.v openroad -no_init -no_splash -exit \
	  -threads $(HANDOFF_THREADS) flow/handoff_check_netlist.tcl,$(HANDOFF_FAULT)/netlist.log,fa_9,a netlist with an unknown cell)
