# smvd: clock tree, routing, fill, final views and ECO
# Included by the Makefile, after its settings and stamp function

# Clock tree
# SLVT buffers keep the insertion delay inside its bound; they are a few hundred cells of the 25%
# share.
CTS_WIRE_LAYER       ?= M5
CTS_TRUNK_BUFFER     ?= BUFx16f_ASAP7_75t_SL
CTS_BUFFERS          ?= BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
CTS_GATE_CELL        ?= ICGx4_ASAP7_75t_SL
CTS_CLUSTER_SIZE     ?= 12
CTS_CLUSTER_DIAMETER ?= 15
CTS_BUFFER_DISTANCE  ?= 40
CTS_LEAF_SLEW_PS     ?= 45
CTS_LEAF_SINKS       ?= 6
CTS_DELAY_BUFFER     ?= BUFx4_ASAP7_75t_SL
CTS_DELAY_STEP_PS    ?= 22
# Extra clock delay of the east buffers' ready-side registers and head registers, at SS
CTS_BALANCE_ROUNDS   ?= 3
# own: delay buffers in front of early leaf and gate groups; levels: the tree builder's own
CTS_BALANCE          ?= own
# Percentile of the group means that the own balancing raises the early groups to. The latest
# groups, on the long branches to the west registers, lie above the 90th, so a higher target
# narrows the skew without raising the insertion delay.
CTS_BALANCE_PERCENTILE ?= 90
# Spacing of the forward-chain repeaters, and of the trunk repeaters to the tree's root
CTS_FORWARD_SPACING  ?= 120
CTS_TRUNK_SPACING    ?= 120
# Flip-flops driven by each copy of a clock gate
CTS_GATE_SINKS       ?= 16
# Half perimeter in um that the flip-flops of a gate copy, and of a leaf buffer, may span before
# they are split
CTS_GATE_SPAN        ?= 24
CTS_LEAF_SPAN        ?= 30
# Distance in um from the middle of its loads beyond which a tree buffer is moved there
CTS_CENTRE_DISTANCE  ?= 20
# Distance in um to its farthest load beyond which a branch buffer, and its driver, move halfway
# toward their loads. Branches of the third run reached 45 to 66 um, and the late one 159 um.
CTS_BRANCH_REACH     ?= 90
# Pins that a tree net may drive once gate copies are moved onto it from their leaf buffers; 0
# moves none. Moving all of them overloaded the tree's fourth level (40 pins, 143 ps of slew), and
# a limit of 12 moved 77 copies for no gain in skew (runs/clock-tree.rst).
CTS_LIFT_MAX_LOADS   ?= 0

# Timing repair after the tree
# The SRAM inputs need about 50 ps of hold, which the Liberty views carry; the margin is on top.
# Sign-off read hold up to 21 ps worse at FF than the flow's last repair on the second routed run.
CTS_SETUP_MARGIN_PS  ?= 5
HOLD_MARGIN_PS       ?= 8
# Setup that hold repair leaves on the paths it delays. Without it, hold cells went on the stems of
# west inputs ahead of their fanout and cost the descriptor paths to the east buffers 55 to 91 ps
# at SS, about 20 ps more than the estimate had shown (runs/third-pass.rst).
HOLD_SETUP_MARGIN_PS ?= 25
# Delay cells in front of each east output's port buffer, at most (flow/cts_repair.tcl)
EAST_HOLD_CELL       ?= HB2xp67_ASAP7_75t_SL
EAST_HOLD_CELLS      ?= 8
SCAN_SPLIT_CELL      ?= BUFx2_ASAP7_75t_R
# Longest wire that repair_design leaves without a repeater after the tree, in um. The resizer's
# own limit on this kit is 178 um, so the west valid input from its pin at the north-west corner
# drove 141 um of wire to its first gate unbuffered, 137 ps at SS at global route, and the paths it
# starts missed setup by up to 26 ps (runs/fourth-pass.rst).
MAX_WIRE_LENGTH_UM   ?= 90
# Margins of repair_design after the tree and after global routing, in percent of the limits.
# Routed test-enable nets at the east edge came out up to 35% slower than their estimate.
SLEW_MARGIN_PCT      ?= 40
CAP_MARGIN_PCT       ?= 10
# The kit's smaller delay cells, kept out of synthesis by the *xp* pattern, serve hold repair. The
# east outputs need about 110 ps of hold delay at FF inside 420 ps of setup at SS. HB3xp67 and
# HB4xp67 are 2.3 to 2.5 times slower at SS than at FF, so with them repair ran out of setup room
# on those outputs, while HB1xp67 and HB2xp67 are 1.9 to 2.2 times slower.
HOLD_CELLS           ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R

