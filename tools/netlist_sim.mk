# NETLIST SIMULATION
# Poppy runs the final netlist in four states from X with the kit's cell
# models. Their specify blocks carry no delays, so they are left out.
NETLIST_SIMULATOR = poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 -f {files} --top {top}
