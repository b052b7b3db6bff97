# Release 2.0: the low-power base of both revisions. Release 1.2, rebuilt from its own commit,
# is the start of the base's frozen check, see below.
REFERENCE_DIR    := build/release-1.2
REFERENCE_COMMIT := fc692b182e21674903ba9bb787c20683ebeb4f21

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Layout inputs
export DESIGN         := mmu
export BUILD_DIR      ?= build/mmu
export NETLIST        ?= $(SYNTH_NETLIST)
export SDC_FILE       ?= constraints/mmu_func.sdc
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export REGION_PATTERN ?= region_unit.*
export SCAN           ?= 1
export SPARES         ?= 1
export PIN_PLACEMENT  ?= constraints/mmu_pins.tcl
export LAYOUT_SETTINGS ?= flow/settings/mmu.tcl
export REPORTS_DIR     = $(BUILD_DIR)/reports

# The layout runs on a fixed thread count, so that its results repeat exactly
export LAYOUT_THREADS ?= 8

include tools/tools.mk
export SRAM_NAMES
include models/model.mk

LIB_TCL := flow/lib.tcl
MODEL_CORNERS := slow typ fast
LOGS    := $(BUILD_DIR)/logs
STAGES  := setup floorplan pdn place cts skew grt drt antenna fill final

run_stage = mkdir -p $(LOGS) && $(PNR) $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: layout views $(STAGES) picture clean-layout

layout: final

setup: $(BUILD_DIR)/1_setup.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
skew: $(BUILD_DIR)/5_skew.odb
grt: $(BUILD_DIR)/6_grt.odb
drt: $(BUILD_DIR)/7_drt.odb
antenna: $(BUILD_DIR)/8_antenna.odb
fill: $(BUILD_DIR)/9_fill.odb
final: $(BUILD_DIR)/mmu.gds $(foreach corner,$(MODEL_CORNERS),$(BUILD_DIR)/mmu_$(corner).lib)

# Hand-off views of the 140 MHz revision: GDS, DEF, LEF, Liberty by corner, netlist, SPEF, SDC and pin order
FINAL_VIEWS := mmu.odb mmu.def mmu.v mmu_pg.v mmu.lef mmu.pins $(foreach corner,$(MODEL_CORNERS),mmu_$(corner).spef) \
               mmu_func.sdc mmu_shift.sdc
views: final $(addprefix $(BUILD_DIR)/,$(FINAL_VIEWS))

$(BUILD_DIR)/1_setup.odb: flow/setup.tcl $(LIB_TCL) $(NETLIST) $(SDC_FILE)
	$(call run_stage,flow/setup.tcl,1_setup)

$(BUILD_DIR)/2_floorplan.odb: flow/floorplan.tcl flow/pin_regions.tcl $(LAYOUT_SETTINGS) $(PIN_PLACEMENT) $(BUILD_DIR)/1_setup.odb
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_pdn.odb: flow/pdn.tcl $(LAYOUT_SETTINGS) $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(BUILD_DIR)/4_place.odb: flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(BUILD_DIR)/3_pdn.odb
	$(call run_stage,flow/place.tcl,4_place)

$(BUILD_DIR)/5_cts.odb: flow/cts.tcl flow/spares.tcl $(LIB_TCL) $(LAYOUT_SETTINGS) $(BUILD_DIR)/4_place.odb
	$(call run_stage,flow/cts.tcl,5_cts)

$(BUILD_DIR)/5_skew.odb: flow/skew.tcl $(LIB_TCL) $(BUILD_DIR)/5_cts.odb
	$(call run_stage,flow/skew.tcl,5_skew)

$(BUILD_DIR)/6_grt.odb: flow/grt.tcl $(LIB_TCL) $(BUILD_DIR)/5_skew.odb
	$(call run_stage,flow/grt.tcl,6_grt)

$(BUILD_DIR)/7_drt.odb: flow/drt.tcl $(BUILD_DIR)/6_grt.odb
	$(call run_stage,flow/drt.tcl,7_drt)

$(BUILD_DIR)/8_antenna.odb: flow/antenna.tcl $(BUILD_DIR)/7_drt.odb
	$(call run_stage,flow/antenna.tcl,8_antenna)

$(BUILD_DIR)/9_fill.odb: flow/fill.tcl $(BUILD_DIR)/8_antenna.odb
	$(call run_stage,flow/fill.tcl,9_fill)

# Hand-off views: database, DEF, netlists, SPEF by corner, abstract, pin order and each mode's SDC, then timing models

$(addprefix $(BUILD_DIR)/,$(FINAL_VIEWS)) &: flow/final.tcl $(LIB_TCL) $(BUILD_DIR)/9_fill.odb $(SDC_FILE) constraints/mmu_shift.sdc
	$(call run_stage,flow/final.tcl,final)

$(BUILD_DIR)/mmu_%.lib: flow/model.tcl $(BUILD_DIR)/mmu.odb $(BUILD_DIR)/mmu_%.spef $(SDC_FILE)
	mkdir -p $(LOGS) && MODEL_CORNER=$* $(PNR) flow/model.tcl 2>&1 | tee $(LOGS)/model_$*.log

