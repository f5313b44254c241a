# SIMULATION
# The test runner fills in the file list, the top, parameter overrides and plusargs.
SIM_THREADS ?= 1
export SIM_RUN = poppy sim --threads $(SIM_THREADS) -f {files} --top {top} {params} {plusargs}
export SIM_PARAM = -G{name}={value}

# Two-state start of one module's registers, drawn from a seed
export SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}
