# PROJECT CHECKS
# Four-state simulation of a file list with the cells' timing off; exits 1 on $error.
sim_check = $(SIM_RUN) -nospecify --threads $(TOOL_THREADS) -f $(1) --top $(2)
