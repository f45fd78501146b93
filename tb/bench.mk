BENCH_MK_INCLUDED := 1

PDK_ROOT ?= /opt/pdk
VERILATOR ?= verilator
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 7.299
BENCH_TIMEOUT ?= 300

# SOURCES
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT_MODELS = \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_RTL = $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES = tb/cagayan_model.sv tb/activity_monitor.sv tb/cagayan_tb.sv
BENCH_TOP = cagayan_tb

# RUNS
# Each entry is one run; commas separate its plusargs.
BENCH_RUNS = \
	test=throughput \
	test=fullrate \
	test=latency \
	test=virus \
	test=sparse \
	test=silence \
	test=backpressure \
	test=lateness \
	test=registers \
	test=bist \
	test=resets,seed=1 \
	test=review \
	test=guard_stall \
	test=forced_count \
	test=forced_other \
	test=forced_node \
	test=merge_clear

bench_plusargs = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(BENCH_PERIOD_NS)
comma := ,

# BUILD
BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_VFLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	--top-module $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL -j 4

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) --Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_KIT_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

# A run passes when its last line is BENCH PASS and no line reports a failure. Lines
# that start with "- " are the simulator's own report after $finish.
bench: $(BENCH_BIN)
	@status=0; \
	printf '%-24s %-6s %8s  %s\n' run result seconds figures; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
		args="$$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$args > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
		then result=PASS; else result=FAIL; status=1; fi; \
		figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ' -); \
		printf '%-24s %-6s %8.2f  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) "$$figures"; \
	done; \
	exit $$status

# REFERENCE PROBE
# The bench runs again with a probe bound into the sort core, outside the
# sign-off bench since it reaches inside the design. Per run it counts the queue
# reads, those that meet a valid or a new crossed R, and those on which a read
# taken over a newer R would load an older core reference (take, diff). A run
# without a probe line or without a read fails. PROBE_RTL may name a copy of
# the RTL.
PROBE_DIR ?= build/probe
PROBE_RTL ?= $(BENCH_RTL)
PROBE_RUNS ?= $(BENCH_RUNS)
PROBE_BIN = $(PROBE_DIR)/obj/V$(BENCH_TOP)
PROBE_SOURCES = $(BENCH_SOURCES) tb/probe/reference_probe.sv

$(PROBE_BIN): $(PROBE_RTL) $(PROBE_SOURCES) tb/bench.mk
	@mkdir -p $(PROBE_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) --Mdir $(PROBE_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_KIT_MODELS) $(PROBE_RTL) $(PROBE_SOURCES) \
		> $(PROBE_DIR)/build.log 2>&1 || (tail -30 $(PROBE_DIR)/build.log; exit 1)

.PHONY: reference-probe
reference-probe: $(PROBE_BIN)
	@status=0; \
	printf '%-20s %-6s %9s %8s %8s %8s %8s %8s\n' run result edges reads with_r new_r take diff; \
	for run in $(PROBE_RUNS); do \
		log=$(PROBE_DIR)/$$(echo $$run | tr '=,' '_-').log; \
		args="$$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		timeout $(BENCH_TIMEOUT) $(PROBE_BIN) $$args > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | grep -v '^REFERENCE PROBE' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
		then result=PASS; else result=FAIL; status=1; fi; \
		counts=$$(grep '^REFERENCE PROBE' $$log | awk '{print $$5, $$7, $$9, $$11, $$13, $$15}'); \
		if [ $$(grep -c '^REFERENCE PROBE' $$log) -ne 1 ] || [ "$$(echo $$counts | cut -d' ' -f2)" = 0 ]; \
		then result=NOPROBE; status=1; counts="- - - - - -"; fi; \
		printf '%-20s %-6s %9s %8s %8s %8s %8s %8s\n' $$run $$result $$counts; \
	done; \
	exit $$status

# ACTIVITY MONITOR FAULT CASE
# The virus run with groups in order and a fixed payload must fail on its
# activity bounds.
.PHONY: bench-activity-fault
bench-activity-fault: $(BENCH_BIN)
	@log=$(BENCH_DIR)/virus_quiet.log; \
	timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$(cat tests/cases/virus_quiet.args) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: .* swaps in' $$log && grep -q 'BENCH FAIL: merge tree loads toggle' $$log; \
	then echo "activity fault case: failed as expected"; grep '^BENCH FAIL' $$log; \
	else echo "activity fault case: not rejected, see $$log"; exit 1; fi

