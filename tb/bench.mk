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
	test=bist_pulse \
	test=bist_clock_stop \
	test=resets,seed=1 \
	test=review \
	test=guard_stall \
	test=forced_count \
	test=forced_other \
	test=forced_node \
	test=merge_clear \
	test=span_late \
	test=tree_floor \
	test=inorder_lateness,lateness=9774 \
	test=inorder_lateness,lateness=16383 \
	test=span_overload,seed=18 \
	test=disable_held \
	test=late_start \
	test=backlog_drain \
	test=deep_backlog \
	test=idle_edge \
	test=test_mode_exit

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
	@touch $@

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

# A run passes when its last line is BENCH PASS and no line reports a failure or
# a case that was not run. Lines that start with "- " are the simulator's own
# report after $finish. bench_loop runs the runs $(2) of binary $(1) at core
# period $(3) with logs in $(4), and sets status to 1 on a failed run.
BENCH_LOG_DIR ?= $(BENCH_DIR)

bench_loop = mkdir -p $(4); \
	echo "bench at $(3) ns, logs in $(4)"; \
	printf '%-36s %-6s %8s  %s\n' run result seconds figures; \
	for run in $(2); do \
		log=$(4)/$$(echo $$run | tr '=,' '_-').log; \
		args="$$(echo +$$run | sed 's/,/ +/g') +period_ns=$(3)"; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT) $(1) $$args > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && ! grep -q '^NOT RUN' $$log; \
		then result=PASS; else result=FAIL; status=1; fi; \
		figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ' -); \
		printf '%-36s %-6s %8.2f  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) "$$figures"; \
	done

bench: $(BENCH_BIN)
	@status=0; \
	$(call bench_loop,$(BENCH_BIN),$(BENCH_RUNS),$(BENCH_PERIOD_NS),$(BENCH_LOG_DIR)); \
	exit $$status

# WINDOW DEPTH 12
# The in-order and span guard runs again on a second build whose RTL and model
# both take a window of 12, at both grades' core periods. The bench instance
# takes the chip's own parameter, so the depth is changed in a copy of the top.
DEPTH12_DIR = $(BENCH_DIR)/depth12
DEPTH12_BIN = $(DEPTH12_DIR)/obj/V$(BENCH_TOP)
DEPTH12_TOP = $(DEPTH12_DIR)/cagayan.sv
DEPTH12_RTL = $(filter-out rtl/cagayan.sv,$(BENCH_RTL)) $(DEPTH12_TOP)
DEPTH12_RUNS = \
	test=inorder_lateness,lateness=9774 \
	test=inorder_lateness,lateness=16383 \
	test=late_start \
	test=backlog_drain \
	test=deep_backlog \
	test=tree_floor