# Global route
# Resources kept back on each layer for the detailed router
ROUTE_ADJUSTMENTS    ?= M2 0.45 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15

# Fill
# The filler placer matches each gap to the threshold implant of its neighbours, so every Vt in use
# needs its own fillers
FILL_CELLS           ?= $(foreach t,$(VT_TAGS),FILLER_ASAP7_75t_$(t) FILLERxp5_ASAP7_75t_$(t))

# Final views
KLAYOUT_TECH         ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS             ?= $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
FINAL_SOURCE         ?= eco

export CTS_WIRE_LAYER CTS_TRUNK_BUFFER CTS_BUFFERS CTS_GATE_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export CTS_BUFFER_DISTANCE CTS_LEAF_SLEW_PS CTS_LEAF_SINKS CTS_DELAY_BUFFER CTS_DELAY_STEP_PS
export CTS_BALANCE_ROUNDS CTS_BALANCE CTS_FORWARD_SPACING CTS_TRUNK_SPACING CTS_GATE_SINKS CTS_GATE_SPAN CTS_LEAF_SPAN CTS_CENTRE_DISTANCE CTS_BRANCH_REACH CTS_LIFT_MAX_LOADS CTS_BALANCE_PERCENTILE CTS_SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS ROUTE_ADJUSTMENTS FILL_CELLS FINAL_SOURCE HOLD_CELLS
export MAX_WIRE_LENGTH_UM SLEW_MARGIN_PCT CAP_MARGIN_PCT EAST_HOLD_CELL EAST_HOLD_CELLS SCAN_SPLIT_CELL

.PHONY: cts cts_repair global_route detail_route fill final eco eco_route

cts: $(OUT)/cts.odb
cts_repair: $(OUT)/cts_repaired.odb
global_route: $(OUT)/global_route.odb
detail_route: $(OUT)/routed.odb
fill: $(OUT)/filled.odb
final: $(OUT)/final.gds runs/layout.png
eco: $(OUT)/eco.odb
eco_route: $(OUT)/eco_route.odb

BACKEND_SCRIPTS = flow/load.tcl flow/report.tcl $(FLOW_SDC)
# The stages after the tree also read the flow's own constraints of that step
REPAIR_SCRIPTS = $(BACKEND_SCRIPTS) flow/tree_constraints.tcl
CTS_VARS = $(COMMON_VARS) MACRO_HALO CTS_WIRE_LAYER CTS_TRUNK_BUFFER CTS_BUFFERS CTS_GATE_CELL \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_LEAF_SLEW_PS CTS_LEAF_SINKS CTS_DELAY_BUFFER CTS_DELAY_STEP_PS \
  CTS_BALANCE_ROUNDS CTS_BALANCE CTS_FORWARD_SPACING CTS_TRUNK_SPACING CTS_GATE_SINKS CTS_GATE_SPAN CTS_LEAF_SPAN CTS_CENTRE_DISTANCE CTS_BRANCH_REACH CTS_LIFT_MAX_LOADS CTS_BALANCE_PERCENTILE
CTS_REPAIR_VARS = $(COMMON_VARS) CTS_WIRE_LAYER CTS_SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_CELLS SLEW_MARGIN_PCT CAP_MARGIN_PCT \
  MAX_WIRE_LENGTH_UM EAST_HOLD_CELL EAST_HOLD_CELLS SCAN_SPLIT_CELL
GLOBAL_ROUTE_VARS = $(COMMON_VARS) CTS_WIRE_LAYER ROUTE_ADJUSTMENTS CTS_SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_CELLS SLEW_MARGIN_PCT CAP_MARGIN_PCT
DETAIL_ROUTE_VARS = $(COMMON_VARS) THREADS
FILL_VARS = $(COMMON_VARS) FILL_CELLS
FINAL_VARS = $(COMMON_VARS) FINAL_SOURCE KLAYOUT_TECH CELL_GDS
ECO_VARS = $(COMMON_VARS) CTS_WIRE_LAYER CTS_SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_CELLS FILL_CELLS THREADS

$(OUT)/stamps/cts: $(OUT)/placed.odb FORCE
	$(call stamp,$< flow/cts.tcl $(BACKEND_SCRIPTS),$(CTS_VARS))

$(OUT)/cts.odb: $(OUT)/stamps/cts
	$(call openroad,cts,flow/cts.tcl)

$(OUT)/stamps/cts_repair: $(OUT)/cts.odb FORCE
	$(call stamp,$< flow/cts_repair.tcl $(REPAIR_SCRIPTS),$(CTS_REPAIR_VARS))

