# Timing model check: each revision's Liberty views against its routed block, port by port

MODEL_CHECK_DIR ?= build/model-check
MODEL_CHECK_CORNERS := slow fast
MODEL_CHECK_FOLDERS = $(foreach revision,140 $(ECO_GRADES) 2to1 x64,$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/$(revision)/$(corner)))

# Port slacks of one side: views, corner, result folder, side (block or model), further settings
port_slacks = mkdir -p $(3) && BUILD_DIR=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(3) CHECK_SIDE=$(4) $(5) \
	$(PNR) tests/timing_model/port_slacks.tcl > $(3)/$(4).log 2>&1 || { tail -20 $(3)/$(4).log; exit 1; }

check_model = tclsh tests/timing_model/check_model.tcl

.PHONY: check-model check-model-broken

check-model: views $(foreach grade,$(ECO_GRADES),views-$(grade)) views-2to1 views-x64
	for corner in $(MODEL_CHECK_CORNERS); do \
	  for side in block model; do \
	    $(call port_slacks,$(BUILD_DIR),$$corner,$(MODEL_CHECK_DIR)/140/$$corner,$$side); \
	    $(foreach grade,$(ECO_GRADES),$(call port_slacks,$(ECO_$(grade)_DIR),$$corner,$(MODEL_CHECK_DIR)/$(grade)/$$corner,$$side,CLK_PERIOD=$(ECO_$(grade)_PERIOD));) \
	    $(call port_slacks,$(DERIVATIVE_DIR),$$corner,$(MODEL_CHECK_DIR)/2to1/$$corner,$$side,CLK_PERIOD=$(DERIVATIVE_PERIOD)); \
	    $(call port_slacks,$(X64_DIR),$$corner,$(MODEL_CHECK_DIR)/x64/$$corner,$$side,CLK_PERIOD=$(DERIVATIVE_PERIOD) \
	      LAYOUT_SETTINGS=$(X64_SETTINGS)); \
	  done; \
	done
	$(check_model) $(MODEL_CHECK_FOLDERS) | tee $(MODEL_CHECK_DIR)/check_model.txt

# The same check must fail on a slow view without one setup arc, and when the model side's constraints
# give the AXI inputs 0.5 ns more input delay
check-model-broken: views
	$(call port_slacks,$(BUILD_DIR),slow,$(MODEL_CHECK_DIR)/broken-arc/slow,block)
	tclsh tests/timing_model/remove_arc.tcl $(BUILD_DIR)/mmu_slow.lib if_req_valid setup_rising \
	  $(MODEL_CHECK_DIR)/broken-arc/mmu_slow.lib
	$(call port_slacks,$(BUILD_DIR),slow,$(MODEL_CHECK_DIR)/broken-arc/slow,model,CHECK_LIBERTY=$(MODEL_CHECK_DIR)/broken-arc/mmu_slow.lib)
	! $(check_model) $(MODEL_CHECK_DIR)/broken-arc/slow > $(MODEL_CHECK_DIR)/broken-arc/check_model.txt
	grep "FAIL\|MODEL CHECK" $(MODEL_CHECK_DIR)/broken-arc/check_model.txt
	grep -q "if_req_valid .*FAIL setup slack on one side only" $(MODEL_CHECK_DIR)/broken-arc/check_model.txt
	$(call port_slacks,$(BUILD_DIR),slow,$(MODEL_CHECK_DIR)/broken-sdc/slow,block)
	sed 's/-max 4\.5 /-max 5.0 /' $(SDC_FILE) > $(MODEL_CHECK_DIR)/broken-sdc/mmu_func.sdc
	! cmp -s $(SDC_FILE) $(MODEL_CHECK_DIR)/broken-sdc/mmu_func.sdc
	$(call port_slacks,$(BUILD_DIR),slow,$(MODEL_CHECK_DIR)/broken-sdc/slow,model,SDC_FILE=$(MODEL_CHECK_DIR)/broken-sdc/mmu_func.sdc)
	! $(check_model) $(MODEL_CHECK_DIR)/broken-sdc/slow > $(MODEL_CHECK_DIR)/broken-sdc/check_model.txt
	grep "FAIL\|MODEL CHECK" $(MODEL_CHECK_DIR)/broken-sdc/check_model.txt
	grep -q "m_axi_rvalid .*FAIL setup differs" $(MODEL_CHECK_DIR)/broken-sdc/check_model.txt
