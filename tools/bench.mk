# ---------------------------------------------------------------------------
# bench.mk    testbench runs in Poppy and in Verilator
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

BENCH_BUILD   := build/tb
BENCH_TOP     := rdma_retire_tb
BENCH_PERIOD  := 1.1428
BENCH_TESTS   := workload random_even peak dma_latency ordering qp_setup \
                 ecc protocol backpressure reset_clk reset_ts drain \
                 coalesce_table tail_table buffer_slots walk_append ecc_banks \
                 pick_order link_neighbour time_steps pick_neighbour \
                 held_context held_setup held_fatal held_reset held_evict \
                 append_race psn_boundary time_wrap time_jump fence_latency
KIT_MODELS    := $(BENCH_BUILD)/models/fakeram_256x64.v \
                 $(BENCH_BUILD)/models/fakeram_256x128.v \
                 $(BENCH_BUILD)/models/ICGx1_ASAP7_75t_L.v
BENCH_MODELS  := tb/memory_fault_pkg.sv tb/fakeram_256x64.sv \
                 $(BENCH_BUILD)/models/fakeram_256x128.v \
                 $(BENCH_BUILD)/models/ICGx1_ASAP7_75t_L.v
BENCH_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := tb/retire_tb_pkg.sv tb/retire_model.sv tb/rdma_retire_tb.sv
BENCH_VL_DIR  := $(BENCH_BUILD)/verilator$(if $(filter-out 8,$(BANKS)),_$(BANKS))
BENCH_VL_BIN  := $(BENCH_VL_DIR)/$(BENCH_TOP)
TEST          ?= workload
SEED          ?= 1
BANKS         ?= 8
BANK_DEFINE   := +define+BENCH_BANKS=$(BANKS)

# The bench never overrides the block's parameters, so another bank count is
# built from a run-time copy of the top whose BANKS default is changed.
bank_top      = $(BENCH_BUILD)/banks_$(1)/rdma_retire.sv
bank_copy     = mkdir -p $(BENCH_BUILD)/banks_$(1) && \
                sed 's/^  parameter int BANKS = 8$$/  parameter int BANKS = $(1)/' rtl/rdma_retire.sv > $(call bank_top,$(1)) && \
                grep -q '^  parameter int BANKS = $(1)$$' $(call bank_top,$(1))
BENCH_RTL_RUN  = $(if $(filter 8,$(BANKS)),$(BENCH_RTL),$(patsubst rtl/rdma_retire.sv,$(call bank_top,$(BANKS)),$(BENCH_RTL)))
BANK_SETUP     = $(if $(filter 8,$(BANKS)),true,$(call bank_copy,$(BANKS)))

.PHONY: bench-models bench-sim bench-sim-all bench-vl-build bench-vl bench-vl-all xcheck

# ---------------------------------------------------------------------------
# Kit models, corrected run-time copies
# ---------------------------------------------------------------------------

# The bench takes the project's own 256x64 model, which can store faults.
$(KIT_MODELS): tb/make_kit_models.tcl
	tclsh tb/make_kit_models.tcl $(BENCH_BUILD)/models

bench-models: $(KIT_MODELS)

# ---------------------------------------------------------------------------
# Poppy, four-state
# ---------------------------------------------------------------------------

bench-sim: $(KIT_MODELS)
	@mkdir -p $(BENCH_BUILD)/poppy
	@$(BANK_SETUP)
	poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED) \
	    $(BENCH_MODELS) $(BENCH_RTL_RUN) $(BENCH_SOURCES) \
	    $(BANK_DEFINE) +test=$(TEST) +seed=$(SEED) $(EXTRA) +period_ns=$(BENCH_PERIOD) \
	    2>&1 | tee $(BENCH_BUILD)/poppy/$(TEST).log
	@grep -qx "BENCH PASS" $(BENCH_BUILD)/poppy/$(TEST).log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/poppy/$(TEST).log

bench-sim-all: $(KIT_MODELS)
	@mkdir -p $(BENCH_BUILD)/poppy
	@$(BANK_SETUP)
	@failed=0; for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED) \
	        $(BENCH_MODELS) $(BENCH_RTL_RUN) $(BENCH_SOURCES) \
	        $(BANK_DEFINE) +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/poppy/$$test.log 2>&1; \
	    last=$$(grep -x "BENCH PASS\|BENCH FAIL" $(BENCH_BUILD)/poppy/$$test.log | tail -n 1); \
	    printf "%-14s %-12s %6.1f s\n" $$test "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Lost retire cycles, probe build
# ---------------------------------------------------------------------------

# The probe is bound into the bench only here, so the sign-off bench never
# sees it. Every seed runs as its own simulation, one thread each, and the
# table gives one column a seed.
STALL_TEST  ?= random_even
STALL_SEEDS ?= 1 2 3 4 5 6 7 8 9
STALL_BUILD ?= $(BENCH_BUILD)/stalls

