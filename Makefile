# smvd: synthesis to placement, checks and CI

include flow/config.mk

DESIGN_JSON ?= design.json
OUT         ?= build/smvd
ECO_OUT     ?= build/smvd_eco
FLOW_SDC    ?= constraints/func.sdc
SIGNOFF     ?= signoff/smvd.toml

export FLOW_HOME PLATFORM_DIR THREADS OUT DESIGN_JSON FLOW_SDC SIGNOFF
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS
export SYNTH_DFF_LIB SYNTH_TARGET_PS DONT_USE_CELLS SLVT_CELLS TIEHI_CELL TIELO_CELL FEEDTHROUGH_BUFFER
export DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION CORE_MARGIN CHIP_GRID_PITCH MACRO_HALO EDGE_PIN_LAYERS NORTH_PIN_LAYER
export SOUTH_PIN_LAYER TAP_CELL TAP_DISTANCE M7_STRAP_PITCH M89_STRAP_WIDTH RAIL_END_REACH
export SCAN_CHAINS_CLK SCAN_CHAINS_CFG PLACE_DENSITY SETUP_MARGIN_PS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
export TMPDIR = /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# OpenROAD writes each stage's log under logs/, and the console shows its end only on failure
openroad = openroad -no_init -exit -log $(OUT)/logs/$(1).log $(2) > /dev/null || { tail -40 $(OUT)/logs/$(1).log; exit 1; }

.PHONY: all synth floorplan pdn scan global_place stitch place picture ci ci-eco-function check-floorplan check-floorplan-fault power-sources ci-function ci-flow clean signoff FORCE
.DELETE_ON_ERROR:

all: place

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan.odb
global_place: $(OUT)/global_place.odb
stitch: $(OUT)/stitched.odb
place: $(OUT)/placed.odb

# Stamps
# A stage is redone when the hash of its inputs changes: scripts, settings and the checkpoint
# before it, by content rather than by date.
COMMON_VARS = FLOW_HOME TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS DONT_USE_CELLS SLVT_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER FLOW_SDC
SYNTH_VARS = FLOW_HOME MACRO_LIBS SS_LIBS SYNTH_DFF_LIB SYNTH_TARGET_PS DONT_USE_CELLS SLVT_CELLS TIEHI_CELL \
  TIELO_CELL FEEDTHROUGH_BUFFER
FLOORPLAN_VARS = $(COMMON_VARS) DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION CORE_MARGIN CHIP_GRID_PITCH MACRO_HALO EDGE_PIN_LAYERS \
  NORTH_PIN_LAYER SOUTH_PIN_LAYER TAP_CELL TAP_DISTANCE TIEHI_CELL TIELO_CELL
PDN_VARS = $(COMMON_VARS) CHIP_GRID_PITCH M7_STRAP_PITCH M89_STRAP_WIDTH MACRO_HALO RAIL_END_REACH
SCAN_VARS = $(COMMON_VARS)
GLOBAL_PLACE_VARS = $(COMMON_VARS) PLACE_DENSITY
STITCH_VARS = $(COMMON_VARS) SCAN_CHAINS_CLK SCAN_CHAINS_CFG
PLACE_VARS = $(COMMON_VARS) SETUP_MARGIN_PS

define stamp
	@mkdir -p $(@D) $(OUT)/logs
	@{ sha256sum $(1); echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/stamps/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) flow/synth.tcl,$(SYNTH_VARS))

$(OUT)/synth.v: $(OUT)/stamps/synth
	yosys -q -l $(OUT)/logs/synth.log -c flow/synth.tcl

$(OUT)/stamps/floorplan: $(OUT)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/load.tcl $(FLOW_SDC),$(FLOORPLAN_VARS))

$(OUT)/floorplan.odb: $(OUT)/stamps/floorplan
	$(call openroad,floorplan,flow/floorplan.tcl)

$(OUT)/stamps/pdn: $(OUT)/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/load.tcl $(FLOW_SDC),$(PDN_VARS))

$(OUT)/pdn.odb: $(OUT)/stamps/pdn
	$(call openroad,pdn,flow/pdn.tcl)

$(OUT)/stamps/scan: $(OUT)/pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl flow/load.tcl $(FLOW_SDC),$(SCAN_VARS))

$(OUT)/scan.odb: $(OUT)/stamps/scan
	$(call openroad,scan,flow/scan.tcl)

$(OUT)/stamps/global_place: $(OUT)/scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/load.tcl $(FLOW_SDC),$(GLOBAL_PLACE_VARS))

$(OUT)/global_place.odb: $(OUT)/stamps/global_place
	$(call openroad,global_place,flow/global_place.tcl)

$(OUT)/stamps/stitch: $(OUT)/global_place.odb FORCE
	$(call stamp,$< flow/stitch.tcl flow/load.tcl $(FLOW_SDC),$(STITCH_VARS))

$(OUT)/stitched.odb: $(OUT)/stamps/stitch
	$(call openroad,stitch,flow/stitch.tcl)

$(OUT)/stamps/place: $(OUT)/stitched.odb FORCE
	$(call stamp,$< flow/place.tcl flow/load.tcl $(FLOW_SDC),$(PLACE_VARS))

$(OUT)/placed.odb: $(OUT)/stamps/place
	$(call openroad,place,flow/place.tcl)

# Feed points of the drop analysis, written by the power grid stage for the sign-off configuration
power-sources: $(OUT)/pdn.odb
	cp $(OUT)/power_sources.toml signoff/smvd_power.toml

