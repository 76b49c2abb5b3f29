# simulator commands for the project's own benches
SIM_THREADS ?= 2

# $(call sim_run,FILELIST,TOP,SEED[,PARAM=VALUE[,PLUSARGS]])
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(addprefix -G ,$(4)) $(5) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
unit_sim = $(call sim_run,$(1),$(2),$(3),$(4),$(5))

# $(call sim_random_start,SEED,MODULE): registers of MODULE start from random values
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# a gate netlist runs on the cells' functions, without their timing
sim_netlist = -nospecify
