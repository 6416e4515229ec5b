# ------------------------------------------------------------------
# checks.mk    Floorplan and scan checks of the placed block
# ------------------------------------------------------------------

CHECK_LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS      := $(CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(CHECK_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(CHECK_LEF_DIR)/fakeregfile_128x64.lef \
                   $(CHECK_LEF_DIR)/fakeram_256x128.lef \
                   $(CHECK_LEF_DIR)/fakeram7_256x256.lef
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def \
                   --limits signoff/$(BLOCK).limits.toml --lef $(CHECK_LEFS)

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOORPLAN_CHECK) --settings flow/$(BLOCK)/setup.tcl

# The check must refuse a settings file with a signal layer above M7, a
# higher utilization, half the scan chains and the tiler on the east edge.
check-floorplan-bad: $(FLOW_DIR)/3_place.odb
	$(FLOORPLAN_CHECK) --settings tests/cases/flow_settings_bad.tcl \
	    > $(FLOW_DIR)/reports/check_floorplan_bad.txt; test $$? -eq 1
	grep -q "FLOORPLAN CHECK FAIL" $(FLOW_DIR)/reports/check_floorplan_bad.txt
	grep -q "signals route up to M9" $(FLOW_DIR)/reports/check_floorplan_bad.txt
	grep -q "utilization 0.7 is not" $(FLOW_DIR)/reports/check_floorplan_bad.txt
	grep -q "settings: 4 scan chains" $(FLOW_DIR)/reports/check_floorplan_bad.txt
	grep -q "pin edges" $(FLOW_DIR)/reports/check_floorplan_bad.txt
	@echo "check-floorplan refused the bad settings"

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

SCAN_DATABASE ?= $(FLOW_DIR)/3_place.odb
SCAN_DIR      := $(BUILD)/scan_shift
SCAN_SHIFT    := $(PYTHON) scripts/scan_shift.py --library-dir $(FLOW_LIB) \
                 --models sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_256x256.v sim/fakeram_256x128.v \
                 sim/fakeregfile_128x64.v

.PHONY: scan-shift scan-shift-broken

scan-shift: $(SCAN_DATABASE) $(FLOW_LIB)/unpacked
	$(SCAN_SHIFT) --database $(SCAN_DATABASE) --work $(SCAN_DIR)/placed

# Chain 3 must show mismatches once its middle flop takes its scan input
# from functional logic.
scan-shift-broken: $(SCAN_DATABASE) $(FLOW_LIB)/unpacked
	$(SCAN_SHIFT) --database $(SCAN_DATABASE) --work $(SCAN_DIR)/broken \
	    --move-scan-input 3 --copy $(SCAN_DIR)/broken/netlist_broken.v
	$(SCAN_SHIFT) --netlist $(SCAN_DIR)/broken/netlist_broken.v --work $(SCAN_DIR)/broken \
	    > $(SCAN_DIR)/broken/report.txt; test $$? -eq 1
	grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/broken/report.txt
	grep -Eq "^chain 3: [0-9]+ flops, [0-9]+ bits checked, [1-9][0-9]* mismatches" $(SCAN_DIR)/broken/report.txt
	@echo "scan-shift found the broken chain"

# ------------------------------------------------------------------
# Targets outside the sign-off command
# ------------------------------------------------------------------

CTS_DATABASE  ?= $(FLOW_DIR)/4_cts.odb
TARGET_DIR    := $(BUILD)/targets
TARGET_CHECK  := $(PYTHON) scripts/check_targets.py --settings flow/$(BLOCK)/setup.tcl \
                 --limits signoff/$(BLOCK).limits.toml --lef $(CHECK_LEFS) --plan doc/plan.rst --block $(BLOCK)

.PHONY: check-targets check-targets-bad check-clock-trees check-clock-trees-bad

check-targets: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb
	$(TARGET_CHECK) --floorplan $(FLOW_DIR)/2_floorplan.odb --database $(FLOW_DIR)/3_place.odb \
	    --work $(TARGET_DIR)/placed

# Half the LVT cells made SLVT, forty rows taken off the core, a tiler
# pin moved east and a frozen core one row taller than the freeze
# netlist's area gives must each be refused, and so must a freeze netlist
# area that gives another core.
TARGET_BAD    := $(TARGET_CHECK:flow/$(BLOCK)/setup.tcl=$(TARGET_DIR)/bad/setup_core.tcl)
TARGET_BAD_AREA := $(TARGET_CHECK:flow/$(BLOCK)/setup.tcl=$(TARGET_DIR)/bad/setup_area.tcl)

check-targets-bad: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb
	mkdir -p $(TARGET_DIR)/bad
	sed 's/^set frozen_core_um .*/set frozen_core_um {219.402 164.970}/' flow/$(BLOCK)/setup.tcl \
	    > $(TARGET_DIR)/bad/setup_core.tcl
	sed 's/^set freeze_cells_um2 .*/set freeze_cells_um2 11000.0/' flow/$(BLOCK)/setup.tcl \
	    > $(TARGET_DIR)/bad/setup_area.tcl
	DATABASE=$(FLOW_DIR)/3_place.odb BAD_DATABASE=$(TARGET_DIR)/bad/targets_bad.odb \
	    $(OPENROAD) -log $(TARGET_DIR)/bad/targets_bad.log tests/cases/targets_bad.tcl
	$(TARGET_BAD) --floorplan $(TARGET_DIR)/bad/targets_bad.odb --database $(TARGET_DIR)/bad/targets_bad.odb \
	    --work $(TARGET_DIR)/bad > $(TARGET_DIR)/bad/report.txt; test $$? -eq 1
	grep -q "TARGET CHECK FAIL" $(TARGET_DIR)/bad/report.txt
	grep -q "FAIL cells: SLVT share" $(TARGET_DIR)/bad/report.txt
	grep -q "FAIL outline: core margins" $(TARGET_DIR)/bad/report.txt
	grep -q "FAIL outline: aspect" $(TARGET_DIR)/bad/report.txt
	grep -q "FAIL outline: core .* is not the frozen core" $(TARGET_DIR)/bad/report.txt
	grep -q "FAIL utilization: frozen core 219.402 x 164.970 um is not the core" $(TARGET_DIR)/bad/report.txt
	grep -q "FAIL pins: 1 pins" $(TARGET_DIR)/bad/report.txt
	$(TARGET_BAD_AREA) --floorplan $(FLOW_DIR)/2_floorplan.odb --work $(TARGET_DIR)/bad_area \
	    > $(TARGET_DIR)/bad/report_area.txt; test $$? -eq 1
	grep -q "FAIL utilization: frozen core 219.402 x 164.700 um is not the core" $(TARGET_DIR)/bad/report_area.txt
	grep -q "FAIL utilization: .* at RTL freeze, not 56%" $(TARGET_DIR)/bad/report_area.txt
	@echo "check-targets refused the bad database and settings"

# The routed tree is measured with the final extraction, an earlier one
# with the placement estimate (CTS_SPEF= empty).
CTS_SPEF      ?= $(if $(filter %6_final.odb %7_eco.odb,$(CTS_DATABASE)),$(CTS_DATABASE:.odb=.spef))

check-clock-trees: $(FLOW_LIB)/unpacked
	$(TARGET_CHECK) --clock-tree $(CTS_DATABASE) $(if $(CTS_SPEF),--spef $(CTS_SPEF)) --root $(ROOT) \
	    --work $(TARGET_DIR)/clock

# The placed database has no clock tree and must be refused.
check-clock-trees-bad: $(FLOW_DIR)/3_place.odb $(FLOW_LIB)/unpacked
	$(TARGET_CHECK) --clock-tree $(FLOW_DIR)/3_place.odb --root $(ROOT) --work $(TARGET_DIR)/clock_bad \
	    > $(TARGET_DIR)/clock_bad.txt; test $$? -eq 1
	grep -q "FAIL clock trees: clk has no tree" $(TARGET_DIR)/clock_bad.txt
	grep -q "FAIL clock trees: apb_pclk has no tree" $(TARGET_DIR)/clock_bad.txt
	@echo "check-clock-trees refused the placed database"