$(DEPTH12_TOP): rtl/cagayan.sv tb/bench.mk
	@mkdir -p $(DEPTH12_DIR)
	@sed 's/^  parameter int WINDOW_DEPTH = 5,/  parameter int WINDOW_DEPTH = 12,/' rtl/cagayan.sv > $@.new
	@grep -q "^  parameter int WINDOW_DEPTH = 12," $@.new || \
	  { echo "bench-depth12: the line to change is not in rtl/cagayan.sv"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(DEPTH12_BIN): $(DEPTH12_RTL) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(DEPTH12_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) -DBENCH_WINDOW_DEPTH=12 --Mdir $(DEPTH12_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_KIT_MODELS) $(DEPTH12_RTL) $(BENCH_SOURCES) \
		> $(DEPTH12_DIR)/build.log 2>&1 || (tail -30 $(DEPTH12_DIR)/build.log; exit 1)
	@touch $@

.PHONY: bench-depth12
bench-depth12: $(DEPTH12_BIN)
	@status=0; \
	$(call bench_loop,$(DEPTH12_BIN),$(DEPTH12_RUNS),$(BENCH_PERIOD_NS),$(DEPTH12_DIR)); \
	$(call bench_loop,$(DEPTH12_BIN),$(DEPTH12_RUNS),$(SPEED_GRADE_PERIOD_NS),$(DEPTH12_DIR)/speed_grade); \
	exit $$status

# SPEED GRADE
# The bench and both mutants by hand with clk_core at the faster grade's period.
SPEED_GRADE_PERIOD_NS ?= 6.667

.PHONY: bench-speed-grade mutants-speed-grade
bench-speed-grade: $(BENCH_BIN)
	@$(MAKE) -f tb/bench.mk --no-print-directory bench BENCH_PERIOD_NS=$(SPEED_GRADE_PERIOD_NS) \
	  BENCH_LOG_DIR=$(BENCH_DIR)/speed_grade

# Each mutant runs from the one build that its first grade uses, and logs to
# speed_grade/ beside it, so both grades can run side by side under make -j.
mutants-speed-grade: mutant-102-speed-grade mutant-104-speed-grade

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

.PHONY: mutant-102 mutant-102-build mutant-102-speed-grade
mutant-102-build:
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

mutant_102_run = mkdir -p $(1); log=$(1)/lateness.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT102_DIR)/obj/V$(BENCH_TOP) +test=lateness +period_ns=$(2) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: hit passed by the R that meets a read' $$log; \
	then echo "mutant 102: lateness run at $(2) ns failed as expected"; grep '^BENCH FAIL' $$log; \
	else echo "mutant 102: not caught at $(2) ns, see $$log"; exit 1; fi

mutant-102: mutant-102-build
	@$(call mutant_102_run,$(MUTANT102_DIR),$(BENCH_PERIOD_NS))

mutant-102-speed-grade: mutant-102-build
	@$(call mutant_102_run,$(MUTANT102_DIR)/speed_grade,$(SPEED_GRADE_PERIOD_NS))

# MUTANT 104 BY HAND
# The latency run on a copy of the RTL whose path-empty flag leaves out the FIFO
# write must fail on the held hit read on that write.
MUTANT104_DIR := build/mutant104

.PHONY: mutant-104 mutant-104-build mutant-104-speed-grade
mutant-104-build:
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

mutant_104_run = mkdir -p $(1); log=$(1)/latency.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT104_DIR)/obj/V$(BENCH_TOP) +test=latency +period_ns=$(2) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: LATENCY with a held hit read on the write of the last' $$log; \
	then echo "mutant 104: latency run at $(2) ns failed as expected"; grep '^BENCH FAIL' $$log; \
	else echo "mutant 104: not caught at $(2) ns, see $$log"; exit 1; fi

mutant-104: mutant-104-build
	@$(call mutant_104_run,$(MUTANT104_DIR),$(BENCH_PERIOD_NS))

mutant-104-speed-grade: mutant-104-build
	@$(call mutant_104_run,$(MUTANT104_DIR)/speed_grade,$(SPEED_GRADE_PERIOD_NS))

# The switch of queue 5 without its core side, as sign-off's draw made it
# (its mutant 24 on release 1.3): the wrapper's check that the link-side pin
# follows clk_core in BIST must fail the BIST run.
MUTANT_SWITCH_DIR := build/mutant_switch

.PHONY: mutant-switch
mutant-switch:
	@mkdir -p $(MUTANT_SWITCH_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_SWITCH_DIR)/$$f || cp $$f $(MUTANT_SWITCH_DIR)/$$f; done
	@sed 's/^      \.core_run         (core_run),$$/      .core_run         (group == 5 ? 1'"'"'b0 : core_run),/' \
	  rtl/cagayan.sv > $(MUTANT_SWITCH_DIR)/cagayan.new
	@grep -q "(group == 5 ? 1'b0 : core_run)" $(MUTANT_SWITCH_DIR)/cagayan.new || \
	  { echo "mutant-switch: the line to change is not in rtl/cagayan.sv"; exit 1; }
	@cmp -s $(MUTANT_SWITCH_DIR)/cagayan.new $(MUTANT_SWITCH_DIR)/rtl/cagayan.sv || \
	  mv $(MUTANT_SWITCH_DIR)/cagayan.new $(MUTANT_SWITCH_DIR)/rtl/cagayan.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_SWITCH_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_SWITCH_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_SWITCH_DIR)/bist.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_SWITCH_DIR)/obj/V$(BENCH_TOP) +test=bist +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'SRAM link-side clock stands still in BIST' $$log && grep -q 'BENCH FAIL\|Assertion failed' $$log; \
	then echo "mutant switch: bist run failed as expected"; grep -m 2 'stands still' $$log; \
	else echo "mutant switch: not caught, see $$log"; exit 1; fi

