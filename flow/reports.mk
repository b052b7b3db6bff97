# Control net and clock trees of a routed database, timed with sign-off's parasitics
REPORT_DB       ?= $(BUILD_DIR)/mmu.odb
REPORT_SPEF_DIR ?= build/signoff/mmu/parasitics
REPORT_OUT      ?= $(BUILD_DIR)/reports/trees
REPORT_THREADS  ?= 4

CONTROL_REPORTS   := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORT_OUT)/controls_$(mode)_$(corner).txt))
CLOCK_REPORTS     := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(REPORT_OUT)/clocks_$(mode)_$(corner).txt))
CLOCK_BIN_REPORTS := $(CLOCK_REPORTS:.txt=.bins)

# One session per mode and corner, because a session with several corners loaded mixes their views.
# The sessions take a few seconds each, so every call runs them again.
.PHONY: tree-reports $(CONTROL_REPORTS) $(CLOCK_REPORTS)

tree-reports: $(REPORT_OUT)/trees.txt

report_session = rm -f $(2) $(REPORT_OUT)/trees.txt && mkdir -p $(REPORT_OUT)/logs && \
	REPORT_DB=$(REPORT_DB) REPORT_SPEF_DIR=$(REPORT_SPEF_DIR) REPORT_MODE=$(word 1,$(subst _, ,$(3))) \
	REPORT_CORNER=$(word 2,$(subst _, ,$(3))) REPORT_FILE=$(2) $(4) BUILD_DIR=$(REPORT_OUT) \
	LAYOUT_THREADS=$(REPORT_THREADS) $(PNR) flow/$(1).tcl > $(REPORT_OUT)/logs/$(1)_$(3).log 2>&1 \
	|| { tail -20 $(REPORT_OUT)/logs/$(1)_$(3).log; exit 1; }

$(CONTROL_REPORTS): $(REPORT_OUT)/controls_%.txt:
	$(call report_session,report_controls,$@,$*)

$(CLOCK_REPORTS): $(REPORT_OUT)/clocks_%.txt:
	$(call report_session,report_clocks,$@,$*,REPORT_BIN_FILE=$(@:.txt=.bins))

# The first header of each table is kept, and a session whose header differs stops the merge
merge_tables = awk 'FNR == 1 { if (NR == 1) { header = $$0 } else if ($$0 != header) { \
	print FILENAME ": header differs" > "/dev/stderr"; exit 1 } else { next } } { print }' $(1)

$(REPORT_OUT)/trees.txt: $(CONTROL_REPORTS) $(CLOCK_REPORTS)
	{ echo "Trees of $(REPORT_DB), parasitics from $(REPORT_SPEF_DIR)"; echo; \
	  echo "Control nets (ns)"; $(call merge_tables,$(CONTROL_REPORTS)); echo; \
	  echo "Clock arrival at the clock pins (ns)"; $(call merge_tables,$(CLOCK_REPORTS)); echo; \
	  echo "clk arrival at the registers by x position (um, ns)"; $(call merge_tables,$(CLOCK_BIN_REPORTS)); echo; \
	  echo "Sessions"; grep -h "^report_[a-z]* [a-z]* [a-z]*: " $(REPORT_OUT)/logs/*.log; } > $@.partial
	mv $@.partial $@
	cat $@