# GDS: the DEF merged with the cells' and SRAMs' layouts. The technology file gets absolute
# LEF and map paths, because relative ones count from the DEF's folder. The SRAMs' layouts hold
# empty bit-cell placeholders, which are allowed.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
GDS_MERGE ?= $(FLOW_HOME)/util/def2stream.py

# Both revisions' folders use the same two rules
%/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	    -e 's#<map-file>.*</map-file>#<map-file>$(abspath $(PLATFORM_DIR)/sg13g2.map)</map-file>#' $< > $@

%/mmu.gds: %/mmu.odb %/klayout.lyt
	mkdir -p $*/logs && klayout -zz -rd design_name=mmu -rd in_def=$*/mmu.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map="" \
	  -r $(GDS_MERGE) 2>&1 | tee $*/logs/gds.log

# Layout picture of one stage
PICTURE_STAGE ?= 9_fill
VIEWER        ?= openroad

picture: $(BUILD_DIR)/$(PICTURE_STAGE).png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl flow/picture_lib.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$*.def PICTURE=$@ PICTURE_WIDTH=1600 \
	  $(VIEWER) -exit flow/picture.tcl

# The 2:1 derivative: the same netlist laid out again by the same scripts in an outline of its
# own, from its own settings, with its own pins, at the 145 MHz period from the start. The layout
# is built in the folder base, and its ECO round writes the hand-off views (make views-2to1).
DERIVATIVE_DIR        ?= build/mmu_2to1
DERIVATIVE_LAYOUT_DIR ?= $(DERIVATIVE_DIR)/base
DERIVATIVE_SETTINGS   ?= flow/settings/mmu_2to1.tcl
DERIVATIVE_PERIOD     := 6.896
derivative = $(MAKE) BUILD_DIR=$(DERIVATIVE_LAYOUT_DIR) LAYOUT_SETTINGS=$(DERIVATIVE_SETTINGS) PIN_PLACEMENT= \
	CLK_PERIOD=$(DERIVATIVE_PERIOD)

.PHONY: layout-2to1 place-2to1

place-2to1:
	+$(derivative) place

layout-2to1: $(DERIVATIVE_LAYOUT_DIR)/mmu.odb

# Floorplan study of a derivative: each macro arrangement placed and globally routed from the
# same netlist, then judged at both stages (run records "2:1 floorplan" and "x64 floorplan"). The
# first arrangement is the derivative's own settings. $(1) is the study's folder, $(2) the
# arrangements as name:settings, $(3) the make variables of the derivative's design.
STUDY_2TO1_DIR          ?= build/study-2to1
STUDY_2TO1_ARRANGEMENTS := columns:$(DERIVATIVE_SETTINGS) rows:flow/settings/mmu_2to1_rows.tcl
STUDY_X64_DIR           ?= build/study-x64
STUDY_X64_ARRANGEMENTS   = middle:$(X64_SETTINGS) east:flow/settings/mmu_x64_east.tcl

