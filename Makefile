# Release: 1.2 by default, the release 1.1 databases with the region lock made in metal, see below
RELEASE      ?= 1.2
BASE_RELEASE := build/release-1.1
LOCK_PLAN    := eco/region_lock_spares.txt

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
export REPORTS_DIR     = $(BUILD_DIR)/reports

# The layout runs on a fixed thread count, so that its results repeat exactly
export LAYOUT_THREADS ?= 8

include tools/tools.mk
include models/model.mk

LIB_TCL := flow/lib.tcl
MODEL_CORNERS := slow typ fast
LOGS    := $(BUILD_DIR)/logs
STAGES  := setup floorplan pdn place cts grt drt antenna fill final

run_stage = mkdir -p $(LOGS) && $(PNR) $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: layout views $(STAGES) picture clean-layout

layout: final

setup: $(BUILD_DIR)/1_setup.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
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

$(BUILD_DIR)/2_floorplan.odb: flow/floorplan.tcl $(BUILD_DIR)/1_setup.odb
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_pdn.odb: flow/pdn.tcl $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(BUILD_DIR)/4_place.odb: flow/place.tcl $(BUILD_DIR)/3_pdn.odb
	$(call run_stage,flow/place.tcl,4_place)

$(BUILD_DIR)/5_cts.odb: flow/cts.tcl $(BUILD_DIR)/4_place.odb
	$(call run_stage,flow/cts.tcl,5_cts)

$(BUILD_DIR)/6_grt.odb: flow/grt.tcl $(BUILD_DIR)/5_cts.odb
	$(call run_stage,flow/grt.tcl,6_grt)

$(BUILD_DIR)/7_drt.odb: flow/drt.tcl $(BUILD_DIR)/6_grt.odb
	$(call run_stage,flow/drt.tcl,7_drt)

$(BUILD_DIR)/8_antenna.odb: flow/antenna.tcl $(BUILD_DIR)/7_drt.odb
	$(call run_stage,flow/antenna.tcl,8_antenna)

# In release 1.2 the lock ECO stands in for the fill stage, see below
ifeq ($(RELEASE),1.1)
$(BUILD_DIR)/9_fill.odb: flow/fill.tcl $(BUILD_DIR)/8_antenna.odb
	$(call run_stage,flow/fill.tcl,9_fill)
endif

# Hand-off views: database, DEF, netlists, SPEF by corner, abstract, pin order and each mode's SDC, then timing models

$(addprefix $(BUILD_DIR)/,$(FINAL_VIEWS)) &: flow/final.tcl $(BUILD_DIR)/9_fill.odb $(SDC_FILE) constraints/mmu_shift.sdc
	$(call run_stage,flow/final.tcl,final)

$(BUILD_DIR)/mmu_%.lib: flow/model.tcl $(BUILD_DIR)/mmu.odb $(BUILD_DIR)/mmu_%.spef $(SDC_FILE)
	mkdir -p $(LOGS) && MODEL_CORNER=$* $(PNR) flow/model.tcl 2>&1 | tee $(LOGS)/model_$*.log

# GDS: the DEF merged with the cells' and SRAMs' layouts. The technology file gets absolute
# LEF and map paths, because relative ones count from the DEF's folder. The SRAMs' layouts hold
# empty bit-cell placeholders, which are allowed.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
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

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$*.def PICTURE=$@ PICTURE_WIDTH=1600 \
	  $(VIEWER) -exit flow/picture.tcl

# ECO: the 145 MHz revision
# Timing ECO rounds on the routed base database, which stays as it is. Round N starts from the
# database of round N - 1, round 1 from the base's. Up to three rounds are allowed, and
# ECO_ROUNDS is the count that closed timing.
ECO_PERIOD   := 6.896
ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_DIR      ?= build/mmu_145
ECO_ROUNDS   ?= 1
ECO_LAST     := $(ECO_DIR)/round$(ECO_ROUNDS)
ECO_LOGS     := $(ECO_DIR)/logs
ECO_EQUIV    := $(foreach round,$(shell seq $(ECO_ROUNDS)),$(ECO_DIR)/round$(round)/equiv/report.json)

