# ------------------------------------------------------------------
# eco.mk    Write-queue check ECO on the signed-off block
# ------------------------------------------------------------------

ECO_STAGE    := 8_write_queue
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_ROOT     := $(BUILD)/eco
ECO_SRC      := $(ECO_ROOT)/src
ECO_DESIGN   := $(ECO_ROOT)/design.json
ECO_FLOW_DIR := $(BUILD)/flow_eco/$(BLOCK)
ECO_START    ?= $(FLOW_DIR)/7_eco
ECO_CONFIG   := signoff/$(BLOCK)_eco.toml
ECO_COPIED   := rtl sim tb model tests doc signoff design.json
ECO_FILES    := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null)

# Cells that the patch leaves without loads are removed, which the
# frozen placement check counts as changes (ECO_DEAD=keep leaves them
# placed). New cells are placed among the cells that they connect to
# (ECO_SEEDS=kept_area holds them in the soft blockage beside the free
# path, where runs 20 to 25 put them, 47 to 114 um from the write queue's
# tags and the free path's registers that the signed-off placement
# holds). Neither setting is a prerequisite, so a change of either needs
# the patch or the stage removed by hand.
ECO_DEAD     ?= remove
ECO_SEEDS    ?= connections

.PHONY: eco-source eco-synth eco-patch eco-except eco-place eco-global-route eco-final eco-image signoff-eco eco-force

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The frozen sources stay as they are. The ECO patches are applied to a
# fresh copy, and a patch that does not apply cleanly stops the rule. The
# patch carries the case generator, not its output, so the copy's cases
# are generated again after it.
$(ECO_SRC)/patched.txt: $(ECO_FILES) $(ECO_PATCHES)
	test -n "$(ECO_PATCHES)" || { echo "no ECO patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(abspath $(ECO_PATCHES)); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; \
	done
	cd $(ECO_SRC)/model && $(PYTHON) pbm_cases.py --out ../tests/cases > /dev/null
	sha256sum $(ECO_PATCHES) > $@

# Synthesis follows the copy's RTL by content, so that a change in the
# other folders does not synthesize the block again.
$(ECO_ROOT)/rtl.txt: $(ECO_SRC)/patched.txt
	cd $(ECO_SRC) && LC_ALL=C sha256sum rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off reads the patched sources from the project's root, so the
# copy's design description is rewritten with paths into the copy.
$(ECO_DESIGN): $(ECO_SRC)/patched.txt scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --root $(ROOT) --output $@

eco-source: $(ECO_DESIGN)

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The project's own synthesis script and settings, with the copy's RTL in
# the same order as the frozen list: the package first, then by name.
$(ECO_FLOW_DIR)/1_synth.v: $(ECO_ROOT)/rtl.txt flow/synth.tcl $(FLOW_COMMON) $(FLOW_LIB)/unpacked
	mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	rtl="$(ECO_SRC)/rtl/pbm_pkg.sv $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv | grep -v '/pbm_pkg\.sv$$' | tr '\n' ' ')"; \
	FLOW_DIR=$(ECO_FLOW_DIR) FLOW_RTL="$$rtl" $(YOSYS) -l $(ECO_FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl

eco-synth: $(ECO_FLOW_DIR)/1_synth.v

# ------------------------------------------------------------------
# Signed-off database
# ------------------------------------------------------------------

# The signed-off database is taken as it stands and never rebuilt from
# here. Its size and time stand in for it, with those of its parasitics.
$(ECO_FLOW_DIR)/start.txt: eco-force
	mkdir -p $(@D)/logs $(@D)/reports
	for file in $(ECO_START).odb $(ECO_START).spef; do \
	    test -f $$file || { echo "no signed-off view $$file (make flow-eco)"; exit 1; }; \
	done
	stat -c '%n %s %Y' $(ECO_START).odb $(ECO_START).spef > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-force:

# ------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------

$(ECO_FLOW_DIR)/8_0_start.txt: $(ECO_FLOW_DIR)/start.txt flow/eco_dump.tcl $(FLOW_COMMON) $(FLOW_LIB)/unpacked
	ECO_START=$(ECO_START) FLOW_DIR=$(ECO_FLOW_DIR) \
	    $(OPENROAD) -log $(ECO_FLOW_DIR)/logs/8_0_start.log flow/eco_dump.tcl

$(ECO_FLOW_DIR)/8_1_patch.tcl: $(ECO_FLOW_DIR)/1_synth.v $(ECO_FLOW_DIR)/8_0_start.txt scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --synth $(ECO_FLOW_DIR)/1_synth.v --start $(ECO_FLOW_DIR)/8_0_start.txt \
	    --dead $(ECO_DEAD) --work $(ECO_FLOW_DIR)/patch --report $(ECO_FLOW_DIR)/reports/8_1_patch.txt --output $@

eco-patch: $(ECO_FLOW_DIR)/8_1_patch.tcl

# The removed cells are exceptions to the frozen placement. Their names
# come from the frozen database that the patch is made on, so the include
# file of the ECO configuration is written here from the patch report.
ECO_EXCEPT := $(ECO_FLOW_DIR)/$(BLOCK)_eco_removed.toml

$(ECO_EXCEPT): $(ECO_FLOW_DIR)/8_1_patch.tcl scripts/eco_except.py
	$(PYTHON) scripts/eco_except.py --report $(ECO_FLOW_DIR)/reports/8_1_patch.txt --output $@

eco-except: $(ECO_EXCEPT)

# ------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------

ECO_INPUTS := $(ECO_FLOW_DIR)/8_1_patch.tcl $(ECO_FLOW_DIR)/start.txt flow/eco_change.tcl flow/eco_route.tcl \
              flow/routed_swaps.tcl \
              $(FLOW_SDC) $(FLOW_COMMON)
eco_session = ECO_START=$(ECO_START) FLOW_DIR=$(ECO_FLOW_DIR) ECO_STAGE=$(ECO_STAGE) ECO_STOP=$(1) ECO_FROM=$(2) \
    ECO_SEEDS=$(ECO_SEEDS) $(OPENROAD) -log $(ECO_FLOW_DIR)/logs/$(ECO_STAGE)$(if $(1),_$(1))$(if $(2),_$(subst global_route,route,$(2))).log \
    flow/eco_change.tcl

# The stage keeps its database at global route, and the detailed route,
# fill and views start from it in a session of their own.
$(ECO_FLOW_DIR)/$(ECO_STAGE)_global_route.odb: $(ECO_INPUTS)
	$(call eco_session,global_route,)

# The route session writes the routed views, and a last session on its
# extraction swaps new cells, then signed-off ones, on failing paths or
# near the slew limit, and the late clk tree cells, to their SLVT twins,
# which changes no wire, and writes the database, DEF and netlist again.
$(ECO_FLOW_DIR)/$(ECO_STAGE).odb: $(ECO_FLOW_DIR)/$(ECO_STAGE)_global_route.odb flow/eco_change.tcl flow/eco_route.tcl \
                                  flow/routed_swaps.tcl \
                                  $(FLOW_SDC) $(FLOW_COMMON)
	$(call eco_session,,global_route)
	$(call eco_session,,routed)

# The stage can also stop ahead of routing and keep its database under
# that step's name.
eco-place: $(ECO_INPUTS)
	$(call eco_session,place,)

eco-global-route: $(ECO_FLOW_DIR)/$(ECO_STAGE)_global_route.odb

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The same streaming as the frozen stages, with a technology file whose
# LEF paths count from this folder.
$(ECO_FLOW_DIR)/klayout.lyt: $(GDS_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(ECO_FLOW_DIR)

$(ECO_FLOW_DIR)/%.gds: $(ECO_FLOW_DIR)/%.odb $(ECO_FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(ECO_FLOW_DIR)/$*.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(ECO_FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(ECO_FLOW_DIR)/logs/$*_gds.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/logs/$*_gds.log; rm -f $@; exit 1)
	! grep -m 5 'not found in LEF' $(ECO_FLOW_DIR)/logs/$*_gds.log || (rm -f $@; exit 1)

eco-final: $(ECO_FLOW_DIR)/$(ECO_STAGE).gds

# Pictures of the ECO database, generated here and committed: the whole
# block, and the area that holds the new cells in run 27 (x 91 to 175 um,
# y 16 to 151 um) with a margin of about 3 um.
ECO_IMAGE_AREA := 88.0 12.0 178.0 154.0

eco-image: $(ECO_FLOW_DIR)/$(ECO_STAGE).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(ROOT)/runs/$(BLOCK)_eco_routed.png IMAGE_DATABASE=$< \
	    openroad -no_init -no_splash -gui -log $(ECO_FLOW_DIR)/logs/image.log flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(ROOT)/runs/$(BLOCK)_eco_area.png IMAGE_DATABASE=$< \
	    IMAGE_AREA="$(ECO_IMAGE_AREA)" \
	    openroad -no_init -no_splash -gui -log $(ECO_FLOW_DIR)/logs/image_area.log flow/image.tcl

# ------------------------------------------------------------------
# Sign-off of the ECO database
# ------------------------------------------------------------------

# As for the frozen block, the project's own checks run on the ECO
# database too, and a failure of either part fails the target.
signoff-eco: $(ECO_FLOW_DIR)/$(ECO_STAGE).gds $(ECO_FLOW_DIR)/1_synth.v $(ECO_DESIGN) $(ECO_EXCEPT)
	status=0; \
	$(MAKE) -k check-clock-trees scan-shift \
	    CTS_DATABASE=$(ECO_FLOW_DIR)/$(ECO_STAGE).odb CTS_SPEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).spef \
	    SCAN_DATABASE=$(ECO_FLOW_DIR)/$(ECO_STAGE).odb || status=1; \
	signoff run $(ECO_CONFIG) --record --out $(BUILD)/signoff/$(BLOCK)_eco || status=1; \
	exit $$status
