# Cycle accounting of the engines on single tiles

include tools/cycles.mk

CYCLES_DIR := build/cycles
CYCLES_TIMEOUT := 600
CYCLES_FOLDER ?= tests/cases
CYCLES_CASES ?= ramp serpentine spiral stripes checkerboard all_markers one_marker no_marker flat0 flat255 \
  serpentine_levels r1_neighbors r2_tail r3_order r3_pair basin dense_markers spiral_levels \
  slow_serpentine_marked slow_serpentine_walls slow_spiral_marked slow_spiral_walls slow_diagonal_marked workload
CYCLES_EMPTY :=
CYCLES_LIST = $(subst $(CYCLES_EMPTY) $(CYCLES_EMPTY),$(comma),$(strip $(CYCLES_CASES)))
comma := ,
CYCLES_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A run passes on CYCLES PASS as its last line. Every tile gives a TILE line
# with its counts and a CLASSES line with its flood cycles by class.
.PHONY: cycles
cycles:
	@mkdir -p $(CYCLES_DIR)
	@timeout $(CYCLES_TIMEOUT) $(CYCLES_SIM) $(CYCLES_RTL) $(wildcard tb/models/*.v) tb/wse_cycle_tb.sv \
	  +cases=$(CYCLES_FOLDER) +case=$(CYCLES_LIST) > $(CYCLES_DIR)/cycles.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(TILE|ERROR)' $(CYCLES_DIR)/cycles.log | sed 's/ load .*//' || true; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^CYCLES (PASS|FAIL)' $(CYCLES_DIR)/cycles.log | tail -n 1)" = "CYCLES PASS" ]; then \
	  echo "pass cycles, see $(CYCLES_DIR)/cycles.log"; \
	else echo "FAIL cycles (exit $$status), see $(CYCLES_DIR)/cycles.log"; exit 1; fi
