ifndef BENCH_MK_INCLUDED
include tb/bench.mk
endif

POPPY ?= poppy
SIM_DIR ?= build/bench/poppy
SIM_SEED ?= 1

# The kit's cell models carry zero-delay specify paths; Poppy would schedule their
# outputs late and race the flip-flops that share a clock, so they are switched off.
SIM_FLAGS = --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 1 --build-threads 4 -nospecify

.PHONY: sim sim-files
sim-files: $(SIM_DIR)/files.f

$(SIM_DIR)/files.f: $(BENCH_RTL) $(BENCH_SOURCES) tools/sim.mk
	@mkdir -p $(SIM_DIR)
	@{ echo +define+FUNCTIONAL; echo --timescale 1ns/1ps; \
	   for f in $(BENCH_KIT_MODELS) $(BENCH_RTL) $(BENCH_SOURCES); do echo $$f; done; } > $@

# Poppy exits 1 on $error or a failed assertion, so a run passes only with exit 0,
# BENCH PASS on its last line and no failure reported on the way.
sim: $(SIM_DIR)/files.f
	@status=0; \
	printf '%-24s %-6s %8s  %s\n' run result seconds figures; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_DIR)/$$(echo $$run | tr '=,' '_-').log; \
		args="$$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(SIM_DIR)/files.f $(SIM_FLAGS) $$args > $$log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
		then result=PASS; else result=FAIL; status=1; fi; \
		figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ' -); \
		printf '%-24s %-6s %8.2f  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) "$$figures"; \
	done; \
	exit $$status
