# Scan shift simulation
# poppy runs the gate-level bench in four states, with the cells' specify blocks left out.
SCAN_SIM_THREADS = 4
SCAN_SIM = poppy sim -nospecify --threads $(SCAN_SIM_THREADS)
