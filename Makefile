include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Layout inputs
export DESIGN         := mmu
export BUILD_DIR      ?= build/mmu
export NETLIST        ?= build/synth/mmu_synth.v
export SDC_FILE       ?= constraints/mmu_func.sdc
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export REGION_PATTERN ?= region_unit.*
export SCAN           ?= 1
export REPORTS_DIR     = $(BUILD_DIR)/reports
export THREADS

LIB_TCL := flow/lib.tcl
LOGS    := $(BUILD_DIR)/logs
STAGES  := setup floorplan pdn place cts grt drt antenna fill final

run_stage = mkdir -p $(LOGS) && $(PNR) $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: layout $(STAGES) picture clean-layout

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
final: $(BUILD_DIR)/mmu.gds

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

$(BUILD_DIR)/9_fill.odb: flow/fill.tcl $(BUILD_DIR)/8_antenna.odb
	$(call run_stage,flow/fill.tcl,9_fill)

# Layout picture of one stage
PICTURE_STAGE ?= 9_fill
VIEWER        ?= openroad

picture: $(BUILD_DIR)/$(PICTURE_STAGE).png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/$*.def PICTURE=$@ PICTURE_WIDTH=1600 \
	  $(VIEWER) -exit flow/picture.tcl