# The core reset controller's own clear mux with its scan reset inverted, as
# sign-off's mutation draw left it on the 1.4 RTL. The registers reset when
# test_mode falls, so the test mode exit run must fail on a read-back.
MUTANT_SCAN_RESET_DIR := build/mutant_scan_reset

.PHONY: mutant-scan-reset
mutant-scan-reset:
	@mkdir -p $(MUTANT_SCAN_RESET_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_SCAN_RESET_DIR)/$$f || cp $$f $(MUTANT_SCAN_RESET_DIR)/$$f; done
	@sed '/^  reset_mux u_own_clear_mux (/,/^  );/ s/^    \.reset1_n(scan_reset_n),$$/    .reset1_n(~scan_reset_n),/' \
	  rtl/reset_controller.sv > $(MUTANT_SCAN_RESET_DIR)/reset_controller.new
	@grep -A 2 '^  reset_mux u_own_clear_mux (' $(MUTANT_SCAN_RESET_DIR)/reset_controller.new | \
	  grep -q '\.reset1_n(~scan_reset_n),' && \
	  [ $$(grep -c '~scan_reset_n' $(MUTANT_SCAN_RESET_DIR)/reset_controller.new) = 1 ] || \
	  { echo "mutant-scan-reset: the line to change is not in rtl/reset_controller.sv"; exit 1; }
	@cmp -s $(MUTANT_SCAN_RESET_DIR)/reset_controller.new $(MUTANT_SCAN_RESET_DIR)/rtl/reset_controller.sv || \
	  mv $(MUTANT_SCAN_RESET_DIR)/reset_controller.new $(MUTANT_SCAN_RESET_DIR)/rtl/reset_controller.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_SCAN_RESET_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_SCAN_RESET_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_SCAN_RESET_DIR)/test_mode_exit.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_SCAN_RESET_DIR)/obj/V$(BENCH_TOP) +test=test_mode_exit +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: after test_mode fell: .* reads ' $$log; \
	then echo "mutant scan reset: test mode exit run failed as expected"; grep -m 1 'BENCH FAIL: after test_mode fell' $$log; \
	else echo "mutant scan reset: not caught, see $$log"; exit 1; fi

# Two survivors of sign-off's draw on the span guard floor's RTL, each now
# caught by an assertion of the RTL that feeds no logic. The floor's compare
# of two distances with bit 2 of one inverted must fail the plain search of
# the floor, and a round started every cycle the one-round check.
MUTANT_FLOOR_DIR := build/mutant_floor
MUTANT_ROUND_DIR := build/mutant_round

.PHONY: mutant-floor mutant-round
mutant-floor:
	@mkdir -p $(MUTANT_FLOOR_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_FLOOR_DIR)/$$f || cp $$f $(MUTANT_FLOOR_DIR)/$$f; done
	@sed 's/^    return (second > first) ? second : first;$$/    return ({second[5:3], ~second[2], second[1:0]} > first) ? second : first;/' \
	  rtl/span_floor.sv > $(MUTANT_FLOOR_DIR)/span_floor.new
	@grep -q '~second\[2\]' $(MUTANT_FLOOR_DIR)/span_floor.new || \
	  { echo "mutant-floor: the line to change is not in rtl/span_floor.sv"; exit 1; }
	@cmp -s $(MUTANT_FLOOR_DIR)/span_floor.new $(MUTANT_FLOOR_DIR)/rtl/span_floor.sv || \
	  mv $(MUTANT_FLOOR_DIR)/span_floor.new $(MUTANT_FLOOR_DIR)/rtl/span_floor.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_FLOOR_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_FLOOR_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_FLOOR_DIR)/lateness.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_FLOOR_DIR)/obj/V$(BENCH_TOP) +test=lateness +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'span floor above a held timestamp' $$log; \
	then echo "mutant floor: lateness run failed as expected"; grep -m 1 'span floor above' $$log; \
	else echo "mutant floor: not caught, see $$log"; exit 1; fi

