# Power estimate of one layout stage on the workload, the final database by default
POWER_STAGE      ?= $(DESIGN)
POWER_PARASITICS ?=
POWER_DIR        ?= $(BUILD_DIR)/power-estimate
POWER_RUN        ?= +test=workload +seed=1
POWER_REPORT     := $(REPORTS_DIR)/power_$(POWER_STAGE)$(if $(POWER_PARASITICS),_$(POWER_PARASITICS)).txt
POWER_NETLIST    := $(POWER_DIR)/$(POWER_STAGE).v
POWER_VCD        := $(POWER_DIR)/$(POWER_STAGE).vcd
POWER_WINDOW     := $(POWER_DIR)/$(POWER_STAGE)_window.vcd
POWER_SIM_LOG    := $(POWER_DIR)/$(POWER_STAGE)_sim.log
POWER_LOG        := $(POWER_DIR)/$(notdir $(POWER_REPORT:.txt=.log))
POWER_SPEF       := $(if $(filter $(DESIGN),$(POWER_STAGE)),$(if $(filter-out spef,$(POWER_PARASITICS)),,$(BUILD_DIR)/$(DESIGN)_typ.spef))

.PHONY: power-estimate

power-estimate: $(POWER_REPORT)

$(POWER_NETLIST): $(BUILD_DIR)/$(POWER_STAGE).odb flow/power_netlist.tcl $(LIB_TCL)
	mkdir -p $(@D)
	POWER_DB=$< POWER_NETLIST=$@ $(PNR) flow/power_netlist.tcl > $(POWER_DIR)/$(POWER_STAGE)_netlist.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(POWER_STAGE)_netlist.log; exit 1; }

# The dump holds the whole run, and a copy cut at the end of the window is read. A run that fails
# leaves no dump.
$(POWER_VCD): $(POWER_NETLIST) $(SCAN_SIM_DIR)/cells.v tests/scan/clock_gate_model.v tb/mmu_ref_model.sv tb/mmu_tb.sv \
  tb/mmu_tb_tests.svh
	$(SIM) sim --threads $(THREADS) -D FUNCTIONAL $(SCAN_SIM_DIR)/cells.v tests/scan/clock_gate_model.v $(SRAM_MODELS) \
	  $(POWER_NETLIST) -I tb tb/mmu_ref_model.sv tb/mmu_tb.sv --top mmu_tb $(POWER_RUN) -vcd $@ \
	  > $(POWER_SIM_LOG) 2>&1 || { tail -20 $(POWER_SIM_LOG); exit 1; }
	grep -q "^BENCH PASS" $(POWER_SIM_LOG) || { tail -20 $(POWER_SIM_LOG); exit 1; }
	grep "^FIGURE mix_end_ns" $(POWER_SIM_LOG)

# The window ends where the bench prints the end of its sustained mix
$(POWER_WINDOW): $(POWER_VCD) flow/vcd_window.py
	python3 flow/vcd_window.py $< $@ $$(sed -n 's/^FIGURE mix_end_ns //p' $(POWER_SIM_LOG))

$(POWER_REPORT): flow/power_estimate.tcl $(LIB_TCL) $(SDC_FILE) $(BUILD_DIR)/$(POWER_STAGE).odb $(POWER_SPEF) $(POWER_WINDOW)
	mkdir -p $(@D)
	POWER_STAGE=$(POWER_STAGE) POWER_PARASITICS=$(POWER_PARASITICS) POWER_VCD=$(POWER_WINDOW) POWER_SIM_LOG=$(POWER_SIM_LOG) \
	  LAYOUT_THREADS=$(THREADS) $(PNR) flow/power_estimate.tcl > $(POWER_LOG) 2>&1 || { tail -20 $(POWER_LOG); exit 1; }
	sed -n '/^By group/,$$p' $@