.PHONY: eco views-145

eco: $(ECO_EQUIV)

$(ECO_DIR)/round1/mmu.odb: $(ECO_BASE_DIR)/mmu.odb
$(ECO_DIR)/round2/mmu.odb: $(ECO_DIR)/round1/mmu.odb
$(ECO_DIR)/round3/mmu.odb: $(ECO_DIR)/round2/mmu.odb

$(ECO_DIR)/round%/mmu.odb: flow/eco.tcl $(LIB_TCL) $(SDC_FILE)
	mkdir -p $(@D) && BUILD_DIR=$(@D) ECO_START=$(filter %.odb,$^) CLK_PERIOD=$(ECO_PERIOD) \
	  $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# Each round's netlist against the base's, register by register
$(ECO_DIR)/round%/equiv/report.json: $(ECO_DIR)/round%/mmu.odb $(ECO_BASE_DIR)/mmu.odb
	$(EQUIV_ENV) tools/equiv_eco.sh $(@D) $(ECO_BASE_DIR)/mmu.v $(<D)/mmu.v

# Hand-off views at 145 MHz. The last round stands in for the fill stage, so that the base's
# own final and model scripts write them.
views-145: $(ECO_DIR)/mmu.gds $(foreach corner,$(MODEL_CORNERS),$(ECO_DIR)/mmu_$(corner).lib) \
  $(addprefix $(ECO_DIR)/,$(FINAL_VIEWS))

ifeq ($(RELEASE),1.1)
$(ECO_DIR)/9_fill.odb: $(ECO_LAST)/mmu.odb $(ECO_EQUIV)
	cp $< $@
else
$(BUILD_DIR)/9_fill.odb $(ECO_DIR)/9_fill.odb: %/9_fill.odb: %/lock/mmu.odb
	cp $(<D)/mmu.def $*/9_fill.def
	cp $< $@
endif

$(addprefix $(ECO_DIR)/,$(FINAL_VIEWS)) &: flow/final.tcl $(ECO_DIR)/9_fill.odb $(SDC_FILE) constraints/mmu_shift.sdc
	mkdir -p $(ECO_LOGS) && BUILD_DIR=$(ECO_DIR) CLK_PERIOD=$(ECO_PERIOD) \
	  $(PNR) flow/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log

$(ECO_DIR)/mmu_%.lib: flow/model.tcl $(ECO_DIR)/mmu.odb $(ECO_DIR)/mmu_%.spef $(SDC_FILE)
	mkdir -p $(ECO_LOGS) && BUILD_DIR=$(ECO_DIR) CLK_PERIOD=$(ECO_PERIOD) MODEL_CORNER=$* \
	  $(PNR) flow/model.tcl 2>&1 | tee $(ECO_LOGS)/model_$*.log

# Release 1.2: the region lock in metal only
# Both revisions start from their release 1.1 databases, rebuilt by the flow above from the
# release 1.1 RTL, which is the RTL with eco/region_lock.patch reversed. The rebuilt DEF and GDS
# must match the fingerprints of the released ones, and the lock ECO then joins spare cells of
# the pools to the region enables. RELEASE=1.1 builds release 1.1 itself.
BASE_MAKE     = $(MAKE) RELEASE=1.1 DESIGN_JSON=$(BASE_RELEASE)/design.json SYNTH_DIR=$(BASE_RELEASE)/synth \
                NETLIST=$(BASE_RELEASE)/synth/mmu_synth.v \
                BUILD_DIR=$(BASE_RELEASE)/mmu ECO_DIR=$(BASE_RELEASE)/mmu_145

.PHONY: release-1.1 lock-plan

