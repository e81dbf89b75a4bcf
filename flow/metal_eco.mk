# Metal-only ECO of the routed base: the RTL patches of eco/ in a copy of the
# RTL, its synthesis, the logic patch against the base netlist mapped onto
# the spare kinds, with each new register on a spare flop of its clock, the
# rewired layout and its proof. With no patch in eco/ the stage runs all the
# same and must leave the base as it is.

ECO_DIR := $(BUILD_DIR)/metal_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(BLOCK)_synth.v
ECO_STEM := $(ECO_DIR)/$(BLOCK)_metal_eco
ECO_FILL_GDS := $(ECO_STEM)_filled.gds
ECO_PATCH := $(ECO_DIR)/patch.json
ECO_PATCH_MAPPED := $(ECO_DIR)/patch_mapped.v
ECO_SPARE_GATES := $(ECO_DIR)/spare_gates.tcl
ECO_ROUTED_DB := $(ECO_DIR)/$(BLOCK)_metal_eco_routed.odb

# The base is the routed database of this build with its netlist.
# ECO_BASE_DB may name another build's. The stage reads the base and never
# rebuilds it, so a change of the base scripts does not reach a frozen base.
ECO_BASE_DB ?= $(FINAL_DB)
ECO_BASE_NETLIST ?= $(ECO_BASE_DB:.odb=.v)
ECO_BASE_DEF ?= $(ECO_BASE_DB:.odb=.def)
ECO_BASE_FILES = $(ECO_BASE_DB) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(BUILD_DIR)/spares/spares.txt

.PHONY: metal-eco metal-eco-rtl metal-eco-synth metal-eco-patch equivalence-eco signoff-eco checks-eco review-eco-rtl function-eco check-eco-unchanged eco-spare-test check-eco-spare-test

metal-eco: $(ECO_STEM).odb $(ECO_DIR)/proof.done $(ECO_FILL_GDS)

metal-eco-rtl: $(ECO_DESIGN_JSON)

metal-eco-synth: $(ECO_SYNTH_NETLIST)

metal-eco-patch: $(ECO_DIR)/spare_gates$(if $(ECO_FAULT),_fault).tcl

# RTL copy with the patches applied in name order, and its design description
$(ECO_DIR)/rtl.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCHES),patches in name order)

$(ECO_DESIGN_JSON): $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp --parents $(RTL_FILES) $(ECO_DIR)/
	set -e; for patch in $(abspath $(ECO_PATCHES)); do patch -p1 -F 0 -s -d $(ECO_DIR) -i $$patch; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(ECO_DIR) $@

# Synthesis of the patched RTL exactly as the base, the reference of the proof
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))

$(ECO_DIR)/synth/inputs.sha256: $(ECO_DESIGN_JSON) FORCE
	$(call stamp,$(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION) $(THREADS))

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha256
	$(SYNTHESIZE) $(ECO_DESIGN_JSON) $@ $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/domains.rpt

# Patch against the netlist of the routed base, whose nets and load pins
# are those of the database after repair and scan. Scan stays in its
# functional state, and the scan outputs that stitching added are not
# compared.
ECO_HOLD := scan_en=0 test_mode=0
ECO_INSERTED := scan_out*

$(ECO_DIR)/base.sha256: FORCE
	@for file in $(ECO_BASE_FILES); do test -f $$file || { echo "metal-eco: no $$file, the routed base comes from make final"; exit 1; }; done
	$(call stamp,$(ECO_BASE_FILES),routed base)

$(ECO_DIR)/patch.sha256: $(ECO_DIR)/base.sha256 $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_DIR)/base.sha256 $(ECO_SYNTH_NETLIST) scripts/eco_patch.py scripts/netlist.py,$(LIB_FILES) $(ECO_HOLD) $(ECO_INSERTED))

