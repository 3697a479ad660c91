# Simulator commands of the four-state reset check and the scan shift simulation

# four-state run of wse_xcheck_tb; words: source files
XCHECK_SIM = $(SIM) --timescale 1ns/1ps --threads $(THREADS) --top wse_xcheck_tb

# the same run with wse_top started from random two-state values; argument: seed
XCHECK_RANDOM_START = --two-state=random:$(1) --two-state-module wse_top

# four-state scan shift run of wse_scan_tb on a netlist with the kit's cell models; words: source files, plusargs
SCAN_SIM = $(SIM) -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -nospecify --threads $(THREADS) --top wse_scan_tb
