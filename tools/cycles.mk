# Simulator command of the cycle accounting bench

# compiles and runs wse_cycle_tb; words: source files, plusargs
# The bench is small, so two threads run it as fast as more would.
CYCLES_SIM = $(SIM) --timescale 1ns/1ps --threads 2 --build-threads 2 --top wse_cycle_tb
