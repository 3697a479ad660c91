# Hazard bench of the write buffer alone

include tools/write_buffer.mk

WB_DIR := build/wb-bench
WB_TIMEOUT := 120
WB_RTL ?= rtl/wse_engine_write_buffer.sv
WB_SOURCES = $(WB_RTL) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/wse_write_buffer_tb.sv
WB_SEEDS := 1 2 3 4 5 6 7 8
WB_CYCLES := 5000
WB_FAULT_LANDING := 5

# A run passes only with exit status 0 and WB PASS as its last line. The hazard
# counts of all seeds are added up and printed.
.PHONY: wb-bench
wb-bench:
	@mkdir -p $(WB_DIR)
	@failed=0; \
	for seed in $(WB_SEEDS); do \
	  log=$(WB_DIR)/seed_$$seed.log; \
	  timeout $(WB_TIMEOUT) $(WB_SIM) $(WB_SOURCES) +seed=$$seed +cycles=$(WB_CYCLES) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "WB PASS" ] && ! grep -q 'WB FAIL' $$log; then \
	    echo "pass write buffer, seed $$seed"; \
	  else echo "FAIL write buffer, seed $$seed (exit $$status), see $$log"; failed=1; fi; \
	done; \
	awk '/^hazard /,/^WB / { if (NF == 3 && $$2 ~ /^[0-9]+$$/) { directed[$$1] += $$2; random[$$1] += $$3; \
	  if (!($$1 in seen)) { seen[$$1] = 1; order[++kinds] = $$1 } } } \
	  END { if (kinds) printf "%-20s %9s %9s\n", "hazard", "directed", "random"; \
	  for (k = 1; k <= kinds; k++) printf "%-20s %9d %9d\n", order[k], directed[order[k]], random[order[k]] }' \
	  $(foreach seed,$(WB_SEEDS),$(WB_DIR)/seed_$(seed).log); \
	exit $$failed

# The fault run inverts the label byte of one patched landing in the checker's
# view. It passes only when the bench fails, and its first error names that landing.
.PHONY: wb-bench-fault
wb-bench-fault:
	@mkdir -p $(WB_DIR)
	@log=$(WB_DIR)/fault.log; \
	timeout $(WB_TIMEOUT) $(WB_SIM) $(WB_SOURCES) +seed=1 +cycles=$(WB_CYCLES) +fault=$(WB_FAULT_LANDING) > $$log 2>&1 \
	  && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$$(tail -n 1 $$log)" = "WB FAIL" ] && \
	  grep -m 1 '^ERROR' $$log | grep -q "patched landing $(WB_FAULT_LANDING):"; then \
	  grep -m 1 '^ERROR' $$log; \
	  echo "pass: the bench failed on the inverted label byte of patched landing $(WB_FAULT_LANDING)"; \
	else \
	  echo "FAIL: the bench did not report the inverted byte of patched landing $(WB_FAULT_LANDING) (exit $$status), see $$log"; \
	  exit 1; \
	fi
