# Four-state simulation for the reset checks, included by checks/own.mk

XSIM_THREADS = 4

# $(call XSIM_RUN,TOP,SEED,ARGUMENTS) compiles and runs in one step, and exits 1 on $error.
XSIM_RUN = poppy sim --top $(1) --seed $(2) --timescale 1ns/1ps --threads $(XSIM_THREADS) \
    --build-threads $(XSIM_THREADS) $(3)

# Gate-level runs take the cells' function without their timing
XSIM_GATE_OPTIONS = -nospecify
