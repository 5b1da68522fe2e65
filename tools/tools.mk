# the four tools of the flow and their common options

THREADS ?= 4

# synthesis: $(SYNTH) $(SYNTH_SCRIPT) LEVEL FOLDER $(SYNTH_OPTIONS) FILES
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_OPTIONS := threads=$(THREADS)

# place and route, OpenROAD Tcl: $(PNR) SCRIPT
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)

# four-state simulation: $(SIM) FILES
SIM := poppy sim --threads $(THREADS)

# the simulator's Verilator front end: $(call VERILATE,TOP,BUILD_FOLDER,PROGRAM,FILES)
VERILATE = poppy verilate --binary --timing -j $(THREADS) -Wno-fatal --top-module $(1) --Mdir $(2) -o $(3) $(4)

# equivalence: $(EQUIV) JOB, run in the job's own folder
EQUIV := eqcheck --config
EQUIV_OPTIONS := threads=$(THREADS)

# the placed lane has scan chains, whose ends leave the reference and become wires of the netlist
EQUIV_PLACED_OPTIONS := $(EQUIV_OPTIONS) remove=scan_out