define floorplan_study
mkdir -p $(1)
for arrangement in $(2); do \
  name=$${arrangement%%:*}; settings=$${arrangement#*:}; dir=$(1)/$$name; \
  $(MAKE) grt $(3) BUILD_DIR=$$dir LAYOUT_SETTINGS=$$settings PIN_PLACEMENT= CLK_PERIOD=$(DERIVATIVE_PERIOD) \
    > $$dir.log 2>&1 || { tail -20 $$dir.log; exit 1; }; \
  for stage in 4_place 6_grt; do \
    BUILD_DIR=$$dir LAYOUT_SETTINGS=$$settings CLK_PERIOD=$(DERIVATIVE_PERIOD) STUDY_STAGE=$$stage \
      STUDY_FILE=$$dir/study_$$stage.txt $(PNR) flow/floorplan_study.tcl > $$dir/logs/study_$$stage.log 2>&1 \
      || { tail -20 $$dir/logs/study_$$stage.log; exit 1; }; \
    cat $$dir/study_$$stage.txt; echo; \
  done; \
done
endef

.PHONY: floorplan-study floorplan-study-x64 floorplan-study-pictures floorplan-study-pictures-x64 readme-2to1 readme-x64

floorplan-study: flow/floorplan_study.tcl
	$(call floorplan_study,$(STUDY_2TO1_DIR),$(STUDY_2TO1_ARRANGEMENTS),)

floorplan-study-x64: flow/floorplan_study.tcl
	$(call floorplan_study,$(STUDY_X64_DIR),$(STUDY_X64_ARRANGEMENTS),$(x64_design))

# ECO revisions: the 145 MHz and 160 MHz speed grades
# Timing ECO rounds on the routed base database, which stays as it is. Round N starts from the
# database of round N - 1, round 1 from the base's. Up to three rounds are allowed, and
# ECO_<grade>_ROUNDS is the count that closed timing. ECO_<grade>_ROUND<N> holds the settings
# of round N, planned from the reports of the round before (run records "145 MHz timing ECO"
# and "160 MHz timing ECO").
ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_GRADES   := 145 160

ECO_145_DIR    ?= build/mmu_145
ECO_145_PERIOD := 6.896
ECO_145_ROUNDS ?= 1
ECO_145_ROUND1 :=

ECO_160_DIR    ?= build/mmu_160
ECO_160_PERIOD := 6.25
ECO_160_ROUNDS ?= 2
# Round 1: the SRAM read paths, by sizes and buffers, aiming at 50 ps of setup slack
ECO_160_ROUND1 := ECO_SETUP_MARGIN=0.05
# Round 2: the SRAM read ends that sizes left under that margin, by a delay buffer before their
# capture registers' clock pins. The smallest buffer puts the one such register 13 ps after the
# latest register, which the skew target leaves room for.
ECO_160_ROUND2 := ECO_SETUP_MARGIN=0.05 ECO_CAPTURE_DELAY=sg13g2_buf_1 ECO_CAPTURE_LATE=0.02

# The 145 MHz revision keeps its older names, which the checks use
ECO_DIR    = $(ECO_145_DIR)
ECO_PERIOD = $(ECO_145_PERIOD)

# Rules of one grade: $(1) is the grade
define eco_grade
ECO_$(1)_EQUIV := $$(foreach round,$$(shell seq $$(ECO_$(1)_ROUNDS)),$$(ECO_$(1)_DIR)/round$$(round)/equiv/report.json)

.PHONY: eco-$(1) views-$(1)

eco-$(1): $$(ECO_$(1)_EQUIV)

ECO_$(1)_BASE     ?= $$(ECO_BASE_DIR)
ECO_$(1)_SETTINGS ?= $$(LAYOUT_SETTINGS)

$$(ECO_$(1)_DIR)/round1/mmu.odb: $$(ECO_$(1)_BASE)/mmu.odb
$$(ECO_$(1)_DIR)/round2/mmu.odb: $$(ECO_$(1)_DIR)/round1/mmu.odb
$$(ECO_$(1)_DIR)/round3/mmu.odb: $$(ECO_$(1)_DIR)/round2/mmu.odb

# A round's settings are kept in its folder and rewritten only when they change, so that a
# changed setting runs the round again
.PRECIOUS: $$(ECO_$(1)_DIR)/round%/settings.txt

$$(ECO_$(1)_DIR)/round%/settings.txt: FORCE
	$$(if $$(filter undefined,$$(origin ECO_$(1)_ROUND$$*)),$$(error ECO_$(1)_ROUND$$* is not defined))
	mkdir -p $$(@D)
	echo "period $$(ECO_$(1)_PERIOD) $$(ECO_$(1)_ROUND$$*)" | cmp -s - $$@ || echo "period $$(ECO_$(1)_PERIOD) $$(ECO_$(1)_ROUND$$*)" > $$@

$$(ECO_$(1)_DIR)/round%/mmu.odb: flow/eco.tcl $$(LIB_TCL) $$(SDC_FILE) $$(ECO_$(1)_DIR)/round%/settings.txt
	mkdir -p $$(@D) && BUILD_DIR=$$(@D) ECO_START=$$(filter %.odb,$$^) CLK_PERIOD=$$(ECO_$(1)_PERIOD) \
	  LAYOUT_SETTINGS=$$(ECO_$(1)_SETTINGS) $$(ECO_$(1)_ROUND$$*) $$(PNR) flow/eco.tcl 2>&1 | tee $$(@D)/eco.log

# Each round's netlist against the base's, register by register
$$(ECO_$(1)_DIR)/round%/equiv/report.json: $$(ECO_$(1)_DIR)/round%/mmu.odb $$(ECO_$(1)_BASE)/mmu.odb
	$$(EQUIV_ENV) tools/equiv_eco.sh $$(@D) $$(ECO_$(1)_BASE)/mmu.v $$(<D)/mmu.v

# Hand-off views. The last round stands in for the fill stage, so that the base's own final and
# model scripts write them.
views-$(1): $$(ECO_$(1)_DIR)/mmu.gds $$(foreach corner,$$(MODEL_CORNERS),$$(ECO_$(1)_DIR)/mmu_$$(corner).lib) \
  $$(addprefix $$(ECO_$(1)_DIR)/,$$(FINAL_VIEWS))

# The last round must leave no violation
$$(ECO_$(1)_DIR)/9_fill.odb: $$(ECO_$(1)_DIR)/round$$(ECO_$(1)_ROUNDS)/mmu.odb $$(ECO_$(1)_EQUIV)
	grep "^violations .*, 0 after$$$$" $$(<D)/touched.txt
	cp $$< $$@

$$(addprefix $$(ECO_$(1)_DIR)/,$$(FINAL_VIEWS)) &: flow/final.tcl $$(LIB_TCL) $$(ECO_$(1)_DIR)/9_fill.odb $$(SDC_FILE) constraints/mmu_shift.sdc
	mkdir -p $$(ECO_$(1)_DIR)/logs && BUILD_DIR=$$(ECO_$(1)_DIR) CLK_PERIOD=$$(ECO_$(1)_PERIOD) \
	  LAYOUT_SETTINGS=$$(ECO_$(1)_SETTINGS) $$(PNR) flow/final.tcl 2>&1 | tee $$(ECO_$(1)_DIR)/logs/final.log

$$(ECO_$(1)_DIR)/mmu_%.lib: flow/model.tcl $$(ECO_$(1)_DIR)/mmu.odb $$(ECO_$(1)_DIR)/mmu_%.spef $$(SDC_FILE)
	mkdir -p $$(ECO_$(1)_DIR)/logs && BUILD_DIR=$$(ECO_$(1)_DIR) CLK_PERIOD=$$(ECO_$(1)_PERIOD) MODEL_CORNER=$$* \
	  LAYOUT_SETTINGS=$$(ECO_$(1)_SETTINGS) $$(PNR) flow/model.tcl 2>&1 | tee $$(ECO_$(1)_DIR)/logs/model_$$*.log
endef

.PHONY: FORCE
FORCE:

$(foreach grade,$(ECO_GRADES),$(eval $(call eco_grade,$(grade))))

# The derivative's routed layout takes one ECO round of its own, which mends what its routing left
# (run record "2:1 layout") and proves the result equal to the layout's netlist. Its hand-off views
# come from that round, by the same rules as a speed grade's.
ECO_2to1_DIR      := $(DERIVATIVE_DIR)
ECO_2to1_BASE     := $(DERIVATIVE_LAYOUT_DIR)
ECO_2to1_SETTINGS := $(DERIVATIVE_SETTINGS)
ECO_2to1_PERIOD   := $(DERIVATIVE_PERIOD)
ECO_2to1_ROUNDS   ?= 1
ECO_2to1_ROUND1   :=

$(eval $(call eco_grade,2to1))

# The layout's own make builds its database; within that make this rule must not stand
ifneq ($(BUILD_DIR),$(DERIVATIVE_LAYOUT_DIR))
$(DERIVATIVE_LAYOUT_DIR)/mmu.odb: FORCE
	+$(derivative) $@
endif

# The wide-memory derivative: one 256x64 SRAM per TLB way, chosen by its design file, synthesized on
# its own and laid out by the same scripts in the base's 4:1 slot from its own settings, at the
# 145 MHz period from the start. Its rules run in a make of their own that reads its design file,
# because the SRAM views follow that file. The layout is built in the folder base, and one ECO
# round writes the hand-off views (make views-x64).
X64_DESIGN     := designs/mmu_x64.json
X64_DIR        ?= build/mmu_x64
X64_LAYOUT_DIR ?= $(X64_DIR)/base
X64_SETTINGS   ?= flow/settings/mmu_x64.tcl
x64_design = DESIGN_JSON=$(X64_DESIGN) SYNTH_DIR=$(X64_DIR)/synth NETLIST=$(X64_DIR)/synth/mmu_synth.v
x64 = $(MAKE) $(x64_design) BUILD_DIR=$(X64_LAYOUT_DIR) LAYOUT_SETTINGS=$(X64_SETTINGS) PIN_PLACEMENT= \
	CLK_PERIOD=$(DERIVATIVE_PERIOD)

.PHONY: layout-x64 place-x64 synth-x64 eco-x64 views-x64

synth-x64:
	+$(x64) synth

place-x64:
	+$(x64) place

layout-x64:
	+$(x64) $(X64_LAYOUT_DIR)/mmu.odb

ifeq ($(DESIGN_JSON),$(X64_DESIGN))
ECO_x64_DIR      := $(X64_DIR)
ECO_x64_BASE     := $(X64_LAYOUT_DIR)
ECO_x64_SETTINGS := $(X64_SETTINGS)
ECO_x64_PERIOD   := $(DERIVATIVE_PERIOD)
ECO_x64_ROUNDS   ?= 1
ECO_x64_ROUND1   :=

$(eval $(call eco_grade,x64))

ifneq ($(BUILD_DIR),$(X64_LAYOUT_DIR))
$(X64_LAYOUT_DIR)/mmu.odb: FORCE
	+$(x64) $@
endif
else
eco-x64 views-x64:
	+$(MAKE) $(x64_design) $@
endif

# The 145 MHz rounds keep their older target name
.PHONY: eco
eco: eco-145

# Release 1.2, for the base's frozen check: its tree at the release's commit, built by its own
# Makefile in a clean environment. A rebuild whose DEF or GDS differs from the released ones
# stops the build. The tree is exported once, so that its build is not redone on later calls.
$(REFERENCE_DIR)/fingerprint.txt: eco/release_1.2.fingerprint flow/fingerprint.py
	test -f $(REFERENCE_DIR)/tree/Makefile || { mkdir -p $(REFERENCE_DIR)/tree && \
	  git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_DIR)/tree; }
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" \
	  $(MAKE) -C $(REFERENCE_DIR)/tree views > $(REFERENCE_DIR)/build.log 2>&1 || { tail -20 $(REFERENCE_DIR)/build.log; exit 1; }
	cd $(REFERENCE_DIR)/tree/build && python3 $(CURDIR)/flow/fingerprint.py mmu/mmu.def mmu/mmu.gds > ../../fingerprint.new
	grep -v "^#" eco/release_1.2.fingerprint | diff - $(REFERENCE_DIR)/fingerprint.new \
	  || { echo "release 1.2 rebuilt with other layouts than the release's"; exit 1; }
	mv $(REFERENCE_DIR)/fingerprint.new $@

