# Simulator of the layout checks

# Netlist simulation in four states from X, with the kit's cell and SRAM models and no timing:
# $(call netlist_sim,TOP,FILES,PLUSARGS)
netlist_sim = poppy sim -nospecify -DFUNCTIONAL --top $(1) $(2) $(3)

# Model-only simulation, four states: $(call model_sim,TOP,FILES)
model_sim = poppy sim --top $(1) $(2)

# RTL bench simulation in four states, with the SRAM models' untimed branch and the bench's
# macros (BENCH_DEFINES): $(call bench_sim,TOP,FILES,PLUSARGS)
bench_sim = poppy sim -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) --threads $(THREADS) --top $(1) $(2) $(3)
