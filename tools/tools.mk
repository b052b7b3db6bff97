# Tool commands for the flow, kept here so that the rest of the project names no tool
THREADS ?= 4
SYNTH   ?= gatesyn
PNR     ?= laypnr -exit
SIM     ?= poppy
EQUIV   ?= eqcheck

# Views
KIT_VIEWS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB   ?= $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS   = $(foreach name,$(SRAM_NAMES),$(KIT_VIEWS)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
SRAM_MODELS = $(foreach name,$(SRAM_NAMES),$(KIT_VIEWS)/sg13g2_sram/verilog/$(name).v) \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DESIGN_JSON ?= design.json
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SRAM_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# Synthesis
# The netlist is frozen before the 145 MHz timing ECO, which may only resize and buffer,
# so synthesis aims at the 145 MHz period (CLK_PERIOD reaches the functional constraints)
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mmu_synth.v
SYNTH_PERIOD  ?= 6.896

.PHONY: synth equiv equiv-layout scan-sim scan-sim-broken

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) constraints/mmu_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	CLK_PERIOD=$(SYNTH_PERIOD) DESIGN_JSON=$(DESIGN_JSON) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# Equivalence with the RTL
EQUIV_ENV = EQUIV="$(EQUIV)" THREADS=$(THREADS) LIBERTY="$(CELL_LIB) $(SRAM_LIBS)"

equiv: $(SYNTH_NETLIST)
	$(EQUIV_ENV) tools/equiv.sh $(SYNTH_DIR)/equiv $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/stages

# The layout's netlist holds stitched chains, so its reference has no scan outputs
LAYOUT_NETLIST ?= $(BUILD_DIR)/4_place.v
SCAN_CHAINS    ?= $(BUILD_DIR)/reports/scan_chains.txt

$(SYNTH_DIR)/reference_scan.v: $(DESIGN_JSON) $(RTL_FILES)
	$(SYNTH) ref --top mmu --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) -o $@ $(RTL_FILES)

equiv-layout: $(LAYOUT_NETLIST) $(SYNTH_DIR)/reference_scan.v $(SYNTH_NETLIST)
	$(EQUIV_ENV) tools/equiv.sh $(SYNTH_DIR)/equiv-layout $(LAYOUT_NETLIST) $(SYNTH_DIR)/reference_scan.v \
	  $(SYNTH_DIR)/stages scan

# Scan shift simulation of the stitched netlist. The spare pools' flops are on no chain.
SCAN_SIM_DIR ?= $(SYNTH_DIR)/scan-sim

$(SCAN_SIM_DIR)/cells.v: $(CELL_LIB)
	mkdir -p $(SCAN_SIM_DIR)
	$(SYNTH) models --lib $(CELL_LIB) -o $@

scan_sim = $(SIM) sim -D FUNCTIONAL $(SCAN_SIM_DIR)/cells.v tests/scan/clock_gate_model.v $(SRAM_MODELS) $(1) \
	tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_CHAINS) +flops=$$(grep "^ *sg13g2_sdf" $(1) | grep -vc " spare_pool")

scan-sim: $(SCAN_SIM_DIR)/cells.v $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	$(call scan_sim,$(LAYOUT_NETLIST)) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 \
	  || { cat $(SCAN_SIM_DIR)/scan_sim.log; exit 1; }
	cat $(SCAN_SIM_DIR)/scan_sim.log
	grep -q "^8 passed, 0 failed" $(SCAN_SIM_DIR)/scan_sim.log

# The same simulation on a copy with one scan data pin tied low must fail
scan-sim-broken: $(SCAN_SIM_DIR)/cells.v $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	line=$$(grep -n "\.SCD(" $(LAYOUT_NETLIST) | grep -v scan_in | awk 'NR == 100 { print $$1 }' FS=:); \
	  sed "$${line}s/\.SCD([^)]*)/.SCD(1'b0)/" $(LAYOUT_NETLIST) > $(SCAN_SIM_DIR)/broken.v
	! $(call scan_sim,$(SCAN_SIM_DIR)/broken.v) > $(SCAN_SIM_DIR)/scan_sim_broken.log 2>&1
	grep "FAIL chain" $(SCAN_SIM_DIR)/scan_sim_broken.log

# Leave the default goal to the Makefile that includes this file
.DEFAULT_GOAL :=

# Four-state reset test: no control output is unknown once each reset has acted
RESET_X_DIR ?= build/reset-x
reset_x = $(SIM) sim -D FUNCTIONAL $(2) tests/scan/clock_gate_model.v $(SRAM_MODELS) $(1) \
	tests/reset_x/reset_x_tb.sv --top reset_x_tb

.PHONY: reset-x reset-x-broken

reset-x: $(SCAN_SIM_DIR)/cells.v $(LAYOUT_NETLIST)
	mkdir -p $(RESET_X_DIR)
	$(call reset_x,$(RTL_FILES)) > $(RESET_X_DIR)/rtl.log 2>&1 || { cat $(RESET_X_DIR)/rtl.log; exit 1; }
	$(call reset_x,$(LAYOUT_NETLIST),$(SCAN_SIM_DIR)/cells.v) > $(RESET_X_DIR)/netlist.log 2>&1 \
	  || { cat $(RESET_X_DIR)/netlist.log; exit 1; }
	tail -n 1 $(RESET_X_DIR)/rtl.log $(RESET_X_DIR)/netlist.log
	grep -q "^RESET X PASS" $(RESET_X_DIR)/rtl.log
	grep -q "^RESET X PASS" $(RESET_X_DIR)/netlist.log

