# Own checks of the placed design against the floorplan and scan targets

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

.PHONY: check-floorplan check-floorplan-broken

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
