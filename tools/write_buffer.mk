# Simulator command of the write-buffer bench

# compiles and runs wse_write_buffer_tb; words: source files, plusargs
# The bench is one small module, so one thread runs it.
WB_SIM = $(SIM) --timescale 1ns/1ps --threads 1 --build-threads 1 --top wse_write_buffer_tb
