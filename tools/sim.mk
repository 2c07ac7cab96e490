# Simulator commands, included by the top Makefile. poppy compiles and runs in one call, in
# four states unless a two-state start is asked for.
SIM_THREADS ?= 4
SIM_COMMAND = $(PIN) poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1

# Every register and memory of ldet starts from one value: $(call sim_start,KIND), with KIND
# random:SEED, 0 or 1
sim_start = --two-state=$(1) --two-state-module ldet

.PHONY: bench-poppy
bench-poppy: bench-sim

# A macro for the sources, such as the block a testbench instantiates: $(call sim_define,NAME=VALUE)
sim_define = -D $(1)
