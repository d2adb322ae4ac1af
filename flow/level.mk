SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= zsd_part
NUM_CORES ?= 8
export NUM_CORES

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TMPDIR ?= /tmp
# Capacitance factors of the slow and fast corners against the extraction
# (sign-off's maximum and minimum RC), used by every stage's estimates and by
# the final SPEF files.
export RC_CAP_SCALE ?= slow 1.12 fast 0.88

DESIGN_CONFIG := $(abspath flow/$(LEVEL)/config.mk)
include $(DESIGN_CONFIG)

BUILD := build/$(LEVEL)
export BUILD_DIR = $(abspath $(BUILD))
export LEVEL_DIR = $(abspath flow/$(LEVEL))
export SCRIPTS = $(abspath flow/scripts)
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base

LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
# Layouts that the GDS takes its cells from
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS) $(BLOCK_GDS)
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
FORCE:

# A stage's settings are written to a stamp file, which changes only when a value does,
# so a new setting reruns that stage and the ones after it, and nothing before.
define settings_stamp
$(BUILD)/settings/$(1): FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') | cmp -s - $$@ || \
	  printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') > $$@
endef

# Stages that read a database with a clock tree, whose SDC then measures the
# port budgets from propagated clocks.
TREE_STAGES = 12_global_route 13_detail_route 13_eco 13_antenna 14_fill

# One OpenROAD stage: previous database in, own database and log out.
define openroad_stage
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb $(3) $(SCRIPTS)/open.tcl $(SDC_FILE) $(BUILD)/settings/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "== $(LEVEL) $(1)"
	IN_DB=$$(abspath $$<) OUT_DB=$$(abspath $$@) STAGE=$(1) \
	  CLOCK_TREE_BUILT=$(if $(filter $(1),$(TREE_STAGES)),1,0) \
	  /usr/bin/time -f '$(1): %e s, %M kB' $(OPENROAD) $(firstword $(3)) \
	  > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
	@tail -n 1 $(BUILD)/logs/$(1).log
endef

# SYNTHESIS
SYNTH_SETTINGS = VERILOG_FILES VERILOG_INCLUDE_DIRS SDC_FILE LIB_FILES ADDITIONAL_LEFS \
                 ABC_AREA SYNTH_HIERARCHICAL SYNTH_BLACKBOXES
$(eval $(call settings_stamp,1_synth,$(SYNTH_SETTINGS)))

# The abstracts of a partition count as sources here, because the database
# keeps its own copy of every LEF master.
$(BUILD)/1_synth.odb: $(VERILOG_FILES) $(SDC_FILE) $(LIB_FILES) $(ADDITIONAL_LEFS) $(BUILD)/settings/1_synth
	@mkdir -p $(BUILD)/logs
	@test -f "$(SDC_FILE)" || { echo "missing SDC: $(SDC_FILE)"; exit 1; }
	@echo "== $(LEVEL) 1_synth"
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) clean_synth synth > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@grep -E 'Chip area|cells$$' $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt | tail -n 3

# FLOORPLAN TO PLACEMENT
$(eval $(call settings_stamp,2_floorplan,RC_CAP_SCALE DIE_WIDTH DIE_HEIGHT CORE_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PART_LEFT PART_CHANNEL STRIP_ROWS STRIP_NARROW_ROWS STRIP_STEP_PART COLUMN_ROWS MACRO_HALO BAND_REGISTERS \
  ADC_ROWS ADC_GAP ADC_SUPPLY_ROWS))
$(eval $(call settings_stamp,3_pins,PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_PITCH_ADC PIN_PITCH_INTERFACE INTERFACE_START \
  PIN_PITCH_RIGHT PIN_PITCH_BOTTOM PIN_PITCH_BIAS RIGHT_PINS_START STREAM_PINS_OFFSET BIAS_PINS_START))
