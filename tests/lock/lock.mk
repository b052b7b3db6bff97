# Masks of the region lock: each revision's GDS against its release 1.1 GDS, layer by layer

PYTHON_EXE      ?= python3
MASK_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
mask_list = $(PYTHON_EXE) tests/lock/mask_list.py $(1) $(2) $(MASK_PROPERTIES) $(3)

.PHONY: lock-masks lock-masks-broken

lock-masks: $(BUILD_DIR)/mmu.gds $(ECO_DIR)/mmu.gds
	mkdir -p $(BUILD_DIR)/reports $(ECO_DIR)/reports
	$(call mask_list,$(BASE_RELEASE)/mmu/mmu.gds,$(BUILD_DIR)/mmu.gds,$(BUILD_DIR)/reports/mask_list.txt)
	$(call mask_list,$(BASE_RELEASE)/mmu_145/mmu.gds,$(ECO_DIR)/mmu.gds,$(ECO_DIR)/reports/mask_list.txt)

# The same list must fail on a copy with one inverter moved by a site
lock-masks-broken: $(BUILD_DIR)/mmu.gds
	$(PYTHON_EXE) tests/lock/break_masks.py $(BUILD_DIR)/mmu.gds $(BUILD_DIR)/mask_broken.gds
	! $(call mask_list,$(BASE_RELEASE)/mmu/mmu.gds,$(BUILD_DIR)/mask_broken.gds,$(BUILD_DIR)/reports/mask_list_broken.txt) \
	  > /dev/null
	grep "^FAIL" $(BUILD_DIR)/reports/mask_list_broken.txt
	grep -q "^FAIL layers below Metal1 differ: .*Activ" $(BUILD_DIR)/reports/mask_list_broken.txt
