# ------------------------------------------------------------------
# flow.mk    Implementation flow targets of Sakai-PBM
# ------------------------------------------------------------------

BLOCK       ?= sakai_pbm
FLOW_DIR    ?= $(BUILD)/flow/$(BLOCK)
FLOW_LIB    := $(BUILD)/flow/lib
FLOW_HOME   ?= /opt/orfs/flow
FLOW_RTL    ?= rtl/pbm_pkg.sv $(filter-out rtl/pbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_CONFIG ?= signoff/sakai_pbm.toml
OPENROAD    := openroad -no_init -no_splash -exit
YOSYS       := TMPDIR=/tmp yosys -q

export BLOCK FLOW_DIR FLOW_LIB FLOW_HOME FLOW_RTL

FLOW_COMMON := flow/$(BLOCK)/setup.tcl flow/views.tcl
FLOW_SDC    := flow/constraints/func.sdc flow/constraints/shift.sdc

.PHONY: flow-synth flow-floorplan flow-place flow-timing flow-image flow-image-routed flow-early flow-crossings ci-flow
.PHONY: flow-cts flow-route flow-final flow-eco flow-hold-cells power-sources signoff handoff release

# ------------------------------------------------------------------
# Run-time copies of the kit's Liberty
# ------------------------------------------------------------------

# ABC reads no compressed Liberty, so the standard-cell views are unpacked
# under build/ for each run.
$(FLOW_LIB)/unpacked:
	mkdir -p $(@D)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_{SS,FF}_nldm_2*; do \
	    zcat -f $$lib > $(@D)/$$(basename $$lib .gz); \
	done
	touch $@

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(FLOW_DIR)/1_synth.v: $(FLOW_RTL) flow/synth.tcl $(FLOW_COMMON) $(FLOW_LIB)/unpacked
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(YOSYS) -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) \
                             flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tcl flow/$(BLOCK)/power.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_place.log flow/place.tcl

$(FLOW_DIR)/reports/3_place_wns.txt: $(FLOW_DIR)/3_place.odb flow/timing.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_timing.log flow/timing.tcl

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl flow/scan_restitch.tcl \
                       flow/scan_common.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/4_cts.log flow/cts.tcl

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_1_grt.log flow/route.tcl

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_route.log flow/detail_route.tcl

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb flow/finish.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/6_final.log flow/finish.tcl

# The route session writes the routed views, and a last session on its
# extraction swaps cells to their SLVT twins, which changes no wire, and
# writes the database, DEF and netlist again.
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_final.odb flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl \
                       flow/scan_common.tcl flow/eco_swaps.tcl flow/routed_swaps.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_DIR)/logs/7_eco.log flow/eco.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/7_eco_swaps.log flow/eco_swaps.tcl

flow-synth: $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-place: $(FLOW_DIR)/3_place.odb
flow-timing: $(FLOW_DIR)/reports/3_place_wns.txt
flow-cts: $(FLOW_DIR)/4_cts.odb
flow-route: $(FLOW_DIR)/5_route.odb
flow-final: $(FLOW_DIR)/6_final.gds
flow-eco: $(FLOW_DIR)/7_eco.gds

# Hold cells by the endpoint that each one protects, and the scan hops,
# of one database (the final stage unless HOLD_DATABASE is given).
HOLD_DATABASE ?= $(FLOW_DIR)/7_eco.odb

flow-hold-cells: flow/hold_cells.tcl
	HOLD_DATABASE=$(HOLD_DATABASE) HOLD_REPORT=$(FLOW_DIR)/reports/$(basename $(notdir $(HOLD_DATABASE)))_hold_cells.txt \
	    $(OPENROAD) -log $(FLOW_DIR)/logs/hold_cells.log flow/hold_cells.tcl
	cat $(FLOW_DIR)/reports/$(basename $(notdir $(HOLD_DATABASE)))_hold_cells.txt

