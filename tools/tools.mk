# Tool commands, shared by the Makefile and flow/flow.mk

THREADS := 8

# synthesis script; words: RTL file list, SDC, output folder, threads
SYNTH = gatesyn tools/synth.tcl

# place and route; runs one Tcl stage
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# four-state simulation; compiles and runs
SIM = poppy sim

# equivalence; takes a job file
EQUIV = eqcheck --config

# version of each tool, one a line
TOOL_VERSIONS = gatesyn --version && laypnr -version && poppy --version && eqcheck --version
