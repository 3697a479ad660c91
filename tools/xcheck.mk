# Simulator commands of the four-state reset check and the scan shift simulation

# four-state run of wse_xcheck_tb; words: source files
XCHECK_SIM = $(SIM) --timescale 1ns/1ps --threads $(THREADS) --top wse_xcheck_tb

# the same run with wse_top started from random two-state values; argument: seed
XCHECK_RANDOM_START = --two-state=random:$(1) --two-state-module wse_top