reference: $(REFERENCE_DIR)/fingerprint.txt

# The five released configurations stay as release 5.0 made them: their DEF and GDS against the
# fingerprints of that release's layouts
RELEASE_PRINTS := eco/release_5.0.fingerprint
PRINTED_VIEWS  := mmu/mmu.def mmu/mmu.gds mmu_145/mmu.def mmu_145/mmu.gds mmu_160/mmu.def mmu_160/mmu.gds \
                  mmu_2to1/mmu.def mmu_2to1/mmu.gds mmu_x64/mmu.def mmu_x64/mmu.gds

.PHONY: check-unchanged check-unchanged-broken

# The wide-memory derivative's views come from its own make, as for its sign-off
check-unchanged: $(BUILD_DIR)/mmu.gds $(ECO_145_DIR)/mmu.gds $(ECO_160_DIR)/mmu.gds $(DERIVATIVE_DIR)/mmu.gds views-x64
	cd build && python3 $(CURDIR)/flow/fingerprint.py $(PRINTED_VIEWS) > fingerprint_release.txt
	grep -v "^#" $(RELEASE_PRINTS) | diff - build/fingerprint_release.txt
	echo "DEF and GDS of the five configurations as in release 5.0"

# The same comparison must fail against a copy with one digit changed, in the 2:1 derivative's GDS
check-unchanged-broken: check-unchanged
	sed -E '9{s/^0/x/; s/^[1-9a-f]/0/; s/^x/1/}' $(RELEASE_PRINTS) > build/fingerprint_broken.txt
	! cmp -s $(RELEASE_PRINTS) build/fingerprint_broken.txt
	! grep -v "^#" build/fingerprint_broken.txt | diff - build/fingerprint_release.txt > build/fingerprint_broken.diff
	cat build/fingerprint_broken.diff

