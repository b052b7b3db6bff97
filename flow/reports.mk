# Control net and clock trees of a routed database, timed with sign-off's parasitics
REPORT_DB       ?= $(BUILD_DIR)/mmu.odb
REPORT_SPEF_DIR ?= build/signoff/mmu/parasitics
REPORT_OUT      ?= $(BUILD_DIR)/reports/trees
REPORT_THREADS  ?= 4

# The specification's targets: clk skew at the registers at the slow corner, and buffers in series
# on the reset and scan enable trees
TREE_SKEW_LIMIT  ?= 0.30
TREE_LEVEL_LIMIT ?= 6

CONTROL_REPORTS   := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORT_OUT)/controls_$(mode)_$(corner).txt))
CLOCK_REPORTS     := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(REPORT_OUT)/clocks_$(mode)_$(corner).txt))
CLOCK_BIN_REPORTS := $(CLOCK_REPORTS:.txt=.bins)
TREE_LIMITS       := $(foreach mode,func shift,$(REPORT_OUT)/clocks_$(mode)_slow.limits) $(CONTROL_REPORTS:.txt=.limits)

# One session per mode and corner, because a session with several corners loaded mixes their views.
# The sessions take a few seconds each, so every call runs them again.
.PHONY: tree-reports tree-reports-broken $(CONTROL_REPORTS) $(CLOCK_REPORTS)

tree-reports: $(REPORT_OUT)/trees.txt
	grep -q "^TREE CHECK PASSED" $<

report_session = rm -f $(2) $(2:.txt=.limits) $(REPORT_OUT)/trees.txt && mkdir -p $(REPORT_OUT)/logs && \
	REPORT_DB=$(REPORT_DB) REPORT_SPEF_DIR=$(REPORT_SPEF_DIR) REPORT_MODE=$(word 1,$(subst _, ,$(3))) \
	REPORT_CORNER=$(word 2,$(subst _, ,$(3))) REPORT_FILE=$(2) REPORT_LIMIT_FILE=$(2:.txt=.limits) $(4) \
	TREE_SKEW_LIMIT=$(TREE_SKEW_LIMIT) TREE_LEVEL_LIMIT=$(TREE_LEVEL_LIMIT) BUILD_DIR=$(REPORT_OUT) \
	LAYOUT_THREADS=$(REPORT_THREADS) $(PNR) flow/$(1).tcl > $(REPORT_OUT)/logs/$(1)_$(3).log 2>&1 \
	|| { tail -20 $(REPORT_OUT)/logs/$(1)_$(3).log; exit 1; }

$(CONTROL_REPORTS): $(REPORT_OUT)/controls_%.txt:
	$(call report_session,report_controls,$@,$*)

$(CLOCK_REPORTS): $(REPORT_OUT)/clocks_%.txt:
	$(call report_session,report_clocks,$@,$*,REPORT_BIN_FILE=$(@:.txt=.bins))

# The first header of each table is kept, and a session whose header differs stops the merge
merge_tables = awk 'FNR == 1 { if (NR == 1) { header = $$0 } else if ($$0 != header) { \
	print FILENAME ": header differs" > "/dev/stderr"; exit 1 } else { next } } { print }' $(1)

# Every session that judges a limit must leave a file of verdicts, and a line of another form stops
# the merge
check_limits = for file in $(1); do \
	  grep -q "^\(PASS\|FAIL\) " $$file || { echo "$$file: no limit judged" >&2; exit 1; }; done && \
	awk '!/^(PASS|FAIL|INFO) / { print FILENAME ": unreadable line: " $$0 > "/dev/stderr"; unreadable = 1 } \
	  { print } /^(PASS|FAIL) / { judged++ } /^FAIL / { failed++ } \
	  END { if (unreadable) exit 1; if (failed) print "TREE CHECK FAILED: " failed " of " judged " limits missed"; \
	  else print "TREE CHECK PASSED: " judged " limits met" }' $(1)

$(REPORT_OUT)/trees.txt: $(CONTROL_REPORTS) $(CLOCK_REPORTS)
	{ echo "Trees of $(REPORT_DB), parasitics from $(REPORT_SPEF_DIR)" && echo && \
	  echo "Limits (TREE_SKEW_LIMIT $(TREE_SKEW_LIMIT) ns, TREE_LEVEL_LIMIT $(TREE_LEVEL_LIMIT))" && \
	  $(call check_limits,$(TREE_LIMITS)) && echo && \
	  echo "Control nets (ns)" && $(call merge_tables,$(CONTROL_REPORTS)) && echo && \
	  echo "Clock arrival at the clock pins (ns)" && $(call merge_tables,$(CLOCK_REPORTS)) && echo && \
	  echo "clk arrival at the registers by x position (um, ns)" && $(call merge_tables,$(CLOCK_BIN_REPORTS)) && echo && \
	  echo "Sessions" && grep -h "^report_[a-z]* [a-z]* [a-z]*: " $(REPORT_OUT)/logs/*.log; } > $@.partial
	mv $@.partial $@
	cat $@

# The same reports must fail on a copy in which one core_reset flop has four more buffers before its
# reset pin and four delay cells before its clock pin
TREE_BROKEN_DIR ?= $(REPORT_OUT)/broken

tree-reports-broken:
	mkdir -p $(TREE_BROKEN_DIR)
	rm -f $(TREE_BROKEN_DIR)/trees/trees.txt
	CHECK_DB=$(REPORT_DB) CHECK_SPEF_DIR=$(REPORT_SPEF_DIR) BROKEN_DB=$(TREE_BROKEN_DIR)/mmu.odb \
	  BROKEN_SPEF_DIR=$(TREE_BROKEN_DIR)/parasitics BUILD_DIR=$(TREE_BROKEN_DIR) LAYOUT_THREADS=$(REPORT_THREADS) \
	  $(PNR) tests/trees/break_trees.tcl > $(TREE_BROKEN_DIR)/break_trees.log 2>&1 \
	  || { tail -20 $(TREE_BROKEN_DIR)/break_trees.log; exit 1; }
	grep -h "^chain: \|^parasitics: " $(TREE_BROKEN_DIR)/break_trees.log
	! $(MAKE) tree-reports REPORT_DB=$(TREE_BROKEN_DIR)/mmu.odb REPORT_SPEF_DIR=$(TREE_BROKEN_DIR)/parasitics \
	  REPORT_OUT=$(TREE_BROKEN_DIR)/trees
	grep "^FAIL func slow: clk skew at the registers" $(TREE_BROKEN_DIR)/trees/trees.txt
	grep "^FAIL func slow: core_reset depth" $(TREE_BROKEN_DIR)/trees/trees.txt
	grep "^FAIL func fast: core_reset removal" $(TREE_BROKEN_DIR)/trees/trees.txt
	grep -q "^TREE CHECK FAILED" $(TREE_BROKEN_DIR)/trees/trees.txt