$(ECO_PATCH): $(ECO_DIR)/patch.sha256
	python3 scripts/eco_patch.py find --base $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	    $(foreach lib,$(LIB_FILES),--liberty $(lib)) $(foreach item,$(ECO_HOLD),--hold $(item)) \
	    $(foreach port,$(ECO_INSERTED),--inserted '$(port)') --def $(ECO_BASE_DEF) --spare-record $(BUILD_DIR)/spares/spares.txt \
	    $(if $(ECO_PATCHES),,--empty) --out $@ --verilog $(ECO_DIR)/patch.v \
	    > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@grep -v '^  changed' $(ECO_DIR)/patch.log

# The patch on the masters of the free spares, then checked again in the
# base netlist. ECO_FAULT=load leaves one moved load on its base net, which
# the check must find, so make metal-eco-patch ECO_FAULT=load fails. With no
# patch no load moves, and the fault stops the mapping with a message.
ECO_SPARE_MASTERS = python3 -c 'import json, sys; \
    print(" ".join(sorted(sum(json.load(open(sys.argv[1]))["spare_masters"].values(), []))))' $(ECO_PATCH)

$(ECO_PATCH_MAPPED): $(ECO_PATCH) tools/map_spares.tcl
ifneq ($(ECO_PATCHES),)
	$(MAP_SPARES) $(ECO_DIR)/patch.v $@ $$($(ECO_SPARE_MASTERS)) > $(ECO_DIR)/map.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/map.log; exit 1; }
else
	cp $(ECO_DIR)/patch.v $@
endif

ECO_MAP = python3 scripts/eco_patch.py spares --patch $(ECO_PATCH) --mapped $(ECO_PATCH_MAPPED)

$(ECO_SPARE_GATES): $(ECO_PATCH_MAPPED) scripts/eco_patch.py
	$(ECO_MAP) --out $@

$(ECO_DIR)/spare_gates_fault.tcl: $(ECO_PATCH_MAPPED) scripts/eco_patch.py FORCE
	$(ECO_MAP) --fault $(ECO_FAULT) --out $@

# Layout: the patch on the spares of the routed base, then the finishing
# steps of the base under the stage name metal_eco, which write the
# database, DEF, netlist, GDS, picture and SPEF as $(ECO_STEM).*
$(ECO_DIR)/routed.sha256: $(ECO_DIR)/base.sha256 $(ECO_SPARE_GATES) FORCE
	$(call stamp,$(ECO_DIR)/base.sha256 $(ECO_SPARE_GATES) flow/metal_eco.tcl $(STAGE_COMMON) $(SDC_FILES),$(LAYOUT_VERSION) $(THREADS))

$(ECO_ROUTED_DB): $(ECO_DIR)/routed.sha256
	INPUT_DB=$(ECO_BASE_DB) SPARE_GATES=$(ECO_SPARE_GATES) OUTPUT_DB=$@ CORNERS="$(TIMING_CORNERS)" \
	    $(LAYOUT) flow/metal_eco.tcl > $(ECO_DIR)/metal_eco.log 2>&1 || { tail -30 $(ECO_DIR)/metal_eco.log; exit 1; }
	@grep '^metal_eco: [0-9]' $(ECO_DIR)/metal_eco.log

$(ECO_DIR)/finish.sha256: $(ECO_ROUTED_DB) FORCE
	$(call stamp,$(ECO_ROUTED_DB) flow/finish.tcl flow/stream.py flow/layout_view.py $(STAGE_COMMON) $(SDC_FILES),$(LAYOUT_VERSION) $(THREADS))

$(ECO_STEM).odb: $(ECO_DIR)/finish.sha256
	FINAL_STAGE=metal_eco SPARES_USED=$(ECO_DIR)/spares_used.txt INPUT_DB=$(ECO_ROUTED_DB) CORNERS="$(TIMING_CORNERS)" \
	    $(LAYOUT) flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 || { tail -30 $(ECO_DIR)/finish.log; exit 1; }
	@sed -n '/^metal_eco, extracted/,/capture_fast/p' $(ECO_DIR)/finish.log

$(ECO_STEM).v $(ECO_STEM).def $(ECO_STEM).spef $(ECO_STEM).gds: $(ECO_STEM).odb ;

