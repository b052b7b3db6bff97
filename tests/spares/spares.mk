# Spare pools of a routed database against their plan

SPARE_DB      ?= $(BUILD_DIR)/mmu.odb
SPARE_DIR      = $(dir $(SPARE_DB))
SPARE_REPORTS  = $(SPARE_DIR)reports

# The south-west grid pool: without it the corner of the middle band is beyond the reach limit
SPARE_BROKEN_POOL ?= spare_pool00

# A database with the region lock is checked against the spares that the lock took, and the
# region enables of the release 1.1 database that it was made from
SPARE_LOCK ?= 1
SPARE_BASE_DB ?= $(BASE_RELEASE)/mmu/mmu.odb
LOCK_ENV = $(if $(filter 1,$(SPARE_LOCK)),LOCK_PLAN=$(LOCK_PLAN) BASE_DB=$(SPARE_BASE_DB))

spare_check = $(CHECK_ENV) $(LOCK_ENV) CHECK_DB=$(1) $(PNR) tests/spares/check_spares.tcl 2>&1 | grep -v "^\[INFO\|^read "

.PHONY: check-spares check-spares-broken

check-spares: $(SPARE_DB)
	mkdir -p $(SPARE_REPORTS)
	$(call spare_check,$<) | tee $(SPARE_REPORTS)/check_spares.txt
	grep -q "^SPARE CHECK PASSED" $(SPARE_REPORTS)/check_spares.txt

# The same check must fail on a copy without one pool, on a copy with one spare input left open and,
# with the region lock, on a copy with one taken spare left on its tie cell
check-spares-broken: $(SPARE_DB)
	mkdir -p $(SPARE_REPORTS)
	$(CHECK_ENV) $(LOCK_ENV) CHECK_DB=$< SPARE_POOL=$(SPARE_BROKEN_POOL) BROKEN_POOL_DB=$(SPARE_DIR)spare_broken_pool.odb \
	  BROKEN_PIN_DB=$(SPARE_DIR)spare_broken_pin.odb BROKEN_TAKEN_DB=$(SPARE_DIR)spare_broken_taken.odb \
	  $(PNR) tests/spares/break_spares.tcl > /dev/null 2>&1
	! $(call spare_check,$(SPARE_DIR)spare_broken_pool.odb) > $(SPARE_REPORTS)/check_spares_pool.txt
	! $(call spare_check,$(SPARE_DIR)spare_broken_pin.odb) > $(SPARE_REPORTS)/check_spares_pin.txt
	grep "^FAIL pools: .*missing {$(SPARE_BROKEN_POOL)}" $(SPARE_REPORTS)/check_spares_pool.txt
	grep "^FAIL reach of" $(SPARE_REPORTS)/check_spares_pool.txt
	grep "^FAIL spare input pins without a net: 1 " $(SPARE_REPORTS)/check_spares_pin.txt
	grep -q "^SPARE CHECK FAILED" $(SPARE_REPORTS)/check_spares_pool.txt
	grep -q "^SPARE CHECK FAILED" $(SPARE_REPORTS)/check_spares_pin.txt
ifeq ($(SPARE_LOCK),1)
	! $(call spare_check,$(SPARE_DIR)spare_broken_taken.odb) > $(SPARE_REPORTS)/check_spares_taken.txt
	grep "^FAIL taken spare pins off their planned nets: 1 " $(SPARE_REPORTS)/check_spares_taken.txt
	grep -q "^SPARE CHECK FAILED" $(SPARE_REPORTS)/check_spares_taken.txt
endif