# The picture in runs/ is generated here and committed.
flow-image: $(FLOW_DIR)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(ROOT)/runs/$(BLOCK)_placed.png IMAGE_DATABASE=$< \
	    openroad -no_init -no_splash -gui -log $(FLOW_DIR)/logs/image.log flow/image.tcl

flow-image-routed: $(FLOW_DIR)/7_eco.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(ROOT)/runs/$(BLOCK)_routed.png IMAGE_DATABASE=$< \
	    openroad -no_init -no_splash -gui -log $(FLOW_DIR)/logs/image_routed.log flow/image.tcl

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout reads the DEF with a run-time copy of the platform's technology
# file whose LEF paths count from the DEF's folder. A LEF that it misses
# costs the GDS its vias with only a warning, so the warning stops the
# rule. The kit has no layout of the fake memories, so they stay empty
# cells.
GDS_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(GDS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(GDS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(GDS_PLATFORM)/lef/fakeregfile_128x64.lef \
                $(GDS_PLATFORM)/lef/fakeram_256x128.lef \
                $(GDS_PLATFORM)/lef/fakeram7_256x256.lef
GDS_CELLS    := $(GDS_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(GDS_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/klayout.lyt: $(GDS_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(FLOW_DIR)/$*.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(FLOW_DIR)/logs/$*_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/$*_gds.log; rm -f $@; exit 1)
	! grep -m 5 'not found in LEF' $(FLOW_DIR)/logs/$*_gds.log || (rm -f $@; exit 1)

# ------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------

# signoff/sakai_pbm_power.toml is generated here from the placed grid and
# committed.
power-sources: $(FLOW_DIR)/3_place.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --output signoff/$(BLOCK)_power.toml

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The project's own target checks run on the final database as well, its
# hold cells are counted, and then the write-queue ECO is taken on it,
# signed off, and the views of both databases are built (make handoff). A failure of any part fails
# the target once every part has run.
signoff: $(FLOW_DIR)/7_eco.gds
	status=0; \
	$(MAKE) -k check-targets check-clock-trees scan-shift four-state \
	    CTS_DATABASE=$(FLOW_DIR)/7_eco.odb SCAN_DATABASE=$(FLOW_DIR)/7_eco.odb || status=1; \
	$(MAKE) flow-hold-cells HOLD_DATABASE=$(FLOW_DIR)/7_eco.odb || status=1; \
	signoff run $(FLOW_CONFIG) --record --out $(BUILD)/signoff/$(BLOCK) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# The write-queue ECO is taken on the final database and signed off, and
# the views of both databases are built, four OpenROAD sessions at a
# time. It reads the database that make signoff signs off but does not
# run sign-off on it again. A failure of either part fails the target
# once both parts have run.
VIEWS_JOBS ?= 4

handoff: $(FLOW_DIR)/7_eco.gds
	status=0; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) -j $(VIEWS_JOBS) views VIEWS_ECO_DATABASE=$(ECO_FLOW_DIR)/$(ECO_STAGE).odb || status=1; \
	exit $$status

# Release: the sign-off tool's release bars on the frozen and the ECO
# databases, each in a run of its own after make signoff and make handoff
# have built them. A failure of either fails the target once both have
# run.
release:
	status=0; \
	signoff run $(FLOW_CONFIG) --release --out $(BUILD)/signoff/$(BLOCK)_release || status=1; \
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/$(BLOCK)_eco_release || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

flow-early: $(FLOW_DIR)/3_place.odb
	signoff run $(FLOW_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff/sakai_pbm.early

# The crossings check reads the synthesized netlist and the placed
# database's constraints, so CI runs it on the placement as well.
flow-crossings: $(FLOW_DIR)/3_place.odb
	signoff run $(FLOW_CONFIG) -D stage=3_place --only crossings --out $(BUILD)/signoff/sakai_pbm.crossings

ci-flow: flow-timing check-floorplan check-floorplan-bad flow-early flow-crossings