.PHONY: stalls

stalls: $(BENCH_MODELS)
	@mkdir -p $(STALL_BUILD)
	@rm -f $(STALL_BUILD)/$(STALL_TEST)_*.log
	@$(BANK_SETUP)
	@for seed in $(STALL_SEEDS); do \
	    poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top $(BENCH_TOP) --seed $$seed \
	        $(BENCH_MODELS) $(BENCH_RTL_RUN) $(BENCH_SOURCES) tb/stall_probe.sv \
	        $(BANK_DEFINE) +test=$(STALL_TEST) +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	        > $(STALL_BUILD)/$(STALL_TEST)_$$seed.log 2>&1 & \
	done; wait
	@failed=0; for seed in $(STALL_SEEDS); do \
	    grep -qx "BENCH PASS" $(STALL_BUILD)/$(STALL_TEST)_$$seed.log \
	        || { echo "stalls: $(STALL_TEST) seed $$seed did not pass"; failed=1; }; \
	done; \
	tclsh tb/stall_table.tcl $(STALL_BUILD)/$(STALL_TEST)_*.log; exit $$failed

# ---------------------------------------------------------------------------
# Outputs after reset, four-state
# ---------------------------------------------------------------------------

# Poppy starts every register at X and exits 1 on $error. The bench fails a
# run on any unknown req_ready, cpl_ready, dma_valid, ack_valid or scan_out
# from the first edge on, and reset_clk adds a second rst_n in mid-traffic.
XCHECK_TESTS := protocol reset_clk

xcheck: $(KIT_MODELS)
	@mkdir -p $(BENCH_BUILD)/xcheck
	@failed=0; for test in $(XCHECK_TESTS); do \
	    poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED) \
	        $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
	        +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/xcheck/$$test.log 2>&1; \
	    status=$$?; \
	    unknown=$$(grep -c "control output unknown" $(BENCH_BUILD)/xcheck/$$test.log); \
	    last=$$(grep -x "BENCH PASS\|BENCH FAIL" $(BENCH_BUILD)/xcheck/$$test.log | tail -n 1); \
	    printf "%-10s exit %d  %-11s %d cycles with an unknown output\n" $$test $$status "$${last:-no verdict}" $$unknown; \
	    grep -m 1 "control output unknown" $(BENCH_BUILD)/xcheck/$$test.log; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$unknown -eq 0 ] || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ---------------------------------------------------------------------------

bench-vl-build: $(KIT_MODELS)
	@$(BANK_SETUP)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_VL_DIR) -o $(BENCH_TOP) -j 8 -DBENCH_BANKS=$(BANKS) \
	    $(BENCH_MODELS) $(BENCH_RTL_RUN) $(BENCH_SOURCES) > $(BENCH_VL_DIR).log 2>&1 \
	    || (tail -n 40 $(BENCH_VL_DIR).log; exit 1)

bench-vl: bench-vl-build
	$(BENCH_VL_BIN) +test=$(TEST) +seed=$(SEED) $(EXTRA) +period_ns=$(BENCH_PERIOD) \
	    2>&1 | tee $(BENCH_VL_DIR)/$(TEST).log
	@grep -qx "BENCH PASS" $(BENCH_VL_DIR)/$(TEST).log && ! grep -q "BENCH FAIL\|%Error" $(BENCH_VL_DIR)/$(TEST).log

bench-vl-all: bench-vl-build
	@failed=0; total=0; for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_VL_BIN) +test=$$test +seed=$(SEED) +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_VL_DIR)/$$test.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    last=$$(grep -x "BENCH PASS\|BENCH FAIL" $(BENCH_VL_DIR)/$$test.log | tail -n 1); \
	    grep -q "%Error" $(BENCH_VL_DIR)/$$test.log && last="BENCH FAIL"; \
	    printf "%-14s %-12s %6.2f s  %s\n" $$test "$$last" $$seconds \
	        "$$(grep -h '^FIGURE' $(BENCH_VL_DIR)/$$test.log | tr '\n' ' ')"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; printf "%-27s %6.2f s\n" total $$total; exit $$failed

# ---------------------------------------------------------------------------
# Sustained rate at 6, 8 and 10 banks, Poppy
# ---------------------------------------------------------------------------

# random_even on every seed at every bank count, one thread a run and at most
# RATE_JOBS runs at once. A figure below 800 or a run that does not pass is
# marked with ! and fails the target.
RATE_BANKS ?= 6 8 10
RATE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
RATE_JOBS  ?= 4
RATE_BUILD ?= $(BENCH_BUILD)/rates

.PHONY: bank-rates

