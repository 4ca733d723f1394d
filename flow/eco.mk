# smvd: functional ECO on the base release's final database
# Included by the Makefile, after backend.mk. The patches in eco/ are applied to a copy of the
# sources under $(ECO_OUT)/src, never to rtl/ or tb/, so make still rebuilds the base release
# exactly. The copy is synthesized with the flow's settings, its changed cones are copied into the
# base's final database, and the result goes through the timing ECO and the final stage of
# flow/backend.mk in its own folder.

ECO_SRC       = $(ECO_OUT)/src
ECO_PATCHES   = eco/rtl.patch eco/tb.patch eco/design.patch
ECO_DESIGN    = $(ECO_OUT)/design.json
ECO_SIGNOFF  ?= signoff/smvd_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/smvd_eco
ECO_CHECK_OUT ?= build/checks-eco
ECO_ROUTE    ?= held
ECO_ROUTE_BUDGET ?= 300
# Held wires within this distance (database units) of a new cell's shapes above M1 are routed again
ECO_CELL_MARGIN ?= 50
# Rounds with the other nets' wires held before the last round, and the last round's thread count
ECO_HELD_ROUNDS ?= 1
ECO_LAST_THREADS ?= 8
ECO_THREADS  ?= 4
ECO_PATCH_VARS = $(ECO_VARS) FILL_CELLS ECO_ROUTE ECO_ROUTE_BUDGET ECO_CELL_MARGIN ECO_HELD_ROUNDS ECO_THREADS MAX_WIRE_LENGTH_UM SLEW_MARGIN_PCT CAP_MARGIN_PCT
ECO_LAST_VARS = $(ECO_VARS) FILL_CELLS ECO_ROUTE ECO_LAST_THREADS ECO_THREADS

.PHONY: eco-source eco-synth eco-patch eco-final eco-views eco-picture eco-internal eco-internal-fault

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_OUT)/synth.v
eco-patch: $(ECO_OUT)/filled.odb
eco-final: $(ECO_OUT)/final.gds
eco-picture: runs/layout-eco.png

# The two conflict runs with the sequencer's status bit in view, which the sign-off bench may not reach
eco-internal: $(ECO_DESIGN)
	INTERNAL_OUT=$(ECO_OUT)/internal sh $(ECO_SRC)/tb/run_internal.sh

# Its bad input: a copy in which the clear wins over a conflict set at the same edge, which must fail
eco-internal-fault: $(ECO_DESIGN)
	rm -rf $(ECO_OUT)/internal-fault
	mkdir -p $(ECO_OUT)/internal-fault
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/sim $(ECO_SRC)/tb $(ECO_OUT)/internal-fault/
	sed -i 's/status_conflict <= (status_conflict & ~status_clear) | conflict_now;/status_conflict <= (status_conflict | conflict_now) \& ~status_clear;/' \
	  $(ECO_OUT)/internal-fault/rtl/smvd_sequencer.v
	! cmp -s $(ECO_SRC)/rtl/smvd_sequencer.v $(ECO_OUT)/internal-fault/rtl/smvd_sequencer.v
	if INTERNAL_OUT=$(ECO_OUT)/internal-fault/build sh $(ECO_OUT)/internal-fault/tb/run_internal.sh; then \
	  echo "eco-internal-fault: the internal runs passed a clear that wins over the set"; exit 1; \
	else echo "eco-internal-fault: failed as it must"; fi

# The rules below are the base build's. In the sub-makes that run in the ECO's folder, OUT is
# $(ECO_OUT), and backend.mk's rules for the same files apply.
ifneq ($(OUT),$(ECO_OUT))