# The pins of release 1.2, as its pin placer wrote them, committed with this rule as its generator
frozen-pins: $(REFERENCE_DIR)/fingerprint.txt
	{ echo "# Pins of release 1.2 (commit $(REFERENCE_COMMIT)), replayed by the floorplan. Generated by make frozen-pins."; \
	  grep -v "^# generated-by" $(REFERENCE_DIR)/tree/build/release-1.1/mmu/pins.txt; } > constraints/mmu_pins.tcl

# Dry run of the region lock's spare planner on the routed base: each of the 24 regions must
# find its gates within the reach limit of its clock gate, with every cell type keeping its reach
LOCK_DRY_DIR   ?= $(BUILD_DIR)/reports
LOCK_DRY_DEF   ?= $(BUILD_DIR)/mmu.def
LOCK_DRY_LIMIT ?= 230

lock_plan = python3 flow/lock_plan.py $(1) flow/spares.tcl $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)

.PHONY: reference frozen-pins lock-plan-dry lock-plan-dry-broken power-study

$(LOCK_DRY_DIR)/region_lock_plan.txt: $(LOCK_DRY_DEF) flow/lock_plan.py flow/spares.tcl
	mkdir -p $(@D) && $(call lock_plan,$<) > $@

lock-plan-dry: $(LOCK_DRY_DIR)/region_lock_plan.txt
	python3 tests/spares/check_lock_plan.py $< $(LOCK_DRY_LIMIT)

# The same check must fail with a limit that the plan cannot meet
lock-plan-dry-broken: $(LOCK_DRY_DIR)/region_lock_plan.txt
	! python3 tests/spares/check_lock_plan.py $< 10 > $(LOCK_DRY_DIR)/region_lock_plan_broken.txt
	grep "^FAIL" $(LOCK_DRY_DIR)/region_lock_plan_broken.txt

# Continuous integration: function checks, the flow through placement, equivalence of the placed
# netlist with the RTL, the early constraint check and the project's own checks
CI_DIR ?= build/ci

.PHONY: ci ci-function ci-layout ci-early ci-2to1 ci-x64 own-checks signoff signoff-base signoff-145 signoff-2to1 signoff-x64 \
  release

ci: ci-function ci-layout ci-early own-checks ci-2to1 ci-x64

ci-function:
	signoff run signoff/mmu.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-layout: place equiv-layout

ci-early: place
	signoff run signoff/mmu.toml --early $(BUILD_DIR)/4_place.def --out $(CI_DIR)/early

own-checks: check-floorplan check-floorplan-broken check-floorplan-shape-broken scan-sim scan-sim-broken reset-x \
  reset-x-broken gate-hold gate-hold-broken

