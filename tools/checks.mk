# PROJECT CHECKS
# Four-state simulation of a file list with the cells' timing off; exits 1 on $error.
sim_check = $(SIM_RUN) -nospecify --threads $(TOOL_THREADS) -f $(1) --top $(2)

# One bench run of a file list, cells' timing off, on one thread (scripts/bench_periods.py adds -f and --top).
sim_bench_cmd = $(SIM_RUN) -nospecify --threads 1
