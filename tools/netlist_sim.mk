# NETLIST SIMULATION
# Poppy runs the final netlist in four states from X with the kit's cell
# models. Their specify blocks carry no delays, so they are left out.
NETLIST_SIMULATOR = poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 -f {files} --top {top}

# With the layout's SDF the specify blocks carry its delays and stay on.
# Timing checks are written to a report and leave the flops alone, because a
# synchronizer's first stage samples its asynchronous input by design.
NETLIST_SIM_THREADS ?= 4
NETLIST_SIMULATOR_SDF = poppy sim --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) --seed 1 \
  +no_notifier -tchk_report {checks} -sdf {delays}:{scope}={sdf} -f {files} --top {top}

# The line where the simulator gives its time unit in ps and its count of
# timing check violations, which the netlist scripts read.
export NETLIST_SIM_CHECK_SUMMARY := unit (\d+)ps\): (\d+) violation

# The phase sweep builds once a corner and runs each phase from that build,
# with the run's own settings as plusargs.
NETLIST_SIMULATOR_SDF_CACHED = $(NETLIST_SIMULATOR_SDF) --cache {cache} {plusargs}