# The derivative through placement, its floorplan checks and the early sign-off on its placed DEF,
# because its settings are the first user of the shared flow scripts' settings after the base
ci-2to1:
	+$(derivative) check-floorplan check-floorplan-broken check-floorplan-shape-broken
	signoff run signoff/mmu_2to1.toml --early $(DERIVATIVE_LAYOUT_DIR)/4_place.def --out $(CI_DIR)/early-2to1

# The wide-memory derivative through placement, with its own synthesis, its floorplan checks, the
# equivalence of its placed netlist with its RTL, the sweep check on its RTL and the early sign-off
# on its placed DEF
ci-x64:
	+$(x64) check-floorplan check-floorplan-broken check-floorplan-shape-broken equiv-layout
	+$(x64) sweep-skip sweep-skip-broken SWEEP_SKIP_DIR=$(X64_DIR)/sweep-skip
	signoff run signoff/mmu_x64.toml --early $(X64_LAYOUT_DIR)/4_place.def --out $(CI_DIR)/early-x64

# The floorplan must stop on a north gap under 200 um: the derivative with the four tag SRAMs in a
# row on the north edge
GAP_BROKEN_DIR ?= build/gap-broken

.PHONY: floorplan-gap-broken

floorplan-gap-broken: $(DERIVATIVE_LAYOUT_DIR)/1_setup.odb
	rm -rf $(GAP_BROKEN_DIR) && mkdir -p $(GAP_BROKEN_DIR)
	cp $< $(GAP_BROKEN_DIR)/
	! BUILD_DIR=$(GAP_BROKEN_DIR) LAYOUT_SETTINGS=tests/cases/mmu_2to1_north_row.tcl PIN_PLACEMENT= \
	  CLK_PERIOD=$(DERIVATIVE_PERIOD) $(PNR) flow/floorplan.tcl > $(GAP_BROKEN_DIR)/floorplan.log 2>&1
	grep "port gap of .* um is under the 200 um" $(GAP_BROKEN_DIR)/floorplan.log

# The own checks of the derivative's routed database and netlist
define derivative_checks
+$(MAKE) floorplan-gap-broken
+$(derivative) check-floorplan check-floorplan-broken check-floorplan-shape-broken
+$(derivative) scan-sim scan-sim-broken reset-x reset-x-broken LAYOUT_NETLIST=$(DERIVATIVE_DIR)/mmu.v
+$(derivative) check-spares check-spares-broken SPARE_DB=$(DERIVATIVE_DIR)/mmu.odb
+$(derivative) lock-plan-dry lock-plan-dry-broken LOCK_DRY_DEF=$(DERIVATIVE_DIR)/mmu.def LOCK_DRY_DIR=$(DERIVATIVE_DIR)/reports
+$(derivative) tree-reports REPORT_DB=$(DERIVATIVE_DIR)/mmu.odb REPORT_SPEF_DIR=build/signoff/mmu_2to1/parasitics \
  REPORT_OUT=$(DERIVATIVE_DIR)/reports/trees

endef

# The own checks of the wide-memory derivative's function, routed database and netlist. With one
# pool left in each port gap, the gaps' west corners are beyond the spare reach.
X64_BROKEN_POOLS = spare_pool32 spare_pool34

define x64_checks
+$(x64) check-floorplan check-floorplan-broken check-floorplan-shape-broken
+$(x64) gate-hold gate-hold-broken GATE_HOLD_DIR=$(X64_DIR)/gate-hold
+$(x64) sweep-skip sweep-skip-broken SWEEP_SKIP_DIR=$(X64_DIR)/sweep-skip
+$(x64) scan-sim scan-sim-broken reset-x reset-x-broken LAYOUT_NETLIST=$(X64_DIR)/mmu.v RESET_X_DIR=$(X64_DIR)/reset-x
+$(x64) check-spares check-spares-broken SPARE_DB=$(X64_DIR)/mmu.odb SPARE_BROKEN_POOL="$(X64_BROKEN_POOLS)"
+$(x64) lock-plan-dry lock-plan-dry-broken LOCK_DRY_DEF=$(X64_DIR)/mmu.def LOCK_DRY_DIR=$(X64_DIR)/reports
+$(x64) tree-reports REPORT_DB=$(X64_DIR)/mmu.odb REPORT_SPEF_DIR=build/signoff/mmu_x64/parasitics \
  REPORT_OUT=$(X64_DIR)/reports/trees

endef

# The own checks of one ECO grade's routed database and netlist: $(1) is the grade
define grade_checks
+$(MAKE) scan-sim reset-x LAYOUT_NETLIST=$(ECO_$(1)_DIR)/mmu.v
+$(MAKE) check-frozen check-frozen-broken FROZEN_DIR=$(ECO_$(1)_DIR)
+$(MAKE) check-spares check-spares-broken SPARE_DB=$(ECO_$(1)_DIR)/mmu.odb
+$(MAKE) tree-reports REPORT_DB=$(ECO_$(1)_DIR)/mmu.odb REPORT_SPEF_DIR=build/signoff/mmu_$(1)/parasitics \
  REPORT_OUT=$(ECO_$(1)_DIR)/reports/trees CLK_PERIOD=$(ECO_$(1)_PERIOD)

