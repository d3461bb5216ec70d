# four-state runs of the checks' netlist benches: $(call sim_run,FILE_LIST,TOP)
sim_run = $(SIM) sim -f $(1) --top $(2) --threads $(THREADS) --build-threads $(THREADS)
