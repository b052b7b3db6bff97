# Own checks of the placed design against the floorplan and scan targets

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

.PHONY: check-floorplan check-floorplan-broken check-floorplan-shape-broken

check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/4_place.odb
	$(CHECK_ENV) CHECK_STAGE=floorplan CHECK_DB=$(BUILD_DIR)/2_floorplan.odb $(PNR) tests/floorplan/check_targets.tcl \
	  2>&1 | grep -v "^\[INFO\|^read " | tee $(BUILD_DIR)/reports/check_floorplan.txt
	$(CHECK_ENV) CHECK_STAGE=placed CHECK_DB=$(BUILD_DIR)/4_place.odb $(PNR) tests/floorplan/check_targets.tcl \
	  2>&1 | grep -v "^\[INFO\|^read " | tee -a $(BUILD_DIR)/reports/check_floorplan.txt
	test $$(grep -c "FLOORPLAN CHECK PASSED" $(BUILD_DIR)/reports/check_floorplan.txt) -eq 2

# The same check on a copy with a turned SRAM, a cut chain and a moved port must fail
check-floorplan-broken: $(BUILD_DIR)/4_place.odb
	$(CHECK_ENV) CHECK_DB=$< BROKEN_DB=$(BUILD_DIR)/broken.odb $(PNR) tests/floorplan/break_layout.tcl > /dev/null 2>&1
	! $(CHECK_ENV) CHECK_STAGE=placed CHECK_DB=$(BUILD_DIR)/broken.odb $(PNR) tests/floorplan/check_targets.tcl \
	  > $(BUILD_DIR)/reports/check_floorplan_broken.txt 2>&1
	grep -c "^FAIL" $(BUILD_DIR)/reports/check_floorplan_broken.txt

# The same check on a copy of the floorplan reshaped to the same area at another aspect must fail
# on the outline, while the starting utilization still passes
check-floorplan-shape-broken: $(BUILD_DIR)/2_floorplan.odb
	rm -f $(BUILD_DIR)/broken_outline.odb
	$(CHECK_ENV) CHECK_DB=$< BROKEN_DB=$(BUILD_DIR)/broken_outline.odb $(PNR) tests/floorplan/break_outline.tcl > /dev/null 2>&1
	! $(CHECK_ENV) CHECK_STAGE=floorplan CHECK_DB=$(BUILD_DIR)/broken_outline.odb $(PNR) tests/floorplan/check_targets.tcl \
	  > $(BUILD_DIR)/reports/check_floorplan_shape_broken.txt 2>&1
	grep -A 1 "^FAIL outline" $(BUILD_DIR)/reports/check_floorplan_shape_broken.txt
	grep -q "^ok   starting utilization" $(BUILD_DIR)/reports/check_floorplan_shape_broken.txt

# The ECO database against the base it was made from: macros, spare pools, Metal1 rails, Metal5
# stripes and the vias between them
FROZEN_DIR ?= $(ECO_DIR)

frozen_check = $(CHECK_ENV) CHECK_DB=$(1) BASE_DB=$(BUILD_DIR)/mmu.odb $(PNR) tests/floorplan/check_frozen.tcl \
	2>&1 | grep -v "^\[INFO\|^read "

.PHONY: check-frozen check-frozen-broken

check-frozen: $(FROZEN_DIR)/mmu.odb $(BUILD_DIR)/mmu.odb
	$(call frozen_check,$<) | tee $(FROZEN_DIR)/reports/check_frozen.txt
	grep -q "^FROZEN CHECK PASSED" $(FROZEN_DIR)/reports/check_frozen.txt