endef

# The three revisions and the derivative from a clean checkout, each through the whole sign-off,
# then the project's own checks, with the scan and reset simulations on each routed netlist
signoff: signoff-base signoff-145 signoff-160 signoff-2to1 signoff-x64
	$(MAKE) own-checks LAYOUT_NETLIST=$(BUILD_DIR)/mmu.v
	$(MAKE) check-spares check-spares-broken
	$(MAKE) lock-plan-dry lock-plan-dry-broken
	$(MAKE) tree-reports tree-reports-broken
	$(foreach grade,$(ECO_GRADES),$(call grade_checks,$(grade)))
	$(derivative_checks)
	$(x64_checks)
	$(MAKE) check-unchanged check-unchanged-broken
	$(MAKE) eco-limit-broken eco-last-broken
	$(MAKE) check-model check-model-broken

signoff-base: layout synth $(REFERENCE_DIR)/fingerprint.txt
	signoff run signoff/mmu.toml $(SIGNOFF_ARGS) --out build/signoff/mmu

signoff-145: views-145
	signoff run signoff/mmu_145.toml $(SIGNOFF_ARGS) --out build/signoff/mmu_145

signoff-160: views-160
	signoff run signoff/mmu_160.toml $(SIGNOFF_ARGS) --out build/signoff/mmu_160

signoff-2to1: views-2to1 synth
	signoff run signoff/mmu_2to1.toml $(SIGNOFF_ARGS) --out build/signoff/mmu_2to1

signoff-x64: views-x64 synth-x64
	signoff run signoff/mmu_x64.toml $(SIGNOFF_ARGS) --out build/signoff/mmu_x64

# The round's count limit must stop a round that touches more: round 1 of the 160 MHz grade,
# which counts 15 (11 resized, 4 of them also moved), against a limit of 11 (0.05%)
ECO_LIMIT_DIR ?= build/eco-limit

.PHONY: eco-limit-broken

eco-limit-broken: $(ECO_BASE_DIR)/mmu.odb flow/eco.tcl
	mkdir -p $(ECO_LIMIT_DIR)
	! BUILD_DIR=$(ECO_LIMIT_DIR) ECO_START=$< CLK_PERIOD=$(ECO_160_PERIOD) $(ECO_160_ROUND1) ECO_TOUCHED_SHARE=0.0005 \
	  $(PNR) flow/eco.tcl > $(ECO_LIMIT_DIR)/eco.log 2>&1
	grep "cells touched, over the limit of 11" $(ECO_LIMIT_DIR)/eco.log

# The last round's check must stop a grade whose rounds leave a violation: the 160 MHz grade cut
# after round 1, which leaves one failing end
ECO_LAST_DIR ?= build/eco-last

.PHONY: eco-last-broken

eco-last-broken: $(ECO_BASE_DIR)/mmu.odb flow/eco.tcl
	rm -rf $(ECO_LAST_DIR)
	! $(MAKE) $(ECO_LAST_DIR)/9_fill.odb ECO_160_DIR=$(ECO_LAST_DIR) ECO_160_ROUNDS=1 > $(ECO_LAST_DIR).log 2>&1
	grep "^violations .*, 1 after" $(ECO_LAST_DIR)/round1/touched.txt
	test ! -e $(ECO_LAST_DIR)/9_fill.odb

# Arc changes between two Liberty views of the block, LIBERTY_OLD and LIBERTY_NEW
.PHONY: liberty-diff

liberty-diff:
	python3 flow/liberty_diff.py $(LIBERTY_OLD) $(LIBERTY_NEW)

# Timing study of a grade before its rounds: the unchanged base at the grade's period, timed by
# sign-off, whose slack check is expected to fail, then sorted into path classes on sign-off's
# parasitics at the slow corner (setup) and the fast one (hold)
STUDY_GRADE ?= 160
STUDY_DIR   ?= build/study-$(STUDY_GRADE)

.PHONY: eco-study