$(eval $(call settings_stamp,4_macros,BANK_HALO BANK_GAP MACRO_HALO BUFFER_Y QUEUE_GAP BAND_SPREAD))
$(eval $(call settings_stamp,5_scan,SCAN_CHAINS))
$(eval $(call settings_stamp,6_pdn,PDN_TCL POST_PDN_TCL ADC_SUPPLY_WIDTH ADC_PORTS ADC_BUFFER ADC_STRAP_CLEARANCE))
$(eval $(call settings_stamp,7_global_place,PLACE_DENSITY PLACE_ROUTABILITY $(if $(PLACE_KEEP_RESIZE),PLACE_KEEP_RESIZE) DONT_USE_CELLS))
$(eval $(call settings_stamp,8_stitch,SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_FIRST SCAN_DOMAINS SYNC_FIRST_STAGES))
$(eval $(call settings_stamp,9_repair,SETUP_SLACK_MARGIN DONT_USE_CELLS TIE_SHARE_DISTANCE TIE_MAX_FANOUT \
  CLOCK_PORT_BUFFERS CLOCK_PORT_BUFFER))
$(eval $(call settings_stamp,10_detail_place,))

LEVEL_TCL = $(wildcard $(LEVEL_DIR)/geometry.tcl)
$(eval $(call openroad_stage,2_floorplan,1_synth,$(SCRIPTS)/floorplan.tcl $(wildcard $(LEVEL_DIR)/floorplan.tcl) $(LEVEL_TCL)))
$(eval $(call openroad_stage,3_pins,2_floorplan,$(LEVEL_DIR)/pins.tcl $(SCRIPTS)/edge_pins.tcl $(LEVEL_TCL)))
$(eval $(call openroad_stage,4_macros,3_pins,$(LEVEL_DIR)/macros.tcl $(LEVEL_TCL)))
$(eval $(call openroad_stage,5_scan,4_macros,$(SCRIPTS)/scan_replace.tcl))
$(eval $(call openroad_stage,6_pdn,5_scan,$(SCRIPTS)/pdn.tcl $(PDN_TCL) $(LEVEL_TCL) $(POST_PDN_TCL)))
$(eval $(call openroad_stage,7_global_place,6_pdn,$(SCRIPTS)/global_place.tcl))
$(eval $(call openroad_stage,8_stitch,7_global_place,$(SCRIPTS)/scan_stitch.tcl))
$(eval $(call openroad_stage,9_repair,8_stitch,$(SCRIPTS)/repair.tcl))
$(eval $(call openroad_stage,10_detail_place,9_repair,$(SCRIPTS)/detail_place.tcl))

# CLOCK TREE TO FILL
$(eval $(call settings_stamp,11_cts,SRAM_MASTERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_LIST CTS_ROOT_BUF CTS_BUF_DISTANCE SHIFT_BALANCE REGISTER_TREE_COLUMN REGISTER_TREE_BAND REGISTER_TREE_FANOUT REGISTER_TREE_TOLERANCE PARTITION_TRIM PARTITION_LEAD CLOCK_WIRE_RC \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS))
$(eval $(call settings_stamp,12_global_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS \
  ANTENNA_CELL ANTENNA_GUARD_MASTERS ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS))