$(OUT)/cts_repaired.odb: $(OUT)/stamps/cts_repair
	$(call openroad,cts_repair,flow/cts_repair.tcl)

$(OUT)/stamps/global_route: $(OUT)/cts_repaired.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(REPAIR_SCRIPTS),$(GLOBAL_ROUTE_VARS))

$(OUT)/global_route.odb: $(OUT)/stamps/global_route
	$(call openroad,global_route,flow/global_route.tcl)

$(OUT)/stamps/detail_route: $(OUT)/global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(REPAIR_SCRIPTS),$(DETAIL_ROUTE_VARS))

$(OUT)/routed.odb: $(OUT)/stamps/detail_route
	$(call openroad,detail_route,flow/detail_route.tcl)

$(OUT)/stamps/fill: $(OUT)/routed.odb FORCE
	$(call stamp,$< flow/fill.tcl $(REPAIR_SCRIPTS),$(FILL_VARS))

$(OUT)/filled.odb: $(OUT)/stamps/fill
	FILL_INPUT=$(OUT)/routed.odb FILL_SWAPS= FILL_OUTPUT=$@ $(call openroad,fill,flow/fill.tcl)

# ECO
# The timing ECO swaps threshold voltages on the routed and filled database and needs no routing,
# and the final views are written from its result. A filled database without a fill stamp is
# another run's, linked in for a trial, and is taken as it is rather than rebuilt.
$(OUT)/stamps/eco: $(if $(wildcard $(OUT)/stamps/fill)$(if $(wildcard $(OUT)/filled.odb),,missing),$(OUT)/filled.odb) FORCE
	$(call stamp,$(OUT)/filled.odb flow/eco.tcl flow/fill.tcl $(REPAIR_SCRIPTS),$(ECO_VARS))

$(OUT)/eco.odb: $(OUT)/stamps/eco
	$(call openroad,eco,flow/eco.tcl)
	FILL_INPUT=$(OUT)/filled.odb FILL_SWAPS=$(OUT)/eco_swaps.txt FILL_OUTPUT=$@ \
	  $(call openroad,eco_fill,flow/fill.tcl)

# The ECO with new cells, an incremental global route and a detailed route of the changed nets. It
# is not in the chain: its detailed route reached 18 GB at four threads and was stopped
# (runs/eco-trial.rst).
$(OUT)/stamps/eco_route: $(if $(wildcard $(OUT)/stamps/fill)$(if $(wildcard $(OUT)/filled.odb),,missing),$(OUT)/filled.odb) FORCE
	$(call stamp,$(OUT)/filled.odb flow/eco_route.tcl flow/fill.tcl $(REPAIR_SCRIPTS),$(ECO_VARS))

$(OUT)/eco_route.odb: $(OUT)/stamps/eco_route
	$(call openroad,eco_route,flow/eco_route.tcl)
	FILL_INPUT=$(OUT)/eco_route_unfilled.odb FILL_SWAPS= FILL_OUTPUT=$@ \
	  $(call openroad,eco_route_fill,flow/fill.tcl)

$(OUT)/stamps/final: $(OUT)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$< flow/final.tcl $(REPAIR_SCRIPTS),$(FINAL_VARS))

$(OUT)/final.odb: $(OUT)/stamps/final
	$(call openroad,final,flow/final.tcl)

# The stream reads the LEFs through a technology file whose paths count from the DEF's folder;
# from anywhere else the GDS loses its vias with only a warning. The kit has no layout for the
# fakeram macros, so they stay empty cells, as in the stock flow.
$(OUT)/final.gds: $(OUT)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(OUT)/final.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(OUT)
	cd $(OUT) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=smvd -rd in_def=final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=final.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/stream.log 2>&1 \
	  || { tail -20 logs/stream.log; rm -f final.gds; exit 1; }

# Layout picture of the routed macro
runs/layout.png: $(OUT)/final.odb
	klayout -zz -r flow/picture.py -rd def_file=$(OUT)/final.def -rd png_file=$@ -rd width=1200

# A stage run once into another OUT folder, without stamps, for trying a setting beside the main
# build: link the checkpoint it reads into that folder first, e.g.
#   make try-cts OUT=build/try CTS_BALANCE=levels   (with build/try/placed.odb linked)
try-%:
	@mkdir -p $(OUT)/logs
	$(call openroad,$*,flow/$*.tcl)

# Any OpenROAD script with the flow's settings in its environment, for reading a checkpoint
#   make tcl TCL=script.tcl
tcl:
	openroad -no_init -exit $(TCL)