# MUTANT 102 BY HAND
# The lateness run on a copy of the RTL whose core reference takes a read over a
# newer R must fail on the held hit that the new R passes.
MUTANT102_DIR := build/mutant102

.PHONY: mutant-102
mutant-102:
	@mkdir -p $(MUTANT102_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT102_DIR)/$$f || cp $$f $(MUTANT102_DIR)/$$f; done
	@sed 's/^  assign link_older_than_read = older(r_time, read_time);/  assign link_older_than_read = 1'"'"'b1;/' \
	  rtl/sort_core.sv > $(MUTANT102_DIR)/sort_core.new
	@grep -q "assign link_older_than_read = 1'b1;" $(MUTANT102_DIR)/sort_core.new || \
	  { echo "mutant-102: the line to change is not in rtl/sort_core.sv"; exit 1; }
	@cmp -s $(MUTANT102_DIR)/sort_core.new $(MUTANT102_DIR)/rtl/sort_core.sv || \
	  mv $(MUTANT102_DIR)/sort_core.new $(MUTANT102_DIR)/rtl/sort_core.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT102_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT102_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT102_DIR)/lateness.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT102_DIR)/obj/V$(BENCH_TOP) +test=lateness +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: hit passed by the R that meets a read' $$log; \
	then echo "mutant 102: lateness run failed as expected"; grep '^BENCH FAIL' $$log; \
	else echo "mutant 102: not caught, see $$log"; exit 1; fi

# MUTANT 104 BY HAND
# The latency run on a copy of the RTL whose path-empty flag leaves out the FIFO
# write must fail on the held hit read on that write.
MUTANT104_DIR := build/mutant104

.PHONY: mutant-104
mutant-104:
	@mkdir -p $(MUTANT104_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT104_DIR)/$$f || cp $$f $(MUTANT104_DIR)/$$f; done
	@sed 's/^  assign path_empty = &window_empty & tree_empty & ~|fifo_wr_valid;/  assign path_empty = \&window_empty \& tree_empty;/' \
	  rtl/sort_core.sv > $(MUTANT104_DIR)/sort_core.new
	@grep -q "assign path_empty = &window_empty & tree_empty;" $(MUTANT104_DIR)/sort_core.new || \
	  { echo "mutant-104: the line to change is not in rtl/sort_core.sv"; exit 1; }
	@cmp -s $(MUTANT104_DIR)/sort_core.new $(MUTANT104_DIR)/rtl/sort_core.sv || \
	  mv $(MUTANT104_DIR)/sort_core.new $(MUTANT104_DIR)/rtl/sort_core.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT104_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT104_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT104_DIR)/latency.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT104_DIR)/obj/V$(BENCH_TOP) +test=latency +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: LATENCY with a held hit read on the write of the last' $$log; \
	then echo "mutant 104: latency run failed as expected"; grep '^BENCH FAIL' $$log; \
	else echo "mutant 104: not caught, see $$log"; exit 1; fi

# MUTANT PROOFS
.PHONY: mutant-proofs
# Survivors that a proof shows equivalent. The scan and hold tasks are the
# proof's broken inputs and must fail.
PROOF_DIR := $(abspath build/formal)

mutant-proofs:
	@mkdir -p $(PROOF_DIR)
	cd tb/formal && sby -f -d $(PROOF_DIR)/packer_idle_hold packer_idle_hold.sby > /dev/null
	cd tb/formal && sby -f -d $(PROOF_DIR)/event_bridge_history_proof event_bridge_history.sby proof > /dev/null
	@for task in scan hold; do \
	  if (cd tb/formal && sby -f -d $(PROOF_DIR)/event_bridge_history_$$task event_bridge_history.sby $$task > /dev/null); then \
	    echo "mutant-proofs: the $$task case passed"; exit 1; \
	  fi; \
	  grep -q "DONE (FAIL" $(PROOF_DIR)/event_bridge_history_$$task/logfile.txt || { echo "mutant-proofs: the $$task case did not fail its assertion"; exit 1; }; \
	done
	@echo "mutant-proofs: 105 and 16 proved, both broken cases fail"