$(eval $(call settings_stamp,13_detail_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_CELL ANTENNA_ROUNDS))
ECO_SETTINGS = ECO_ROUNDS ECO_SETUP_TARGET ECO_TRIM_ROUNDS ECO_TRIM_TOLERANCE PARTITION_TRIM PARTITION_LEAD SHIFT_BALANCE ECO_SKEW_ROUNDS ECO_UPSIZE ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_SETUP_BUFFERING ECO_SKEW_BUFFER ECO_SKEW_ROOM ECO_CLOCK_SLEW ECO_CLOCK_BUFFER ECO_PARTITION_OUTPUT ECO_RESET_PORTS ECO_RESET_BUFFER HOLD_SLACK_MARGIN ANTENNA_CELL ANTENNA_ROUNDS DONT_USE_CELLS
ECO_SCRIPTS = $(SCRIPTS)/eco.tcl $(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/setup_repair.tcl
$(eval $(call settings_stamp,13_eco,$(ECO_SETTINGS)))
$(eval $(call settings_stamp,14_fill,FILL_CELLS))

$(eval $(call openroad_stage,11_cts,10_detail_place,$(SCRIPTS)/clock_tree.tcl $(SCRIPTS)/register_tree.tcl $(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/setup_repair.tcl))
$(eval $(call openroad_stage,12_global_route,11_cts,$(SCRIPTS)/global_route.tcl $(SCRIPTS)/setup_repair.tcl))
$(eval $(call openroad_stage,13_detail_route,12_global_route,$(SCRIPTS)/detail_route.tcl))
$(eval $(call openroad_stage,13_eco,13_detail_route,$(ECO_SCRIPTS)))

# STRICT ANTENNA ECO
# A level with STRICT_ANTENNA_ECO = 1 streams its routed ECO database, runs
# the strict antenna deck on it (scripts/strict_antenna_deck.sh, about 16
# minutes at the top on one thread) and gives each flagged gate a diode in
# stage 13_antenna (flow/scripts/antenna_eco.tcl). ANTENNA_BLOCKS names the
# routed database of each hardened block (MASTER=PATH), through which gates
# inside a block are traced to its pins.
ANTENNA = $(BUILD)/antenna
ANTENNA_BLOCK_FILES = $(foreach block,$(ANTENNA_BLOCKS),$(lastword $(subst =, ,$(block))))

$(ANTENNA)/strict.drc: scripts/strict_antenna_deck.sh
	@mkdir -p $(@D)
	scripts/strict_antenna_deck.sh $@

ifeq ($(STRICT_ANTENNA_ECO),1)

# One pass: stream the routed database, run the strict deck on it, place the
# diodes (13_antenna$(1)) and repair on the extracted wires (13_antenna$(1)_eco).
# Arguments: pass suffix, input stage, report folder.
define antenna_pass
$(3)/routed.def: $(BUILD)/$(2).odb
	@mkdir -p $$(@D) $(BUILD)/logs
	echo 'read_db $$(abspath $$<); write_def $$(abspath $$@)' > $(3)/write_def.tcl
	$(OPENROAD) $(3)/write_def.tcl > $(BUILD)/logs/13_antenna$(1)_def.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/13_antenna$(1)_def.log; exit 1; }

$(3)/routed.gds: $(3)/routed.def $(SCRIPTS)/stream.py $(STREAM_GDS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -r $(SCRIPTS)/stream.py \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd def_file=$$< -rd lef_files="$(LEF_FILES)" -rd gds_files="$(STREAM_GDS)" \
	  -rd top=$(DESIGN_NAME) -rd out=$$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/logs/13_antenna$(1)_gds.log 2>&1 || { tail -n 30 $(BUILD)/logs/13_antenna$(1)_gds.log; exit 1; }

$(3)/routed.lyrdb: $(3)/routed.gds $(ANTENNA)/strict.drc
	@echo "== $(LEVEL) strict antenna deck$(1)"
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$$(abspath $$<) -rd topcell=$(DESIGN_NAME) \
	  -rd report=$$(abspath $$@) -rd threads=$(NUM_CORES) > $(BUILD)/logs/13_antenna$(1)_deck.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/13_antenna$(1)_deck.log; rm -f $$@; exit 1; }

$(3)/gates.txt: $(3)/routed.lyrdb scripts/strict_antenna.py
	python3 scripts/strict_antenna.py $$< --top $(DESIGN_NAME) --gates $$@ > $(3)/gates.log 2>&1 \
	  || { cat $(3)/gates.log; exit 1; }
	@tail -n 1 $(3)/gates.log

$(BUILD)/13_antenna$(1).odb: export ANTENNA_GATES = $(abspath $(3))/gates.txt
$$(eval $$(call settings_stamp,13_antenna$(1),ANTENNA_CELL ANTENNA_ROUNDS ANTENNA_BLOCKS MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$$(eval $$(call openroad_stage,13_antenna$(1),$(2),$(SCRIPTS)/antenna_eco.tcl $(3)/gates.txt $(ANTENNA_BLOCK_FILES)))

$$(eval $$(call settings_stamp,13_antenna$(1)_eco,$(ECO_SETTINGS) ANTENNA_ECO_ROUNDS))
$(BUILD)/13_antenna$(1)_eco.odb: $(BUILD)/13_antenna$(1).odb $(ECO_SCRIPTS) $(SCRIPTS)/open.tcl $(SDC_FILE) $(BUILD)/settings/13_antenna$(1)_eco
	@echo "== $(LEVEL) 13_antenna$(1)_eco"
	IN_DB=$$(abspath $$<) OUT_DB=$$(abspath $$@) STAGE=13_antenna$(1)_eco CLOCK_TREE_BUILT=1 \
	  ECO_ROUNDS=$(ANTENNA_ECO_ROUNDS) ECO_TRIM_ROUNDS=0 ECO_SKEW_ROUNDS=0 \
	  /usr/bin/time -f '13_antenna$(1)_eco: %e s, %M kB' $(OPENROAD) $(SCRIPTS)/eco.tcl \
	  > $(BUILD)/logs/13_antenna$(1)_eco.log 2>&1 || { tail -n 30 $(BUILD)/logs/13_antenna$(1)_eco.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/13_antenna$(1)_eco.log
endef

# The moved cells and rerouted nets shift a few paths (r22a: one scan hold at
# fast from +0.048 to -0.042 ns), so up to ANTENNA_ECO_ROUNDS more ECO rounds
# run on the extracted wires; they stop at once when nothing misses. A round's
# own antenna diodes can load a net past its limit after its repair (r22b:
# 306.2 fF against 300 fF at a repeater with five diodes), which the next
# round repairs. No clock trims or useful skew are added in them.
#
# A pass routes nets again, around its diodes and in its ECO rounds, and can
# make a new strict-deck violation (r24a: u_part3/cfg_wdata[25] at 257.7 in
# the final layout, not flagged before the pass), so the whole pass repeats on
# its own result up to ANTENNA_PASSES times. A pass whose deck flags nothing
# leaves the database as it is.
ANTENNA_PASSES ?= 1
ANTENNA_LATER = $(wordlist 2,$(ANTENNA_PASSES),1 2 3 4)
TREE_STAGES += $(patsubst %,13_antenna_%,$(ANTENNA_LATER))
$(eval $(call antenna_pass,,13_eco,$(ANTENNA)))
$(foreach pass,$(ANTENNA_LATER),$(eval $(call antenna_pass,_$(pass),$(word $(pass),- 13_antenna_eco 13_antenna_2_eco 13_antenna_3_eco),$(ANTENNA)_$(pass))))
FILL_INPUT = 13_antenna$(patsubst %,_%,$(lastword $(ANTENNA_LATER)))_eco
else
FILL_INPUT = 13_eco
endif

$(eval $(call openroad_stage,14_fill,$(FILL_INPUT),$(SCRIPTS)/fill.tcl))

# FINAL VIEWS
# final.odb, final.def, final.v and the SPEF files come from one session, and
# the timing summary uses the extracted parasitics: final.spef as extracted,
# final_CORNER.spef with that corner's capacitance factor.
$(BUILD)/final.odb: $(BUILD)/14_fill.odb $(SCRIPTS)/final.tcl $(SCRIPTS)/final_timing.tcl $(SCRIPTS)/open.tcl $(SDC_FILE)
	@echo "== $(LEVEL) final"
	IN_DB=$(abspath $<) CLOCK_TREE_BUILT=1 \
	  /usr/bin/time -f 'final: %e s, %M kB' $(OPENROAD) $(SCRIPTS)/final.tcl \
	  > $(BUILD)/logs/15_final.log 2>&1 || { tail -n 30 $(BUILD)/logs/15_final.log; exit 1; }
	@cat $(BUILD)/reports/final.rpt

$(BUILD)/final.gds: $(BUILD)/final.odb $(SCRIPTS)/stream.py $(STREAM_GDS)
	@echo "== $(LEVEL) gds"
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -r $(SCRIPTS)/stream.py \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd def_file=$(BUILD)/final.def -rd lef_files="$(LEF_FILES)" -rd gds_files="$(STREAM_GDS)" \
	  -rd top=$(DESIGN_NAME) -rd out=$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/logs/16_gds.log 2>&1 || { tail -n 30 $(BUILD)/logs/16_gds.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/16_gds.log

# REPORTS
$(BUILD)/reports/placed_slow.rpt: $(BUILD)/10_detail_place.odb $(SCRIPTS)/report.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/layout_image.py
	@echo "== $(LEVEL) report"
	IN_DB=$(abspath $<) REPORT=$(abspath $@) CORNERS=slow \
	  $(OPENROAD) $(SCRIPTS)/report.tcl > $(BUILD)/logs/11_report.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/11_report.log; exit 1; }
	klayout -zz -r $(SCRIPTS)/layout_image.py -rd def_file=$(BUILD)/reports/placed.def \
	  -rd lef_files="$(LEF_FILES)" -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd image=$(BUILD)/reports/placed.png -rd width=1600
	@grep -E '^(wns|tns|hold|utilization)' $@

# ABSTRACT
# Each timing view is written in a session with only its own corner loaded,
# because with several loaded the fast view takes the slow clock-to-output.
# The views carry the clock insertion of ABSTRACT_MODE.
ABSTRACT_CORNERS = slow typ fast
ABSTRACT_MODE = func
SDC_MODES = func bist shift
MODE_SDC = $(BUILD)/abstract/$(DESIGN_NAME)_$(ABSTRACT_MODE).sdc

$(eval $(call settings_stamp,17_abstract_lef,ABSTRACT_NOTCH))

$(BUILD)/abstract/$(DESIGN_NAME).lef: $(BUILD)/final.odb $(SCRIPTS)/abstract.tcl $(SCRIPTS)/open.tcl $(BUILD)/settings/17_abstract_lef
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$(abspath $<) OUT_FILE=$(abspath $@) ABSTRACT=lef CORNERS=slow CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) $(SCRIPTS)/abstract.tcl > $(BUILD)/logs/17_abstract_lef.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/17_abstract_lef.log; exit 1; }

$(BUILD)/abstract/$(DESIGN_NAME)_%.lib: $(BUILD)/final.odb $(SCRIPTS)/abstract.tcl $(SCRIPTS)/open.tcl $(SDC_FILE) $(MODE_SDC)
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$(abspath $<) OUT_FILE=$(abspath $@) ABSTRACT=lib CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SPEF=$(BUILD_DIR)/final_$*.spef MODE_SDC=$(abspath $(MODE_SDC)) \
	  $(OPENROAD) $(SCRIPTS)/abstract.tcl > $(BUILD)/logs/17_abstract_$*.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/17_abstract_$*.log; exit 1; }
	@grep 'insertion delay' $(BUILD)/logs/17_abstract_$*.log

# The constraints of one mode as OpenSTA writes them after the tree.
$(BUILD)/abstract/$(DESIGN_NAME)_%.sdc: $(BUILD)/final.odb $(SCRIPTS)/write_sdc.tcl $(SDC_FILE)
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$(abspath $<) OUT_FILE=$(abspath $@) SIGNOFF_MODE=$* \
	  $(OPENROAD) $(SCRIPTS)/write_sdc.tcl > $(BUILD)/logs/17_sdc_$*.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/17_sdc_$*.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/17_sdc_$*.log

# PIN ORDER
# Each edge's pins in order, from the final layout. The committed tables in
# doc/pins/ must match these.
$(BUILD)/pins.csv: $(BUILD)/final.odb scripts/pin_order.py $(BUILD)/settings/17_abstract_lef
	python3 scripts/pin_order.py --notch '$(ABSTRACT_NOTCH)' $(BUILD)/final.def $@

# HAND-OFF
HANDOFF = build/handoff/$(LEVEL)
HANDOFF_VIEWS = $(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
                $(foreach mode,$(SDC_MODES),$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_SPEF = $(foreach corner,$(ABSTRACT_CORNERS),$(DESIGN_NAME)_$(corner).spef)
HANDOFF_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).v $(HANDOFF_VIEWS) $(HANDOFF_SPEF)

$(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)): $(HANDOFF)/%: $(BUILD)/abstract/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).gds: $(BUILD)/final.gds $(BUILD)/pins.csv
	@mkdir -p $(@D)
	cp $< $@