# Fill of the ECO layout: the base's fill on every layer, with Metal1 to
# Metal5 taken out and filled again where the ECO changed their metal, then
# the fill check. With no patch the fill is the base's.
ECO_BASE_GDS ?= $(ECO_BASE_DB:.odb=.gds)
ECO_BASE_FILLED ?= $(patsubst %/final/$(BLOCK)_final.odb,%/fill/$(BLOCK)_filled.gds,$(ECO_BASE_DB))

$(ECO_DIR)/fill.sha256: $(ECO_STEM).odb FORCE
	@for file in $(ECO_BASE_GDS) $(ECO_BASE_FILLED); do test -f $$file || { echo "metal-eco: no $$file, the filled base comes from make fill"; exit 1; }; done
	$(call stamp,$(ECO_STEM).gds $(ECO_STEM).def $(ECO_BASE_GDS) $(ECO_BASE_FILLED) flow/eco_fill.py flow/fill.py flow/handoff_lef.py scripts/check_fill.py,eco fill)

$(ECO_FILL_GDS): $(ECO_DIR)/fill.sha256
	@rm -f $@
	$(PYTHON_EXE) flow/eco_fill.py --gds $(ECO_STEM).gds --def $(ECO_STEM).def --base-gds $(ECO_BASE_GDS) \
	    --base-filled $(ECO_BASE_FILLED) --tech-lef $(TECH_LEF) --cell-lefs $(SC_LEF) --macro-lefs $(ADDITIONAL_LEFS) \
	    --out $(ECO_DIR)/$(BLOCK)_metal_eco_unchecked.gds > $(ECO_DIR)/fill.log 2>&1 || { tail -20 $(ECO_DIR)/fill.log; exit 1; }
	@grep '^eco fill' $(ECO_DIR)/fill.log
	@$(MAKE) --no-print-directory check-fill CHECK_FILL_GDS=$(ECO_DIR)/$(BLOCK)_metal_eco_unchecked.gds \
	    FILL_STEM=$(ECO_STEM) FILL_DIR=$(ECO_DIR)
	@mv $(ECO_DIR)/$(BLOCK)_metal_eco_unchecked.gds $@

# Proof of the ECO netlist against the patched RTL, with the scan handling of
# the base's check, at ECO_PROOF_THREADS
ECO_PROOF_THREADS ?= $(THREADS)
$(ECO_DIR)/proof.done: private TOOL_THREADS = $(ECO_PROOF_THREADS)
$(ECO_DIR)/proof.done: $(ECO_STEM).v $(ECO_SYNTH_NETLIST)
	$(call run_equivalence,$(ECO_DIR)/equivalence,$(ECO_STEM).v,$(ECO_DIR)/synth/stages,$(ECO_RTL_FILES))
	@touch $@

equivalence-eco:
	rm -f $(ECO_DIR)/proof.done
	$(MAKE) --no-print-directory $(ECO_DIR)/proof.done

# Whole sign-off of the ECO layout, then the project's own checks and the
# hand-off views on it, in folders of their own below $(ECO_DIR)
ECO_CHECKS = CHECK_NETLIST=$(ECO_STEM).v CHECK_DEF=$(ECO_STEM).def CHECK_SPEF=$(ECO_STEM).spef \
    HANDOFF_GDS=$(ECO_FILL_GDS) FILL_GDS=$(ECO_FILL_GDS) FILL_STEM=$(ECO_STEM) DENSITY_DIR=$(ECO_DIR)/density \
    FILL_TIMING_DB=$(ECO_STEM).odb FILL_TIMING_DIR=$(ECO_DIR)/fill_timing \
    LAYOUT_CHECK_DIR=$(ECO_DIR)/check FINAL_DB=$(ECO_STEM).odb FINAL_STEM=$(ECO_STEM) ECO_BASE_DB=$(ECO_BASE_DB) \
    HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK_DIR=$(ECO_DIR)/handoff_test CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST)

signoff-eco: $(ECO_STEM).odb $(ECO_DIR)/proof.done
	@status=0; \
	signoff run signoff/vdb_eco.toml -j $(THREADS) --out build/signoff/vdb-eco $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