# Floorplan and scan targets held against the placed design
check-floorplan: $(OUT)/placed.odb
	openroad -no_init -exit -log $(OUT)/logs/check_floorplan.log flow/check_floorplan.tcl

# The same check on a copy with one east pin moved off its west twin's track must fail
check-floorplan-fault: $(OUT)/placed.odb
	MOVE_INPUT=$(OUT)/placed.odb MOVE_OUTPUT=$(OUT)/moved_pin.def $(call openroad,moved_pin,tests/cases/moved_pin/make_moved_pin.tcl)
	if CHECK_INPUT=$(OUT)/moved_pin.def openroad -no_init -exit -log $(OUT)/logs/check_moved_pin.log flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a moved east pin"; exit 1; fi
	grep "off the track of" $(OUT)/logs/check_moved_pin.log

# Layout picture of the placed design
picture: runs/placement.png

runs/placement.png: $(OUT)/placed.odb
	klayout -zz -r flow/picture.py -rd def_file=$(OUT)/placed.def -rd png_file=$@ -rd width=1600

# CI: the function checks of both designs and the flow to placement run side by side
ci:
	$(MAKE) -j3 --output-sync=target ci-function ci-eco-function ci-flow

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-ci

ci-eco-function:
	$(MAKE) --no-print-directory eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-ci-eco
	$(MAKE) --no-print-directory eco-internal eco-internal-fault

ci-flow:
	$(MAKE) place
	signoff run $(SIGNOFF) --early $(OUT)/placed.odb -j 4 --out build/signoff-ci-early
	$(MAKE) check-floorplan check-floorplan-fault

# Sign-off of both designs: the base release and its functional ECO (flow/eco.mk). Once the base
# is routed, two makes run side by side, each one step at a time at the pinned thread counts: one
# for the base's views, sign-off run and own checks with their seen-to-fail inputs, the other for
# the ECO's stages, views, sign-off run and own checks. Both sign-off runs record into
# runs/signoff.csv, so they take a lock in turn. The verdicts are the sign-off command's last
# lines; the own checks are reported beside them and never change them.
SIGNOFF_OUT     ?= build/signoff/smvd
SIGNOFF_THREADS ?= 4
CHECK_JOBS      ?= 3
SIGNOFF_LOCK     = build/signoff.lock
ECO_CHECK_VARS   = OUT=$(ECO_OUT) CHECK_OUT=$(ECO_CHECK_OUT) SIGNOFF=$(ECO_SIGNOFF) \
  SIGNOFF_POWER=$(ECO_SIGNOFF_OUT)/power/instances.tsv FLOORPLAN_DB=$(OUT)/floorplan.odb \
  ICARUS_SCRIPT=$(ECO_SRC)/tb/run_icarus.sh XCHECK_LOG=$(ECO_SRC)/build/tb/icarus/smvd_xcheck_tb.log

.PHONY: signoff-base signoff-eco

signoff: $(OUT)/final.gds
	@$(MAKE) --no-print-directory -k -j2 signoff-base signoff-eco; \
	status=0; \
	for design in $(OUT) $(ECO_OUT); do \
	  echo "$$design:"; \
	  grep -E '^(FAIL|OPEN|ERROR)' $$design/logs/signoff.log; \
	  echo "own checks: $$( [ "$$(cat $$design/checks.status)" = 0 ] && echo pass || echo FAIL )"; \
	  tail -1 $$design/logs/signoff.log; \
	  [ "$$(cat $$design/signoff.status)" = 0 ] && [ "$$(cat $$design/checks.status)" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-base:
	@$(MAKE) --no-print-directory -j1 $(OUT)/checks.status

signoff-eco:
	@$(MAKE) --no-print-directory -j1 $(ECO_OUT)/checks.status

$(OUT)/signoff.status: $(OUT)/final.gds runs/layout.png views FORCE
	@status=0; flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) --record \
	  > $(OUT)/logs/signoff.log 2>&1 || status=$$?; echo $$status > $@

$(OUT)/checks.status: $(OUT)/signoff.status FORCE
	@status=0; $(MAKE) --no-print-directory -k -j$(CHECK_JOBS) checks checks-faults > $(OUT)/logs/checks.log 2>&1 \
	  || status=$$?; echo $$status > $@

# In the sub-makes that run in the ECO's folder OUT is $(ECO_OUT), where these would repeat the rules above
ifneq ($(OUT),$(ECO_OUT))
$(ECO_OUT)/signoff.status: $(ECO_OUT)/final.gds runs/layout-eco.png eco-views FORCE
	@status=0; flock $(SIGNOFF_LOCK) signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) --record \
	  > $(ECO_OUT)/logs/signoff.log 2>&1 || status=$$?; echo $$status > $@

# The seen-to-fail inputs test the checks themselves, so they run on the base alone
$(ECO_OUT)/checks.status: $(ECO_OUT)/signoff.status FORCE
	@status=0; $(MAKE) --no-print-directory -k -j$(CHECK_JOBS) checks $(ECO_CHECK_VARS) > $(ECO_OUT)/logs/checks.log 2>&1 \
	  || status=$$?; echo $$status > $@
endif

clean:
	rm -rf $(OUT)
# In the ECO's own folder the final stage reads the shift-mode timing ECO's result (flow/eco.mk).
# Set ahead of backend.mk, whose final stage names its input when the rule is read.
ifeq ($(OUT),$(ECO_OUT))
FINAL_SOURCE = eco_shift
endif
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/eco.mk