# final.v and the SPEF files are written in the session that writes final.odb.
$(HANDOFF)/$(DESIGN_NAME).v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(addprefix $(HANDOFF)/,$(HANDOFF_SPEF)): $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final_$*.spef $@

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	cd $(HANDOFF) && { \
	  echo "file bytes sha256"; \
	  for file in $(HANDOFF_FILES); do echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done; \
	} | column -t > MANIFEST

handoff: $(HANDOFF)/MANIFEST
	@cat $<

# An SDC that ignores SIGNOFF_MODE, and a mode SDC whose clock port the
# model lacks, must both stop the run.
HANDOFF_FAULTS = $(BUILD)/handoff_faults

handoff-faults: $(BUILD)/final.odb $(MODE_SDC)
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	python3 tests/cases/ignore_sdc_mode.py $(SDC_FILE) $(HANDOFF_FAULTS)/no_mode.sdc
	if SDC_FILE=$(abspath $(HANDOFF_FAULTS))/no_mode.sdc IN_DB=$(abspath $<) SIGNOFF_MODE=$(ABSTRACT_MODE) \
	  OUT_FILE=$(abspath $(HANDOFF_FAULTS))/$(ABSTRACT_MODE).sdc \
	  $(OPENROAD) $(SCRIPTS)/write_sdc.tcl > $(HANDOFF_FAULTS)/sdc.log 2>&1; then \
	  echo "handoff-faults: an SDC without modes passed"; exit 1; fi
	grep 'SDC FAIL: $(ABSTRACT_MODE) mode has clock scan_clk' $(HANDOFF_FAULTS)/sdc.log
	python3 tests/cases/rename_clock_port.py $(MODE_SDC) $(HANDOFF_FAULTS)/renamed.sdc
	if IN_DB=$(abspath $<) OUT_FILE=$(abspath $(HANDOFF_FAULTS))/renamed_slow.lib ABSTRACT=lib CORNERS=slow \
	  CLOCK_TREE_BUILT=1 SPEF=$(BUILD_DIR)/final_slow.spef MODE_SDC=$(abspath $(HANDOFF_FAULTS))/renamed.sdc \
	  $(OPENROAD) $(SCRIPTS)/abstract.tcl > $(HANDOFF_FAULTS)/lib.log 2>&1; then \
	  echo "handoff-faults: a clock port missing from the view passed"; exit 1; fi
	grep 'no pin .*_missing in ' $(HANDOFF_FAULTS)/lib.log
	@echo "handoff-faults: failed as expected"

