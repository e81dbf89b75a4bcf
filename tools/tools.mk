# Tool commands of the flow; the Makefile and CI call only these names

TOOL_THREADS ?= 8

# Synthesis: script, design description, output folder, threads
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version)

# Place and route: runs one stage script of flow/
LAYOUT = laypnr -exit -no_splash -threads $(TOOL_THREADS)
LAYOUT_VERSION = $(shell laypnr --version)

# Logic patch of a metal-only ECO on the spare masters alone: patch, netlist, masters
MAP_SPARES = gatesyn tools/map_spares.tcl

# Equivalence of the last netlist with the RTL, in a real folder below build
REFERENCE = gatesyn ref --threads $(TOOL_THREADS)
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yaml
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# Simulation
SIMULATE = poppy sim

# Bench run on the RTL or a netlist with the kit's models: option file, top.
# The kit's cells have zero delays, so their timing blocks are left out. More
# simulation threads did not shorten these runs.
SIMULATE_BENCH = $(SIMULATE) -nospecify --threads 1 --build-threads 4 -f $(1) --top $(2)

# Equivalence job: $(1) folder, $(2) netlist, $(3) synthesis stages, $(4) RTL,
# run with the flow's thread count.
# The scan outputs come off both sides; scan_en and test_mode are held at 0,
# which also gives both core clock roots clk_core.
KIT_LIBS = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(word 1,$(KIT_LIBS)) $(1)/in/cells.lib
	cp $(word 2,$(KIT_LIBS)) $(1)/in/sram.lib
	$(REFERENCE) --top $(DESIGN_NAME) $(foreach lib,$(KIT_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/in/reference.found -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1
	python3 scripts/strip_ports.py scan_out < $(2) > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	sed 's/^threads: .*/threads: $(TOOL_THREADS)/' $(EQUIVALENCE_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(1)/run.log
endef