# Patched copy of the sources, and a design description that names it. The bench runs from the
# project's root, so the copy's includes are made to name the copy.
$(ECO_OUT)/stamps/source: FORCE
	$(call stamp,design.json $(RTL) $(wildcard tb/*) $(wildcard sim/*) $(ECO_PATCHES) flow/eco.mk,)

$(ECO_DESIGN): $(ECO_OUT)/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i 's#`include "tb/#`include "$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/smvd_tb.sv
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json > $@

# Synthesis of the copy, with the stamp and script of the base
$(ECO_OUT)/synth.v: $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth OUT=$(ECO_OUT) DESIGN_JSON=$(ECO_DESIGN)

# Both designs before technology mapping, where the change stays local
$(ECO_OUT)/stamps/generic: $(ECO_DESIGN) FORCE
	$(call stamp,design.json $(RTL) $(ECO_DESIGN) $(ECO_SRC)/rtl/*.v flow/eco_generic.tcl,$(SYNTH_VARS))

$(ECO_OUT)/generic.v $(ECO_OUT)/generic_base.v &: $(ECO_OUT)/stamps/generic
	DESIGN_JSON=design.json GENERIC_OUTPUT=$(ECO_OUT)/generic_base.v yosys -q -l $(ECO_OUT)/logs/generic_base.log -c flow/eco_generic.tcl
	DESIGN_JSON=$(ECO_DESIGN) GENERIC_OUTPUT=$(ECO_OUT)/generic.v yosys -q -l $(ECO_OUT)/logs/generic.log -c flow/eco_generic.tcl

# Cones, sweep, placement, and the held rounds of the route of the changed nets. In held mode the
# result is held.odb with its round state held.txt, which names the last round; in the other modes
# eco_patch.tcl routes to the end, and held.odb is its result as it stands.
$(ECO_OUT)/stamps/eco_patch: $(ECO_OUT)/synth.v $(ECO_OUT)/generic.v FORCE
	$(call stamp,$(OUT)/final.odb $(OUT)/scan_chains.txt $(OUT)/synth.v $(ECO_OUT)/synth.v $(ECO_OUT)/generic.v $(ECO_OUT)/generic_base.v \
	  flow/eco_patch.tcl flow/eco_round.tcl flow/eco_netlist.tcl flow/eco_common.tcl $(REPAIR_SCRIPTS),$(ECO_PATCH_VARS))

$(ECO_OUT)/held.odb: $(ECO_OUT)/stamps/eco_patch
	@mkdir -p $(ECO_OUT)/logs
	rm -f $(ECO_OUT)/eco_round.txt $(ECO_OUT)/eco_round.odb $(ECO_OUT)/patched.odb $(ECO_OUT)/held.txt $(ECO_OUT)/logs/eco_round.out
	THREADS=$(ECO_THREADS) OUT=$(ECO_OUT) ECO_BASE=$(OUT) ECO_ROUTE=$(ECO_ROUTE) ECO_ROUTE_BUDGET=$(ECO_ROUTE_BUDGET) ECO_CELL_MARGIN=$(ECO_CELL_MARGIN) openroad -no_init -exit -log $(ECO_OUT)/logs/eco_patch.log flow/eco_patch.tcl \
	  > $(ECO_OUT)/logs/eco_patch.out 2>&1 || { tail -40 $(ECO_OUT)/logs/eco_patch.out; exit 1; }
	while [ -e $(ECO_OUT)/eco_round.txt ] && ! grep -qx 'last 1' $(ECO_OUT)/eco_round.txt; do \
	  THREADS=$(ECO_THREADS) OUT=$(ECO_OUT) ECO_ROUTE_BUDGET=$(ECO_ROUTE_BUDGET) ECO_HELD_ROUNDS=$(ECO_HELD_ROUNDS) \
	    openroad -no_init -exit -log $(ECO_OUT)/logs/eco_round.log flow/eco_round.tcl \
	    >> $(ECO_OUT)/logs/eco_round.out 2>&1 || { tail -40 $(ECO_OUT)/logs/eco_round.out; exit 1; }; \
	done
	if [ -e $(ECO_OUT)/eco_round.txt ]; then \
	  mv $(ECO_OUT)/eco_round.txt $(ECO_OUT)/held.txt && mv $(ECO_OUT)/eco_round.odb $@; \
	else mv $(ECO_OUT)/patched.odb $@; fi

# The last round of the route (held mode), then fill, as a stage of its own
$(ECO_OUT)/stamps/eco_last: $(ECO_OUT)/held.odb FORCE
	$(call stamp,$(ECO_OUT)/held.odb $(wildcard $(ECO_OUT)/held.txt) flow/eco_last.tcl flow/eco_common.tcl flow/fill.tcl $(REPAIR_SCRIPTS),$(ECO_LAST_VARS))

$(ECO_OUT)/filled.odb: $(ECO_OUT)/stamps/eco_last
	rm -f $(ECO_OUT)/patched.odb
	if [ -e $(ECO_OUT)/held.txt ]; then \
	  THREADS=$(ECO_THREADS) OUT=$(ECO_OUT) ECO_LAST_THREADS=$(ECO_LAST_THREADS) openroad -no_init -exit \
	    -log $(ECO_OUT)/logs/eco_last.log flow/eco_last.tcl > $(ECO_OUT)/logs/eco_last.out 2>&1 \
	    || { tail -40 $(ECO_OUT)/logs/eco_last.out; exit 1; }; \
	else cp $(ECO_OUT)/held.odb $(ECO_OUT)/patched.odb; fi
	test -e $(ECO_OUT)/patched.odb
	OUT=$(ECO_OUT) FILL_INPUT=$(ECO_OUT)/patched.odb FILL_SWAPS= FILL_OUTPUT=$@ \
	  openroad -no_init -exit -log $(ECO_OUT)/logs/eco_patch_fill.log flow/fill.tcl \
	  > /dev/null || { tail -40 $(ECO_OUT)/logs/eco_patch_fill.log; exit 1; }

# Bad input for the held-wire route's own check of its result (check_routed): a short drawn on a
# copy of the base's routed database in memory, which the check must count
checks-faults: eco-checker-fault
.PHONY: eco-checker-fault
eco-checker-fault:
	@mkdir -p $(FAULTS)
	CHECKER_DB=$(OUT)/final.odb CHECKER_REPORT=$(FAULTS)/eco_checker.rpt openroad -no_init -exit \
	  -log $(FAULTS)/eco_checker.log flow/eco_checker_fault.tcl > /dev/null \
	  || { tail -20 $(FAULTS)/eco_checker.log; echo "eco-checker-fault: the check missed the short"; exit 1; }
	@echo "eco-checker-fault: the check counted the short, as it must"

# Timing ECO, final database and GDS, in the ECO's folder
$(ECO_OUT)/final.gds: $(ECO_OUT)/filled.odb FORCE
	$(MAKE) --no-print-directory $@ OUT=$(ECO_OUT)

eco-views: $(ECO_OUT)/final.gds
	$(MAKE) --no-print-directory views OUT=$(ECO_OUT)

runs/layout-eco.png: $(ECO_OUT)/final.gds
	klayout -zz -r flow/picture.py -rd def_file=$(ECO_OUT)/final.def -rd png_file=$@ -rd width=1200

else

# In the ECO's own folder, the timing ECO in shift mode follows the one in functional mode
# (flow/eco_shift.tcl), and the final stage reads its result (FINAL_SOURCE, set in the Makefile).
# Only cells whose every start point is one of SHIFT_SWAP_STARTS may change: both modes'
# constraints cut hold from those inputs.
SHIFT_SDC ?= constraints/shift.sdc
SHIFT_SWAP_STARTS ?= rst_n cfg_rst_n chain_pos
export SHIFT_SDC SHIFT_SWAP_STARTS

$(OUT)/stamps/eco_shift: $(OUT)/eco.odb FORCE
	$(call stamp,$(OUT)/eco.odb flow/eco_shift.tcl flow/fill.tcl $(REPAIR_SCRIPTS) $(SHIFT_SDC),$(ECO_VARS) SHIFT_SDC SHIFT_SWAP_STARTS)

$(OUT)/eco_shift.odb: $(OUT)/stamps/eco_shift
	$(call openroad,eco_shift,flow/eco_shift.tcl)
	if [ -s $(OUT)/eco_shift_swaps.txt ]; then \
	  FILL_INPUT=$(OUT)/eco.odb FILL_SWAPS=$(OUT)/eco_shift_swaps.txt FILL_OUTPUT=$@ \
	    openroad -no_init -exit -log $(OUT)/logs/eco_shift_fill.log flow/fill.tcl > /dev/null \
	    || { tail -40 $(OUT)/logs/eco_shift_fill.log; exit 1; }; \
	else cp $(OUT)/eco.odb $@; fi

endif
