# ==============================================================
# bench.mk
# Simulator commands of the testbench targets
# ==============================================================

# One call compiles and runs the bench. The two-state random start is a
# trial feature of this poppy release, and gives every register of the
# design a value drawn from the seed.
BENCH_SIM          := poppy sim --timescale 1ns/1ps --threads 4
BENCH_RANDOM_START  = --two-state=random:$(1) --two-state-module anchovy_wlb