# The release 1.1 RTL, each file rewritten only when its content changes
$(BASE_RELEASE)/design.json: design.json $(RTL_FILES) eco/region_lock.patch eco/release_1.1_rtl.sha256
	rm -rf $(BASE_RELEASE)/patched && mkdir -p $(BASE_RELEASE)/patched $(BASE_RELEASE)/rtl
	cp -r rtl $(BASE_RELEASE)/patched/
	cd $(BASE_RELEASE)/patched && patch -R -p1 -s < $(CURDIR)/eco/region_lock.patch
	cd $(BASE_RELEASE)/patched && sha256sum --quiet -c $(CURDIR)/eco/release_1.1_rtl.sha256
	for file in $(BASE_RELEASE)/patched/rtl/*.sv; do \
	  cmp -s $$file $(BASE_RELEASE)/rtl/$$(basename $$file) || cp $$file $(BASE_RELEASE)/rtl/; \
	done
	python3 -c 'import json; d = json.load(open("design.json")); \
	  d = {"top": d["top"], "files": [f.replace("rtl/", "$(BASE_RELEASE)/rtl/", 1) for f in d["files"]], "macros": d["macros"]}; \
	  json.dump(d, open("$@.new", "w"), indent=2)'
	cmp -s $@.new $@ || mv $@.new $@

release-1.1: $(BASE_RELEASE)/design.json
	$(BASE_MAKE) views views-145

# A rebuild that differs from the released layouts stops the build
$(BASE_RELEASE)/fingerprint.txt: release-1.1 eco/release_1.1.fingerprint flow/fingerprint.py
	cd $(BASE_RELEASE) && python3 $(CURDIR)/flow/fingerprint.py mmu/mmu.def mmu/mmu.gds mmu_145/mmu.def mmu_145/mmu.gds \
	  > fingerprint.new
	grep -v "^#" eco/release_1.1.fingerprint | diff - $(BASE_RELEASE)/fingerprint.new \
	  || { echo "release 1.1 rebuilt with other layouts than the release's"; exit 1; }
	cmp -s $(BASE_RELEASE)/fingerprint.new $@ || mv $(BASE_RELEASE)/fingerprint.new $@

lock_eco = mkdir -p $(1) && BUILD_DIR=$(1) ECO_START=$(2) LOCK_PLAN=$(LOCK_PLAN) $(3) \
	$(PNR) flow/lock_eco.tcl 2>&1 | tee $(1)/lock_eco.log

$(BUILD_DIR)/lock/mmu.odb: flow/lock_eco.tcl $(LIB_TCL) $(LOCK_PLAN) $(BASE_RELEASE)/fingerprint.txt
	$(call lock_eco,$(@D),$(BASE_RELEASE)/mmu/mmu.odb)

$(ECO_DIR)/lock/mmu.odb: flow/lock_eco.tcl $(LIB_TCL) $(LOCK_PLAN) $(BASE_RELEASE)/fingerprint.txt
	$(call lock_eco,$(@D),$(BASE_RELEASE)/mmu_145/mmu.odb,CLK_PERIOD=$(ECO_PERIOD))

# The spare cells that the lock takes, chosen on the release 1.1 layout
lock-plan: $(BASE_RELEASE)/fingerprint.txt
	python3 flow/lock_plan.py $(BASE_RELEASE)/mmu/mmu.def flow/spares.tcl $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) > $(LOCK_PLAN)

# Continuous integration: function checks, the flow through placement, equivalence of the placed
# netlist with the RTL, the early constraint check and the project's own checks
CI_DIR ?= build/ci

.PHONY: ci ci-function ci-layout ci-early own-checks signoff signoff-base signoff-145 release

# The layout that CI places is the release 1.1 base of both revisions, from the RTL with the
# region lock patch reversed. The current RTL is synthesized and proved equal to itself.
ci: ci-function ci-layout ci-early
	$(BASE_MAKE) own-checks

ci-function:
	signoff run signoff/mmu.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-layout: $(BASE_RELEASE)/design.json
	$(BASE_MAKE) place equiv-layout
	$(MAKE) equiv

ci-early: $(BASE_RELEASE)/design.json
	$(BASE_MAKE) place
	signoff run signoff/mmu.toml --early $(BASE_RELEASE)/mmu/4_place.def --out $(CI_DIR)/early

own-checks: check-floorplan check-floorplan-broken scan-sim scan-sim-broken reset-x reset-x-broken

# Both revisions from a clean checkout, each through the whole sign-off, then the project's own checks.
# The placement checks read the release 1.1 base, whose placement both revisions keep; the scan and
# reset simulations run on each revision's routed netlist.
LAYOUT_CHAINS := $(BASE_RELEASE)/mmu/reports/scan_chains.txt

signoff: signoff-base signoff-145
	$(BASE_MAKE) check-floorplan check-floorplan-broken
	$(MAKE) scan-sim scan-sim-broken reset-x reset-x-broken LAYOUT_NETLIST=$(BUILD_DIR)/mmu.v SCAN_CHAINS=$(LAYOUT_CHAINS)
	$(MAKE) scan-sim reset-x LAYOUT_NETLIST=$(ECO_DIR)/mmu.v SCAN_CHAINS=$(LAYOUT_CHAINS)
	$(MAKE) check-frozen check-frozen-broken
	$(MAKE) check-spares check-spares-broken
	$(MAKE) check-spares check-spares-broken SPARE_DB=$(ECO_DIR)/mmu.odb SPARE_BASE_DB=$(BASE_RELEASE)/mmu_145/mmu.odb
	$(MAKE) lock-diff lock-diff-broken
	$(MAKE) lock-diff LOCK_BEFORE=$(BASE_RELEASE)/mmu_145/mmu.v LOCK_AFTER=$(ECO_DIR)/mmu.v LOCK_DIFF_DIR=$(ECO_DIR)/lock-diff
	$(MAKE) lock-masks lock-masks-broken
	$(MAKE) check-model check-model-broken
	$(MAKE) tree-reports
	$(MAKE) tree-reports REPORT_DB=$(ECO_DIR)/mmu.odb REPORT_SPEF_DIR=build/signoff/mmu_145/parasitics \
	  REPORT_OUT=$(ECO_DIR)/reports/trees CLK_PERIOD=$(ECO_PERIOD)

signoff-base: layout synth
	signoff run signoff/mmu.toml $(SIGNOFF_ARGS) --out build/signoff/mmu

signoff-145: views-145
	signoff run signoff/mmu_145.toml $(SIGNOFF_ARGS) --out build/signoff/mmu_145

# A release is the same run under the release bars, with which nothing may stay open
SIGNOFF_ARGS ?=

release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

# Own checks of the placed design
include tests/tests.mk
include tests/spares/spares.mk
include tests/lock/lock.mk
include tests/timing_model/model.mk
include flow/reports.mk

# The README's picture of the routed base, committed with this rule as its generator
readme-picture: $(BUILD_DIR)/9_fill.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_fill.def PICTURE=doc/layout.png PICTURE_WIDTH=900 \
	  $(VIEWER) -exit flow/picture.tcl

# The README's picture of the spare pools on the routed base, with the spares that the region lock
# took, and a picture of the region unit's part of the block, committed with this rule as their generator
readme-spares: $(BUILD_DIR)/9_fill.odb flow/spare_picture.tcl $(LOCK_PLAN)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_fill.def PICTURE=doc/spares.png PICTURE_WIDTH=900 \
	  LOCK_PLAN=$(LOCK_PLAN) $(VIEWER) -exit flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_fill.def PICTURE=doc/region_lock.png PICTURE_WIDTH=900 \
	  PICTURE_AREA="980 200 1420 530" LOCK_PLAN=$(LOCK_PLAN) $(VIEWER) -exit flow/spare_picture.tcl

# The README's congestion picture of the routed base, committed with this rule as its generator
CONGESTION_PICTURE ?= doc/congestion.png

readme-congestion: $(BUILD_DIR)/6_grt.odb flow/congestion_picture.tcl $(LIB_TCL)
	mkdir -p $(LOGS) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/6_grt.def PICTURE=$(CONGESTION_PICTURE) \
	  PICTURE_WIDTH=900 $(VIEWER) -exit flow/congestion_picture.tcl 2>&1 | tee $(LOGS)/congestion_picture.log
