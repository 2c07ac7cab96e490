# Scan shift simulation, included by the top Makefile. poppy runs the testbench on a stitched
# netlist with the kit's cell models and a fixed seed for the pattern.
SCAN_SIM_COMMAND = $(PIN) poppy sim --top ldet_scan_tb --timescale 1ns/1ps \
	--threads $(OWN_THREADS) --seed 1