mutant-round:
	@mkdir -p $(MUTANT_ROUND_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_ROUND_DIR)/$$f || cp $$f $(MUTANT_ROUND_DIR)/$$f; done
	@sed '0,/^      if (!round_open || answer) begin$$/ s//      if (1'"'"'b1 || answer) begin/' \
	  rtl/reference_tracker.sv > $(MUTANT_ROUND_DIR)/reference_tracker.new
	@[ $$(grep -c "if (1'b1 || answer) begin" $(MUTANT_ROUND_DIR)/reference_tracker.new) = 1 ] || \
	  { echo "mutant-round: the line to change is not in rtl/reference_tracker.sv"; exit 1; }
	@cmp -s $(MUTANT_ROUND_DIR)/reference_tracker.new $(MUTANT_ROUND_DIR)/rtl/reference_tracker.sv || \
	  mv $(MUTANT_ROUND_DIR)/reference_tracker.new $(MUTANT_ROUND_DIR)/rtl/reference_tracker.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_ROUND_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_ROUND_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_ROUND_DIR)/fullrate.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_ROUND_DIR)/obj/V$(BENCH_TOP) +test=fullrate +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'span guard round started before the last was answered' $$log; \
	then echo "mutant round: full-rate run failed as expected"; grep -m 1 'span guard round started' $$log; \
	else echo "mutant round: not caught, see $$log"; exit 1; fi

# MUTANTS OF THE QUEUE BLOCKS AND THE STEP TEST
# Survivors of sign-off's draw on release 1.6, whose bench has no overload or
# late-start run. Queue blocks that always take the last two rounds' minimum
# must fail the overload run, on hits held for good; a window whose incoming
# hit skips the step test must fail late_start, on a hit ahead of X that
# leaves before it.
MUTANT_RESEED_DIR := build/mutant_reseed
MUTANT_AHEAD_DIR := build/mutant_ahead

.PHONY: mutant-reseed mutant-ahead
mutant-reseed:
	@mkdir -p $(MUTANT_RESEED_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_RESEED_DIR)/$$f || cp $$f $(MUTANT_RESEED_DIR)/$$f; done
	@sed 's/^        block_base\[group\]\[block\]       = reseed ? recent_step/        block_base[group][block]       = 1'"'"'b1 ? recent_step/' \
	  rtl/reference_tracker.sv > $(MUTANT_RESEED_DIR)/reference_tracker.new
	@[ $$(grep -c "= 1'b1 ? recent_step" $(MUTANT_RESEED_DIR)/reference_tracker.new) = 1 ] || \
	  { echo "mutant-reseed: the line to change is not in rtl/reference_tracker.sv"; exit 1; }
	@cmp -s $(MUTANT_RESEED_DIR)/reference_tracker.new $(MUTANT_RESEED_DIR)/rtl/reference_tracker.sv || \
	  mv $(MUTANT_RESEED_DIR)/reference_tracker.new $(MUTANT_RESEED_DIR)/rtl/reference_tracker.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_RESEED_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_RESEED_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_RESEED_DIR)/span_overload.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_RESEED_DIR)/obj/V$(BENCH_TOP) +test=span_overload +seed=18 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: overload: .* held for good' $$log; \
	then echo "mutant reseed: overload run failed as expected"; grep -m 1 'held for good' $$log; \
	else echo "mutant reseed: not caught, see $$log"; exit 1; fi

