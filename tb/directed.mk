# ------------------------------------------------------------------
# directed.mk    Directed testbench targets
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

DIRECTED_DIR    := $(BUILD)/bench_directed
DIRECTED_RTL    := rtl/pbm_pkg.sv $(filter-out rtl/pbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DIRECTED_MODELS := $(sort $(wildcard sim/*.v))
DIRECTED_TB     := tb/sakai_pbm_directed_tb.sv
DIRECTED_BIN    := $(DIRECTED_DIR)/obj/Vsakai_pbm_directed_tb
DIRECTED_PERIOD := 1.0667
DIRECTED_JOBS   := 4
VERILATOR       ?= verilator

DIRECTED_RUNS   := descriptors_out_table_empty descriptors_out_parked_on_empty third_sweep_ahead \
                   end_of_pass_in_link snapshot_cut_by_reset snapshot_reset_rewrite \
                   descriptors_out_next_pass_slots descriptors_out_slots_held \
                   descriptors_out_ended_banks_pairs errors_at_core_reset \
                   descriptors_out_parked_refill \
                   descriptors_out_parked_refill_bank0

DIRECTED_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Werror-INITIALDLY -Werror-MULTIDRIVEN --top-module sakai_pbm_directed_tb -j $(DIRECTED_JOBS)

.PHONY: bench-directed bench-directed-build

# ------------------------------------------------------------------
# Verilator directed bench
# ------------------------------------------------------------------

bench-directed-build: $(DIRECTED_BIN)

$(DIRECTED_BIN): $(DIRECTED_TB) $(DIRECTED_RTL) $(DIRECTED_MODELS)
	mkdir -p $(DIRECTED_DIR)
	$(VERILATOR) $(DIRECTED_FLAGS) --Mdir $(DIRECTED_DIR)/obj $(DIRECTED_RTL) $(DIRECTED_MODELS) $(DIRECTED_TB) \
	  > $(DIRECTED_DIR)/build.log 2>&1 || { tail -n 40 $(DIRECTED_DIR)/build.log; exit 1; }

# Each run starts from power-up. A run passes only when its last line,
# ahead of the simulator's own closing lines, is BENCH PASS.
bench-directed: $(DIRECTED_BIN)
	@printf '%s\n' $(DIRECTED_RUNS) | xargs -P $(DIRECTED_JOBS) -I RUN sh -c \
	  '$(DIRECTED_BIN) +test=RUN +period_ns=$(DIRECTED_PERIOD) > $(DIRECTED_DIR)/RUN.log 2>&1; \
	   if [ "$$(grep -v "^- " $(DIRECTED_DIR)/RUN.log | tail -n 1)" = "BENCH PASS" ] && \
	      ! grep -q "BENCH FAIL" $(DIRECTED_DIR)/RUN.log; then echo "PASS RUN"; else echo "FAIL RUN"; fi' \
	  | sort -k2 | tee $(DIRECTED_DIR)/verdicts.txt
	@! grep -q "^FAIL" $(DIRECTED_DIR)/verdicts.txt

# ------------------------------------------------------------------
# Faults that the directed bench must catch
# ------------------------------------------------------------------

# Each patch removes one register's reset from a copy of the RTL. The
# directed bench built on that copy must end errors_at_core_reset with
# BENCH FAIL and an error of that run; a copy that does not build fails
# the target.
DIRECTED_FAULT_DIR := $(DIRECTED_DIR)/fault
DIRECTED_FAULTS    := expander_box_error_reset expander_command_error_reset
DIRECTED_FAULT_RUN := errors_at_core_reset

.PHONY: bench-directed-fault $(addprefix bench-directed-fault-,$(DIRECTED_FAULTS))

bench-directed-fault: $(addprefix bench-directed-fault-,$(DIRECTED_FAULTS))

$(addprefix bench-directed-fault-,$(DIRECTED_FAULTS)): bench-directed-fault-%:
	rm -rf $(DIRECTED_FAULT_DIR)/$*
	mkdir -p $(DIRECTED_FAULT_DIR)/$*
	cp -r rtl $(DIRECTED_FAULT_DIR)/$*/rtl
	patch -s -d $(DIRECTED_FAULT_DIR)/$* -p1 < tests/faults/$*.patch
	$(VERILATOR) $(DIRECTED_FLAGS) --Mdir $(DIRECTED_FAULT_DIR)/$*/obj \
	  $(addprefix $(DIRECTED_FAULT_DIR)/$*/,$(DIRECTED_RTL)) $(DIRECTED_MODELS) $(DIRECTED_TB) \
	  > $(DIRECTED_FAULT_DIR)/$*/build.log 2>&1 || { tail -n 40 $(DIRECTED_FAULT_DIR)/$*/build.log; exit 1; }
	$(DIRECTED_FAULT_DIR)/$*/obj/Vsakai_pbm_directed_tb +test=$(DIRECTED_FAULT_RUN) +period_ns=$(DIRECTED_PERIOD) \
	  > $(DIRECTED_FAULT_DIR)/$*/run.log 2>&1 || true
	@grep "^ERROR" $(DIRECTED_FAULT_DIR)/$*/run.log || true
	@if [ "$$(grep -v "^- " $(DIRECTED_FAULT_DIR)/$*/run.log | tail -n 1)" = "BENCH FAIL" ] && \
	    grep -q "^ERROR .*$(DIRECTED_FAULT_RUN)" $(DIRECTED_FAULT_DIR)/$*/run.log; then \
	  echo "$(DIRECTED_FAULT_RUN) failed on the RTL with $*.patch, as it must"; \
	else \
	  echo "FAIL: $(DIRECTED_FAULT_RUN) did not fail on the RTL with $*.patch"; exit 1; \
	fi