eco-study: $(BUILD_DIR)/mmu.gds flow/eco_study.tcl
	signoff run signoff/mmu_$(STUDY_GRADE).toml --only timing -D eco_dir=$(BUILD_DIR) --out $(STUDY_DIR)/signoff \
	  > $(STUDY_DIR).log 2>&1; test $$? -le 1 || { tail -20 $(STUDY_DIR).log; exit 1; }
	grep "^FAIL\|^PASS\|^figures" $(STUDY_DIR).log
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  STUDY_DB=$(BUILD_DIR)/mmu.odb STUDY_SPEF=$(STUDY_DIR)/signoff/parasitics/$${corner#*:}.spef \
	  STUDY_CORNER=$${corner%%:*} STUDY_OUT=$(STUDY_DIR) CLK_PERIOD=$(ECO_$(STUDY_GRADE)_PERIOD) \
	  LAYOUT_THREADS=4 $(PNR) flow/eco_study.tcl > $(STUDY_DIR)/study_$${corner%%:*}.log 2>&1 \
	  || { tail -20 $(STUDY_DIR)/study_$${corner%%:*}.log; exit 1; }; \
	done
	cat $(STUDY_DIR)/classes_slow.txt $(STUDY_DIR)/classes_fast.txt $(STUDY_DIR)/launch_slow.tsv

# A release is the same run under the release bars, with which nothing may stay open
SIGNOFF_ARGS ?=

release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

# Own checks of the placed design
include tests/tests.mk
include tests/spares/spares.mk
include tests/timing_model/model.mk
include flow/reports.mk
include tools/power.mk

# Power of a signed-off revision by group, unit, register group and clock tree level, from
# sign-off's per-instance power and activity, for the run record "Power recovery"
STUDY_SIGNOFF ?= build/signoff/mmu
STUDY_LAYOUT  ?= $(BUILD_DIR)

power-study:
	python3 flow/power_study.py --report $(STUDY_SIGNOFF)/report.json --instances $(STUDY_SIGNOFF)/power/instances.tsv \
	  --activity $(STUDY_SIGNOFF)/activity/activity.tcl --netlist $(STUDY_LAYOUT)/mmu.v --def $(STUDY_LAYOUT)/mmu.def

# The README's picture of the routed base, committed with this rule as its generator
LAYOUT_PICTURE ?= doc/layout.png

readme-picture: $(BUILD_DIR)/9_fill.odb flow/picture.tcl flow/picture_lib.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_fill.def PICTURE=$(LAYOUT_PICTURE) PICTURE_WIDTH=900 \
	  $(VIEWER) -exit flow/picture.tcl

# The README's picture of the spare pools on the routed base, committed with this rule as its generator
readme-spares: $(BUILD_DIR)/9_fill.odb flow/spare_picture.tcl flow/picture_lib.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_fill.def PICTURE=doc/spares.png PICTURE_WIDTH=900 \
	  $(VIEWER) -exit flow/spare_picture.tcl

# The 160 MHz revision with the cells that its ECO rounds touched marked, committed with this rule
# as its generator
readme-eco: $(ECO_160_DIR)/9_fill.odb flow/eco_picture.tcl flow/picture_lib.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_160_DIR)/mmu.def PICTURE=doc/eco_160.png PICTURE_WIDTH=900 \
	  ECO_RECORDS="$(foreach round,$(shell seq $(ECO_160_ROUNDS)),$(ECO_160_DIR)/round$(round)/touched.txt)" \
	  $(VIEWER) -exit flow/eco_picture.tcl

# The README's clock tree picture of the routed base, committed with this rule as its generator
CLOCK_PICTURE ?= doc/clock_tree.png

readme-clock: $(BUILD_DIR)/9_fill.odb flow/clock_picture.tcl $(LIB_TCL) flow/picture_lib.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_fill.def PICTURE=$(CLOCK_PICTURE) PICTURE_WIDTH=900 \
	  $(VIEWER) -exit flow/clock_picture.tcl

# The README's congestion picture of the routed base, committed with this rule as its generator
CONGESTION_PICTURE ?= doc/congestion.png

readme-congestion: $(BUILD_DIR)/6_grt.odb flow/congestion_picture.tcl $(LIB_TCL)
	mkdir -p $(LOGS) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/6_grt.def PICTURE=$(CONGESTION_PICTURE) \
	  PICTURE_WIDTH=900 $(VIEWER) -exit flow/congestion_picture.tcl 2>&1 | tee $(LOGS)/congestion_picture.log

# The derivative's layout, clock tree and congestion pictures, and the study's arrangements at
# global route, committed with these rules as their generator
readme-2to1:
	+$(derivative) readme-picture readme-clock readme-congestion LAYOUT_PICTURE=doc/layout_2to1.png \
	  CLOCK_PICTURE=doc/clock_tree_2to1.png CONGESTION_PICTURE=doc/congestion_2to1.png

STUDY_PICTURE_DIR    ?= $(STUDY_2TO1_DIR)
STUDY_PICTURE_NAMES  ?= columns rows
STUDY_PICTURE_PREFIX ?= doc/floorplan_2to1_

floorplan-study-pictures:
	for name in $(STUDY_PICTURE_NAMES); do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(STUDY_PICTURE_DIR)/$$name/6_grt.def PICTURE=$(STUDY_PICTURE_PREFIX)$$name.png \
	    PICTURE_WIDTH=900 $(VIEWER) -exit flow/picture.tcl || exit 1; \
	done

# The wide-memory derivative's layout, clock tree and congestion pictures, and its study's
# arrangements at global route, committed with these rules as their generator
readme-x64:
	+$(x64) readme-picture readme-clock readme-congestion LAYOUT_PICTURE=doc/layout_x64.png \
	  CLOCK_PICTURE=doc/clock_tree_x64.png CONGESTION_PICTURE=doc/congestion_x64.png

floorplan-study-pictures-x64:
	+$(MAKE) $(x64_design) floorplan-study-pictures STUDY_PICTURE_DIR=$(STUDY_X64_DIR) STUDY_PICTURE_NAMES="middle east" \
	  STUDY_PICTURE_PREFIX=doc/floorplan_x64_