mutant-ahead:
	@mkdir -p $(MUTANT_AHEAD_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_AHEAD_DIR)/$$f || cp $$f $(MUTANT_AHEAD_DIR)/$$f; done
	@sed 's/^\(  assign test_incoming = r_valid & passes(r_time, lateness, q_rd_data\[31:16\])\) & ~ahead(r_time, q_rd_data\[31:16\]);/\1;/' \
	  rtl/reorder_window.sv > $(MUTANT_AHEAD_DIR)/reorder_window.new
	@[ $$(grep -c "assign test_incoming = r_valid & passes(r_time, lateness, q_rd_data\[31:16\]);" $(MUTANT_AHEAD_DIR)/reorder_window.new) = 1 ] || \
	  { echo "mutant-ahead: the line to change is not in rtl/reorder_window.sv"; exit 1; }
	@cmp -s $(MUTANT_AHEAD_DIR)/reorder_window.new $(MUTANT_AHEAD_DIR)/rtl/reorder_window.sv || \
	  mv $(MUTANT_AHEAD_DIR)/reorder_window.new $(MUTANT_AHEAD_DIR)/rtl/reorder_window.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_AHEAD_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_AHEAD_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_AHEAD_DIR)/late_start.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_AHEAD_DIR)/obj/V$(BENCH_TOP) +test=late_start +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: late start: .* with a hit ahead failed' $$log; \
	then echo "mutant ahead: late_start run failed as expected"; grep -m 1 'with a hit ahead failed' $$log; \
	else echo "mutant ahead: not caught, see $$log"; exit 1; fi

# MUTANT OF THE FLOOR'S MERGE TREE ENTRIES
# The floor without the merge tree's buffer entries among its candidates: the
# floor's own search assertion reads the same candidates and cannot see it.
# The tree_floor run, and the review run in its case (n), must fail at the
# pins, on a hit that the guard should drop while a late hit waits in the
# tree.
MUTANT_TREE_DIR := build/mutant_tree

.PHONY: mutant-tree
mutant-tree:
	@mkdir -p $(MUTANT_TREE_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_TREE_DIR)/$$f || cp $$f $(MUTANT_TREE_DIR)/$$f; done
	@sed 's/^      held\[8+entry\]      = tree_held\[entry\];$$/      ;/' \
	  rtl/span_floor.sv > $(MUTANT_TREE_DIR)/span_floor.new
	@[ $$(grep -c 'tree_held\[entry\]' $(MUTANT_TREE_DIR)/span_floor.new) = 0 ] && \
	  [ $$(grep -c 'tree_held\[entry\]' rtl/span_floor.sv) = 1 ] || \
	  { echo "mutant-tree: the line to change is not in rtl/span_floor.sv"; exit 1; }
	@cmp -s $(MUTANT_TREE_DIR)/span_floor.new $(MUTANT_TREE_DIR)/rtl/span_floor.sv || \
	  mv $(MUTANT_TREE_DIR)/span_floor.new $(MUTANT_TREE_DIR)/rtl/span_floor.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_TREE_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_TREE_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_TREE_DIR)/tree_floor.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_TREE_DIR)/obj/V$(BENCH_TOP) +test=tree_floor +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: .*tree floor: hit 33768 ahead of X held in the merge tree' $$log; \
	then echo "mutant tree: tree_floor run failed as expected"; grep -m 1 'tree floor: hit 33768' $$log; \
	else echo "mutant tree: not caught, see $$log"; exit 1; fi
	@log=$(MUTANT_TREE_DIR)/review.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_TREE_DIR)/obj/V$(BENCH_TOP) +test=review +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: .*tree floor: hit 33768 ahead of X held in the merge tree' $$log; \
	then echo "mutant tree: review run failed as expected, in case (n)"; \
	else echo "mutant tree: not caught by the review run, see $$log"; exit 1; fi

