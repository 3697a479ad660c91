# Four-state reset check and scan shift simulation

include tools/xcheck.mk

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
