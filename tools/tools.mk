# SYNTHESIS AND LAYOUT PROGRAMS
SYNTH := gatesyn
PNR := laypnr

# Versions enter every stamp, so a new release rebuilds what it made.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -n 1) $(shell $(PNR) -version 2>/dev/null | head -n 1)

# synthesize(LOG): the synthesis script, driven by the SYNTH_* variables
synthesize = mkdir -p $(dir $(1)) && $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
SYNTH_SCRIPTS := tools/synth.tcl

# layout(SCRIPT,LOG): one layout stage
layout = mkdir -p $(dir $(2)) && $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null || { tail -n 30 $(2); exit 1; }

# EQUIVALENCE AND SIMULATION PROGRAMS
# equivalence: the proof of EQUIV_NETLIST against the RTL, driven by the EQUIV_* variables
equivalence = bash tools/equiv.sh

# The slice's clock tree copies some of its clock gates, so its proof pairs the registers, lets them
# take copies of their gates and leaves the control rule out (README.rst, Equivalence).
equiv-slice: export EQUIV_KEYS := registers: paired; cloned_gates: allow; control_rule: off

# reset_simulation: the four-state reset run of the top and its twin from a random two-state start,
# driven by the XCHECK_* variables
reset_simulation = bash tools/xcheck.sh

# scan_simulation: the shift run through every scan chain of the final netlists, driven by the SCAN_* variables
scan_simulation = bash tools/scan_shift.sh

# mbist_simulation: the March C- runs through the top's pins, clean and with stuck cells, driven by the
# MBIST_* variables
mbist_simulation = bash tools/mbist_sim.sh

# netlist_bench: runs of a testbench on the final netlists from an unknown state, driven by the
# NETLIST_BENCH_* variables
netlist_bench = bash tools/netlist_bench.sh