.PHONY: synth floorplan place report cts route gds abstract handoff handoff-faults ci
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/6_pdn.odb
place: $(BUILD)/10_detail_place.odb $(BUILD)/reports/placed_slow.rpt
report: $(BUILD)/reports/placed_slow.rpt
cts: $(BUILD)/11_cts.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds $(BUILD)/pins.csv
abstract: $(BUILD)/abstract/$(DESIGN_NAME).lef \
          $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/abstract/$(DESIGN_NAME)_$(corner).lib)

# Scan chains are stitched right after global placement; until then the scan
# data pins are open and would count as unconstrained endpoints.
ci: $(BUILD)/8_stitch.odb $(SCRIPTS)/ci_checks.tcl
	IN_DB=$(abspath $<) \
	  $(OPENROAD) $(SCRIPTS)/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_checks.log

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(BUILD)/10_detail_place.odb scripts/check_floorplan.tcl
	LEVEL=$(LEVEL) DB=$(abspath $<) CONFIG=$(DESIGN_CONFIG) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
check-floorplan-faults: $(BUILD)/10_detail_place.odb tests/cases/floorplan_faults.tcl
	DB=$(abspath $<) OUT=$(abspath $(BUILD))/faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $(BUILD)/logs/floorplan_faults.log 2>&1
	! LEVEL=zsd_part DB=$(BUILD)/faults.odb CONFIG=$(DESIGN_CONFIG) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_faults.log 2>&1
	grep -q '^FAIL macro/u_bank0' $(BUILD)/logs/check_floorplan_faults.log && grep -q '^FAIL chain/2' $(BUILD)/logs/check_floorplan_faults.log && grep -q '^FAIL layers/database' $(BUILD)/logs/check_floorplan_faults.log

# Runs any script on a stage's database, for a look at a run by hand:
# make -f flow/level.mk LEVEL=zsd_part STAGE=9_repair SCRIPT=my.tcl tcl
.PHONY: tcl
tcl:
	IN_DB=$(abspath $(BUILD)/$(STAGE).odb) $(OPENROAD) $(SCRIPT)
