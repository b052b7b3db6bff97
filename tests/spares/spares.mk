# Spare pools of a routed database against their plan

SPARE_DB      ?= $(BUILD_DIR)/mmu.odb
SPARE_DIR      = $(dir $(SPARE_DB))
SPARE_REPORTS  = $(SPARE_DIR)reports

# The south-west grid pool: without it the corner of the middle band is beyond the reach limit
SPARE_BROKEN_POOL ?= spare_pool00

spare_check = $(CHECK_ENV) CHECK_DB=$(1) $(PNR) tests/spares/check_spares.tcl 2>&1 | grep -v "^\[INFO\|^read "

.PHONY: check-spares check-spares-broken

check-spares: $(SPARE_DB)
	mkdir -p $(SPARE_REPORTS)
	$(call spare_check,$<) | tee $(SPARE_REPORTS)/check_spares.txt
	grep -q "^SPARE CHECK PASSED" $(SPARE_REPORTS)/check_spares.txt

# The same check must fail on a copy without one pool and on a copy with one spare input left open
check-spares-broken: $(SPARE_DB)
	mkdir -p $(SPARE_REPORTS)
	$(CHECK_ENV) CHECK_DB=$< SPARE_POOL="$(SPARE_BROKEN_POOL)" BROKEN_POOL_DB=$(SPARE_DIR)spare_broken_pool.odb \
	  BROKEN_PIN_DB=$(SPARE_DIR)spare_broken_pin.odb \
	  $(PNR) tests/spares/break_spares.tcl > /dev/null 2>&1
	! $(call spare_check,$(SPARE_DIR)spare_broken_pool.odb) > $(SPARE_REPORTS)/check_spares_pool.txt
	! $(call spare_check,$(SPARE_DIR)spare_broken_pin.odb) > $(SPARE_REPORTS)/check_spares_pin.txt
	grep "^FAIL pools: .*missing {$(SPARE_BROKEN_POOL)}" $(SPARE_REPORTS)/check_spares_pool.txt
	grep "^FAIL reach of" $(SPARE_REPORTS)/check_spares_pool.txt
	grep "^FAIL spare input pins without a net: 1 " $(SPARE_REPORTS)/check_spares_pin.txt
	grep -q "^SPARE CHECK FAILED" $(SPARE_REPORTS)/check_spares_pool.txt
	grep -q "^SPARE CHECK FAILED" $(SPARE_REPORTS)/check_spares_pin.txt
