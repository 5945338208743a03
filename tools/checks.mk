# ---------------------------------------------------------------------------
# checks.mk  Simulator and timer commands of the project's checks
# ---------------------------------------------------------------------------

CHECK_THREADS ?= 4

# Simulation: poppy, four-state, kit cells without their specify blocks
CHECK_SIMULATE = poppy sim --threads $(CHECK_THREADS) -nospecify

# Clock arrivals: laypnr on OpenROAD's commands
CHECK_TIMER = laypnr -threads $(CHECK_THREADS) -no_splash -exit