# The same test on a copy whose ready flop lost its reset must fail
reset-x-broken: $(SCAN_SIM_DIR)/cells.v $(LAYOUT_NETLIST)
	mkdir -p $(RESET_X_DIR)
	python3 tests/reset_x/break_reset.py $(LAYOUT_NETLIST) if_req_ready $(RESET_X_DIR)/broken.v
	$(call reset_x,$(RESET_X_DIR)/broken.v,$(SCAN_SIM_DIR)/cells.v) > $(RESET_X_DIR)/broken.log 2>&1 || true
	tail -n 1 $(RESET_X_DIR)/broken.log
	grep -q "^RESET X FAIL" $(RESET_X_DIR)/broken.log

# Shut clock gates against their registers, on the RTL over every bench run
GATE_HOLD_DIR ?= build/gate-hold
BENCH_RUNS    := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ":") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
gate_hold = $(SIM) sim -D FUNCTIONAL tests/scan/clock_gate_model.v $(SRAM_MODELS) $(1) tb/mmu_ref_model.sv tb/mmu_tb.sv \
	tests/gate_hold/gate_hold_tb.sv -I tb --top gate_hold_tb $(2)

.PHONY: gate-hold gate-hold-broken

gate-hold: $(RTL_FILES) tests/gate_hold/gate_hold_tb.sv
	mkdir -p $(GATE_HOLD_DIR)
	for run in $(BENCH_RUNS); do \
	  $(call gate_hold,$(RTL_FILES),$${run//:/ }) > $(GATE_HOLD_DIR)/run.log 2>&1; \
	  echo "$$run: $$(grep "^gate hold:" $(GATE_HOLD_DIR)/run.log)"; \
	  grep -q "^BENCH PASS" $(GATE_HOLD_DIR)/run.log && grep -q "^GATE HOLD PASS" $(GATE_HOLD_DIR)/run.log \
	    || { tail -5 $(GATE_HOLD_DIR)/run.log; exit 1; }; \
	done

# The same check must fail on a copy whose slot gate ignores a fill into the slot's set
gate-hold-broken: $(RTL_FILES) tests/gate_hold/gate_hold_tb.sv
	mkdir -p $(GATE_HOLD_DIR)
	sed 's/ *&& !fill_here && !check_here;/ \&\& !check_here;/' rtl/mmu_walker.sv > $(GATE_HOLD_DIR)/mmu_walker.sv
	! cmp -s rtl/mmu_walker.sv $(GATE_HOLD_DIR)/mmu_walker.sv
	$(call gate_hold,$(subst rtl/mmu_walker.sv,$(GATE_HOLD_DIR)/mmu_walker.sv,$(RTL_FILES)),+test=workload +seed=1) \
	  > $(GATE_HOLD_DIR)/broken.log 2>&1 || true
	grep "^gate hold:" $(GATE_HOLD_DIR)/broken.log
	grep -q "^GATE HOLD FAIL" $(GATE_HOLD_DIR)/broken.log

# Clock gate table: each gate's registers from the synthesized netlist, and how often it opens on
# the workload run of the RTL, up to the end of the bench's mix
GATE_TABLE_DIR ?= build/gate-table
GATE_TABLE_RUN ?= +test=workload +seed=1
GATE_TABLE_VCD := $(GATE_TABLE_DIR)/workload.vcd
GATE_TABLE_LOG := $(GATE_TABLE_DIR)/workload.log

.PHONY: gate-table

gate-table: $(GATE_TABLE_DIR)/gate_table.rst

$(GATE_TABLE_VCD): $(RTL_FILES) tests/scan/clock_gate_model.v tb/mmu_ref_model.sv tb/mmu_tb.sv tb/mmu_tb_tests.svh
	mkdir -p $(GATE_TABLE_DIR)
	$(SIM) sim --threads $(THREADS) -D FUNCTIONAL tests/scan/clock_gate_model.v $(SRAM_MODELS) $(RTL_FILES) \
	  tb/mmu_ref_model.sv tb/mmu_tb.sv -I tb --top mmu_tb $(GATE_TABLE_RUN) -vcd $@ > $(GATE_TABLE_LOG) 2>&1 \
	  || { tail -20 $(GATE_TABLE_LOG); exit 1; }
	grep -q "^BENCH PASS" $(GATE_TABLE_LOG) || { tail -20 $(GATE_TABLE_LOG); exit 1; }
	grep "^FIGURE mix_end_ns" $(GATE_TABLE_LOG)

$(GATE_TABLE_DIR)/gate_table.rst: flow/gate_table.py $(SYNTH_NETLIST) $(GATE_TABLE_VCD)
	python3 flow/gate_table.py $(SYNTH_NETLIST) $(GATE_TABLE_VCD) $(GATE_TABLE_LOG) "$(GATE_TABLE_RUN)" > $@
	cat $@