checks-eco: $(ECO_STEM).odb $(ECO_DIR)/proof.done
	$(call own_checks,$(ECO_CHECKS),$(ECO_DIR)/check)

# Every review case on the patched RTL, part of the test command
review-eco-rtl: $(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory review-rtl REVIEW_RTL=$(ECO_DIR) LAYOUT_CHECK_DIR=$(ECO_DIR)/check

# Lock, design description and testbench of the patched RTL
function-eco: $(ECO_DESIGN_JSON)
	signoff run signoff/vdb_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function-eco

# With no patch in eco/ the stage must keep every cell in place (the layout
# step checks that) and write the netlist and DEF of the base again, byte
# for byte, and its fill must be the base's, shape for shape.
# ECO_BASE_NETLIST or ECO_BASE_DB naming another build makes it fail.
check-eco-unchanged: $(ECO_STEM).odb $(ECO_DIR)/proof.done $(ECO_FILL_GDS)
	@test -z "$(ECO_PATCHES)" || { echo "check-eco-unchanged: eco/ holds patches"; exit 1; }
	cmp $(ECO_BASE_NETLIST) $(ECO_STEM).v
	cmp $(ECO_BASE_DB:.odb=.def) $(ECO_STEM).def
	strmcmp $(ECO_BASE_FILLED) $(ECO_FILL_GDS)
	@echo "check-eco-unchanged: the stage with no patch left the netlist, DEF and filled GDS of the base as they were"

# The stage on a test patch that adds registers, in a build folder of its
# own that holds the base's DEF and spare record beside the ECO, so that the
# ECO sign-off finds both with -D build=$(ECO_TEST_DIR). The base is read
# where it stands. ECO_TEST_FAULT=flops takes a patch with more new pixel
# registers than the base has free pixel spare flops, on which the stage
# must stop.
ifneq ($(filter-out flops,$(ECO_TEST_FAULT)),)
$(error ECO_TEST_FAULT is flops, not '$(ECO_TEST_FAULT)')
endif
ECO_TEST_DIR := build/eco_spare_test$(if $(ECO_TEST_FAULT),_fault)
ECO_TEST_PATCH := tests/cases/eco_spare_flops$(if $(ECO_TEST_FAULT),_short).patch

eco-spare-test:
	@mkdir -p $(ECO_TEST_DIR)/final $(ECO_TEST_DIR)/spares
	@cmp -s $(ECO_BASE_DEF) $(ECO_TEST_DIR)/final/$(BLOCK)_final.def || cp $(ECO_BASE_DEF) $(ECO_TEST_DIR)/final/$(BLOCK)_final.def
	@cmp -s $(BUILD_DIR)/spares/spares.txt $(ECO_TEST_DIR)/spares/spares.txt || cp $(BUILD_DIR)/spares/spares.txt $(ECO_TEST_DIR)/spares/
	$(MAKE) --no-print-directory metal-eco BUILD_DIR=$(ECO_TEST_DIR) ECO_PATCHES=$(ECO_TEST_PATCH) \
	    ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_BASE_DEF=$(ECO_BASE_DEF)

# The test ECO's netlist must shift through the chains of the base's scan
# description, since every spare flop it used keeps its place in its chain.
# The shift runs in the test build, whose netlist it must not remake, and
# writes into the check folder of the test ECO, as checks-eco does for the
# ECO of this build.
ECO_TEST_NETLIST = $(ECO_TEST_DIR)/metal_eco/$(BLOCK)_metal_eco.v
ECO_TEST_CHECK_DIR = $(ECO_TEST_DIR)/metal_eco/check

check-eco-spare-test: eco-spare-test
	$(MAKE) --no-print-directory -o $(ECO_TEST_NETLIST) check-scan CHECK_NETLIST=$(ECO_TEST_NETLIST) \
	    SCAN_CHAINS=$(SCAN_CHAINS) BUILD_DIR=$(ECO_TEST_DIR) LAYOUT_CHECK_DIR=$(ECO_TEST_CHECK_DIR)