# MUTANT OF THE QUEUE BLOCKS' LAP
# The queue blocks numbered without the pointers' wrap bit, as in release
# 1.6.1: four blocks a queue, each keeping one minimum across laps of the
# write pointer. The deep_backlog run must fail on hits lost while a deep
# backlog drains.
MUTANT_LAP_DIR := build/mutant_lap

.PHONY: mutant-lap
mutant-lap:
	@mkdir -p $(MUTANT_LAP_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(MUTANT_LAP_DIR)/$$f || cp $$f $(MUTANT_LAP_DIR)/$$f; done
	@sed -e 's/^      written = write_block\[3\*group +: 3\];$$/      written = {1'"'"'b0, write_block[3*group +: 2]};/' \
	  -e 's/^        from_taken = 3'"'"'(block) - taken_block\[3\*group +: 3\];$$/        from_taken = {1'"'"'b0, 2'"'"'(block) - taken_block[3*group +: 2]};/' \
	  -e 's/^      assign write_here = accept\[group\] & (write_block\[3\*group +: 3\] == 3'"'"'(block));$$/      assign write_here = accept[group] \& ({1'"'"'b0, write_block[3*group +: 2]} == 3'"'"'(block));/' \
	  rtl/reference_tracker.sv > $(MUTANT_LAP_DIR)/reference_tracker.new
	@[ $$(grep -c "{1'b0, write_block\[3\*group +: 2\]}" $(MUTANT_LAP_DIR)/reference_tracker.new) = 2 ] && \
	  [ $$(grep -c "{1'b0, 2'(block) - taken_block\[3\*group +: 2\]}" $(MUTANT_LAP_DIR)/reference_tracker.new) = 1 ] || \
	  { echo "mutant-lap: the lines to change are not in rtl/reference_tracker.sv"; exit 1; }
	@cmp -s $(MUTANT_LAP_DIR)/reference_tracker.new $(MUTANT_LAP_DIR)/rtl/reference_tracker.sv || \
	  mv $(MUTANT_LAP_DIR)/reference_tracker.new $(MUTANT_LAP_DIR)/rtl/reference_tracker.sv
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(MUTANT_LAP_DIR) \
	  BENCH_RTL="$$(ls $(MUTANT_LAP_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@log=$(MUTANT_LAP_DIR)/deep_backlog.log; \
	timeout $(BENCH_TIMEOUT) $(MUTANT_LAP_DIR)/obj/V$(BENCH_TOP) +test=deep_backlog +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL: deep backlog: [0-9]* of [0-9]* trials failed' $$log; \
	then echo "mutant lap: deep_backlog run failed as expected"; grep -m 2 'BENCH FAIL: deep backlog' $$log; \
	else echo "mutant lap: not caught, see $$log"; exit 1; fi

# REVISION FAULT CASE
# The registers run on a copy of the RTL with base field 18 and metal field 5
# must fail on the base field, and on the metal field only while
# +metal_revision is left at 0.
REVISION_FAULT_DIR := build/revision_fault

.PHONY: revision-fault
revision-fault:
	@mkdir -p $(REVISION_FAULT_DIR)/rtl
	@for f in rtl/*.sv; do cmp -s $$f $(REVISION_FAULT_DIR)/$$f || cp $$f $(REVISION_FAULT_DIR)/$$f; done
	@sed "s/^  parameter logic \[7:0\] BASE_REVISION  = 8'h17,/  parameter logic [7:0] BASE_REVISION  = 8'h18,/" \
	  rtl/register_file.sv > $(REVISION_FAULT_DIR)/register_file.new
	@sed "s/^  parameter logic \[3:0\] METAL_REVISION = 4'h0 /  parameter logic [3:0] METAL_REVISION = 4'h5 /" \
	  rtl/cagayan.sv > $(REVISION_FAULT_DIR)/cagayan.new
	@grep -q "BASE_REVISION  = 8'h18," $(REVISION_FAULT_DIR)/register_file.new || \
	  { echo "revision-fault: the line to change is not in rtl/register_file.sv"; exit 1; }
	@grep -q "METAL_REVISION = 4'h5 " $(REVISION_FAULT_DIR)/cagayan.new || \
	  { echo "revision-fault: the line to change is not in rtl/cagayan.sv"; exit 1; }
	@for f in register_file cagayan; do \
	  cmp -s $(REVISION_FAULT_DIR)/$$f.new $(REVISION_FAULT_DIR)/rtl/$$f.sv || \
	    mv $(REVISION_FAULT_DIR)/$$f.new $(REVISION_FAULT_DIR)/rtl/$$f.sv; \
	done
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(REVISION_FAULT_DIR) \
	  BENCH_RTL="$$(ls $(REVISION_FAULT_DIR)/rtl/*.sv | sort | tr '\n' ' ')"
	@status=0; \
	for metal in 0 5; do \
	  log=$(REVISION_FAULT_DIR)/registers_metal$$metal.log; \
	  timeout $(BENCH_TIMEOUT) $(REVISION_FAULT_DIR)/obj/V$(BENCH_TOP) +test=registers +metal_revision=$$metal \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  grep -q 'BENCH FAIL: .*REVISION .*base field 18, expected 17' $$log || \
	    { echo "revision fault, metal $$metal: base field not caught, see $$log"; status=1; }; \
	  if [ $$metal = 0 ]; then \
	    grep -q 'BENCH FAIL: .*REVISION .*metal field 5, expected 0' $$log || \
	      { echo "revision fault, metal 0: metal field not caught, see $$log"; status=1; }; \
	  elif grep -q 'metal field' $$log; then \
	    echo "revision fault, metal 5: the metal field fails although it matches, see $$log"; status=1; \
	  fi; \
	  grep '^BENCH FAIL' $$log | sed "s/^/metal $$metal: /"; \
	done; \
	if [ $$status = 0 ]; then echo "revision fault: registers run failed as expected"; fi; \
	exit $$status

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
	@$(MAKE) -f tb/bench.mk --no-print-directory window-margin-proof
	@echo "mutant-proofs: 105 and 16 proved, both broken cases fail"

# The window's R test reads only the sign of its 17-bit margin, so a stuck
# low bit of the margin changes nothing: sign-off's draw on the ECO level
# of release 1.4 kept bit 3 stuck at 1 as a survivor. The proof forces that
# bit in every use of the test and must pass; the broken case forces the
# sign bit low and must fail.
WINDOW_MUTANT_DIR := build/formal/window_mutants

.PHONY: window-margin-proof
window-margin-proof:
	@mkdir -p $(WINDOW_MUTANT_DIR)
	@for kind in bit3 sign; do \
	  case $$kind in \
	    bit3) margin='{margin[16:4], 1'"'"'b1, margin[2:0]}';; \
	    sign) margin='{1'"'"'b0, margin[15:0]}';; \
	  esac; \
	  sed -e 's/^module reorder_window #(/module reorder_window_mutant #(/' \
	      -e "s/^    return margin >= 0;/    return \$$signed($$margin) >= 0;/" \
	      rtl/reorder_window.sv > $(WINDOW_MUTANT_DIR)/reorder_window_$$kind.sv; \
	  [ $$(grep -c 'signed({' $(WINDOW_MUTANT_DIR)/reorder_window_$$kind.sv) = 1 ] \
	    || { echo "window-margin-proof: the line to change is not in rtl/reorder_window.sv"; exit 1; }; \
	done
	cd tb/formal && sby -f -d $(PROOF_DIR)/window_margin_proof window_margin.sby proof > /dev/null
	@if (cd tb/formal && sby -f -d $(PROOF_DIR)/window_margin_sign window_margin.sby sign > /dev/null); then \
	  echo "window-margin-proof: the sign case passed"; exit 1; \
	fi; \
	grep -q "DONE (FAIL" $(PROOF_DIR)/window_margin_sign/logfile.txt \
	  || { echo "window-margin-proof: the sign case did not fail its assertion"; exit 1; }
	@echo "window-margin-proof: the margin's bit 3 stuck at 1 proved equivalent, the sign bit stuck low fails"
