# gate-level simulation of the scan and reset checks: four states, the kit's
# cell models as a library, so that models/ supplies the clock gate, and no
# specify blocks, since the netlists carry no delays
CHECK_SIMULATOR = poppy sim -nospecify --threads 4
CHECK_SIMULATOR_LIBRARY = -v
CHECK_SIMULATOR_TOP = --top
CHECK_SIMULATOR_TIMEOUT ?= 600
export CHECK_SIMULATOR CHECK_SIMULATOR_LIBRARY CHECK_SIMULATOR_TOP CHECK_SIMULATOR_TIMEOUT