bank-rates: $(KIT_MODELS)
	@mkdir -p $(RATE_BUILD)
	@rm -f $(RATE_BUILD)/random_even_*.log
	@$(foreach banks,$(RATE_BANKS),$(call bank_copy,$(banks)) && ) true
	@for banks in $(RATE_BANKS); do for seed in $(RATE_SEEDS); do echo $$banks $$seed; done; done | \
	    xargs -P $(RATE_JOBS) -n 2 sh -c 'poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 \
	        --top $(BENCH_TOP) --seed $$1 $(BENCH_MODELS) \
	        $(patsubst rtl/rdma_retire.sv,$(BENCH_BUILD)/banks_$$0/rdma_retire.sv,$(BENCH_RTL)) $(BENCH_SOURCES) \
	        +define+BENCH_BANKS=$$0 +test=random_even +seed=$$1 +period_ns=$(BENCH_PERIOD) \
	        > $(RATE_BUILD)/random_even_$$0_$$1.log 2>&1 || true'
	@failed=0; printf "%-6s" seed; \
	for banks in $(RATE_BANKS); do printf "%10s" "$$banks banks"; done; echo; \
	for seed in $(RATE_SEEDS); do \
	    printf "%-6s" $$seed; \
	    for banks in $(RATE_BANKS); do \
	        log=$(RATE_BUILD)/random_even_$${banks}_$$seed.log; \
	        figure=$$(sed -n 's/^FIGURE random_retire_per_kcycle //p' $$log 2>/dev/null); \
	        mark=""; \
	        grep -qsx "BENCH PASS" $$log && ! grep -qs "BENCH FAIL" $$log || mark="!"; \
	        [ -n "$$figure" ] && [ "$$figure" -ge 800 ] || mark="!"; \
	        [ -z "$$mark" ] || failed=1; \
	        printf "%10s" "$${figure:-none}$$mark"; \
	    done; echo; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Scan shift on the stitched netlist, four-state
# ---------------------------------------------------------------------------

# The Makefile's NETLIST is the synthesized netlist, so the scan run takes
# NETLIST only from the command line and otherwise the final netlist.
SCAN_NETLIST  = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/flow/final/rdma_retire.v)
CHAINS       ?= build/flow/scan_chains.txt
SCAN_BUILD   ?= $(BENCH_BUILD)/scan
SCAN_MODELS  := $(BENCH_BUILD)/models/fakeram_256x64.v $(BENCH_BUILD)/models/fakeram_256x128.v

.PHONY: scan-shift scan-shift-fault

# One simulation thread: poppy adds a thread and a compile process of its own.
scan-shift: $(SCAN_MODELS)
	@for file in $(SCAN_NETLIST) $(CHAINS); do \
	    [ -f "$$file" ] || { echo "scan-shift: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(SCAN_BUILD)
	python3 tb/make_scan_table.py --netlist $(SCAN_NETLIST) --chains $(CHAINS) --out $(SCAN_BUILD)
	@start=$$(date +%s.%N); \
	poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 --seed $(SEED) \
	    --top scan_shift_tb +incdir+$(SCAN_BUILD) $(SCAN_BUILD)/cells.v $(SCAN_MODELS) \
	    $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_BUILD)/scan_shift.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E "^(shifting|chain |  [a-z]|SCAN |ERROR)" $(SCAN_BUILD)/scan_shift.log; \
	grep -q "^SCAN " $(SCAN_BUILD)/scan_shift.log || tail -n 20 $(SCAN_BUILD)/scan_shift.log; \
	printf "simulator exit %d after %.1f s, log %s\n" $$status $$seconds $(SCAN_BUILD)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -qx "SCAN PASS" $(SCAN_BUILD)/scan_shift.log \
	    && ! grep -q "SCAN FAIL" $(SCAN_BUILD)/scan_shift.log

# Each fault must make scan-shift fail with a verdict, not with a crash.
scan-shift-fault:
	@for fault in swap tie; do \
	    chain=$$([ $$fault = tie ] && echo 15 || echo 0); \
	    python3 tests/scan_fault.py $$fault $(SCAN_NETLIST) $(CHAINS) $(SCAN_BUILD)/fault_$$fault.v \
	        --chain $$chain || exit 1; \
	    if $(MAKE) --no-print-directory scan-shift NETLIST=$(SCAN_BUILD)/fault_$$fault.v CHAINS=$(CHAINS) \
	        SCAN_BUILD=$(SCAN_BUILD)/fault_$$fault; then \
	        echo "scan-shift-fault: the $$fault fault passed"; exit 1; \
	    fi; \
	    grep -qx "SCAN FAIL" $(SCAN_BUILD)/fault_$$fault/scan_shift.log \
	        || { echo "scan-shift-fault: the $$fault run ended without a verdict"; exit 1; }; \
	done; \
	echo "scan-shift-fault: both faults failed scan-shift"