# The same check on a copy with one SRAM moved, on a copy with one spare cell moved and on a copy
# with one Metal5 stripe cut must fail
check-frozen-broken: $(FROZEN_DIR)/mmu.odb $(BUILD_DIR)/mmu.odb
	$(CHECK_ENV) BREAK=macro CHECK_DB=$< BROKEN_DB=$(FROZEN_DIR)/broken_macro.odb $(PNR) tests/floorplan/break_frozen.tcl \
	  > /dev/null 2>&1
	$(CHECK_ENV) BREAK=spare CHECK_DB=$< BROKEN_DB=$(FROZEN_DIR)/broken_spare.odb $(PNR) tests/floorplan/break_frozen.tcl \
	  > /dev/null 2>&1
	$(CHECK_ENV) BREAK=stripe CHECK_DB=$< BROKEN_DB=$(FROZEN_DIR)/broken_stripe.odb $(PNR) tests/floorplan/break_frozen.tcl \
	  > /dev/null 2>&1
	! $(call frozen_check,$(FROZEN_DIR)/broken_macro.odb) > $(FROZEN_DIR)/reports/check_frozen_macro.txt
	! $(call frozen_check,$(FROZEN_DIR)/broken_spare.odb) > $(FROZEN_DIR)/reports/check_frozen_spare.txt
	! $(call frozen_check,$(FROZEN_DIR)/broken_stripe.odb) > $(FROZEN_DIR)/reports/check_frozen_stripe.txt
	grep -A 3 "^FAIL macros" $(FROZEN_DIR)/reports/check_frozen_macro.txt
	grep -A 3 "^FAIL spares" $(FROZEN_DIR)/reports/check_frozen_spare.txt
	grep -A 3 "^FAIL VDD Metal5" $(FROZEN_DIR)/reports/check_frozen_stripe.txt
	grep -q "^FROZEN CHECK FAILED" $(FROZEN_DIR)/reports/check_frozen_macro.txt
	grep -q "^FROZEN CHECK FAILED" $(FROZEN_DIR)/reports/check_frozen_spare.txt
	grep -q "^FROZEN CHECK FAILED" $(FROZEN_DIR)/reports/check_frozen_stripe.txt

# Sweeps of the wide-memory derivative's TLB against its SRAM words, on its RTL over every bench run
SWEEP_SKIP_DIR ?= build/sweep-skip
sweep_skip = $(SIM) sim -D FUNCTIONAL tests/scan/clock_gate_model.v $(SRAM_MODELS) $(1) tb/mmu_ref_model.sv tb/mmu_tb.sv \
	tests/sweep_skip/sweep_skip_tb.sv -I tb --top sweep_skip_tb $(2)

.PHONY: sweep-skip sweep-skip-broken

sweep-skip: $(RTL_FILES) tests/sweep_skip/sweep_skip_tb.sv
	mkdir -p $(SWEEP_SKIP_DIR)
	for run in $(BENCH_RUNS); do \
	  $(call sweep_skip,$(RTL_FILES),$${run//:/ }) > $(SWEEP_SKIP_DIR)/run.log 2>&1; \
	  echo "$$run: $$(grep "^sweep skip:" $(SWEEP_SKIP_DIR)/run.log)"; \
	  grep -q "^BENCH PASS" $(SWEEP_SKIP_DIR)/run.log && grep -q "^SWEEP SKIP PASS" $(SWEEP_SKIP_DIR)/run.log \
	    || { tail -5 $(SWEEP_SKIP_DIR)/run.log; exit 1; }; \
	done

# The same check must fail on a copy whose fills leave their way marked empty
sweep-skip-broken: $(RTL_FILES) tests/sweep_skip/sweep_skip_tb.sv
	mkdir -p $(SWEEP_SKIP_DIR)
	sed 's/way_occupied\[way\] <= 1.b1;/way_occupied[way] <= 1'"'"'b0;/' rtl/x64/mmu_tlb.sv > $(SWEEP_SKIP_DIR)/mmu_tlb.sv
	! cmp -s rtl/x64/mmu_tlb.sv $(SWEEP_SKIP_DIR)/mmu_tlb.sv
	$(call sweep_skip,$(subst rtl/x64/mmu_tlb.sv,$(SWEEP_SKIP_DIR)/mmu_tlb.sv,$(RTL_FILES)),+test=workload +seed=1) \
	  > $(SWEEP_SKIP_DIR)/broken.log 2>&1 || true
	grep "^sweep skip:" $(SWEEP_SKIP_DIR)/broken.log
	grep -q "^SWEEP SKIP FAIL" $(SWEEP_SKIP_DIR)/broken.log
