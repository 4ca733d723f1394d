# Own checks of the targets that the sign-off command doesn't measure

CHECK_DB      ?= $(OUT)/final.odb
SCAN_INPUT    ?= $(CHECK_DB)
SCAN_CHAINS   ?= $(OUT)/scan_chains.txt
FLOORPLAN_DB  ?= $(OUT)/floorplan.odb
SIGNOFF_POWER ?= build/signoff/smvd/power/instances.tsv
INTERFACE_DOC ?= doc/interface.rst
CHECK_SDC     ?= constraints/func.sdc
CHECK_OUT     ?= build/checks
CHECK_THREADS ?= 2
PAIR_VIEWS    ?= $(OUT)/views
TT_LIBS        = $(call corner_libs,TT)

CHECK_ENV = CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS)
CHECK_TCL = openroad -no_init -exit

.PHONY: checks check-scan-shift check-clock-tree check-clock-tree-ss check-clock-tree-ff check-slvt-share \
  check-outline check-pin-edges check-forward-delay check-forward-delay-ss check-forward-delay-ff \
  check-ir-layers check-xreset check-pair-timing check-pair-timing-ss check-pair-timing-ff check-pair-flat \
  check-pair-flat-ss check-pair-flat-ff fault-pair-flat checks-faults \
  fault-scan-shift fault-clock-tree fault-slvt-share fault-outline fault-utilization fault-pin-edges \
  fault-forward-delay fault-ir-layers fault-pair-timing

checks: check-scan-shift check-clock-tree check-slvt-share check-outline check-pin-edges check-forward-delay \
  check-ir-layers check-xreset check-pair-timing check-pair-flat

# A check passes only with an exit status of 0, at least one CHECK line and no CHECK line that fails
define run_check
	@mkdir -p $(CHECK_OUT)
	@{ $(2); } > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E '^(CHECK |chain [0-9]|[a-z_]+: |Error)' $(CHECK_OUT)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK ' $(CHECK_OUT)/$(1).log || grep -q '^CHECK .* FAIL$$' $(CHECK_OUT)/$(1).log; then \
	  grep -q '^CHECK ' $(CHECK_OUT)/$(1).log || echo "CHECK $(1) - - FAIL"; \
	  echo "$(1): failed, see $(CHECK_OUT)/$(1).log"; exit 1; \
	fi
endef

# Scan shift through every chain
check-scan-shift:
	$(call run_check,scan_shift,checks/scan_shift.sh $(SCAN_INPUT) $(SCAN_CHAINS) $(CHECK_OUT)/scan_shift)

# Clock insertion delay and skew, one corner a session
check-clock-tree: check-clock-tree-ss check-clock-tree-ff

check-clock-tree-ss check-clock-tree-ff: check-clock-tree-%:
	$(call run_check,clock_tree_$*,$(CHECK_ENV) CHECK_CORNER=$* $(CHECK_TCL) checks/clock_tree.tcl)

# SLVT share
check-slvt-share:
	$(call run_check,slvt_share,CHECK_DB=$(CHECK_DB) $(CHECK_TCL) checks/slvt_share.tcl)

# Outline and utilization
check-outline:
	$(call run_check,outline,CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_TCL) checks/outline.tcl)

# Pin edges and east pins on their west twins' tracks
check-pin-edges:
	$(call run_check,pin_edges,CHECK_DB=$(CHECK_DB) INTERFACE_DOC=$(INTERFACE_DOC) $(CHECK_TCL) checks/pin_edges.tcl)

# Forward delay of the clocks to the east edge
check-forward-delay: check-forward-delay-ss check-forward-delay-ff

check-forward-delay-ss check-forward-delay-ff: check-forward-delay-%:
	$(call run_check,forward_delay_$*,$(CHECK_ENV) CHECK_CORNER=$* $(CHECK_TCL) checks/forward_delay.tcl)

# IR drop by layer group
check-ir-layers:
	$(call run_check,ir_layers,$(CHECK_ENV) CHECK_OUT=$(CHECK_OUT)/ir_layers TT_LIBS="$(TT_LIBS)" SIGNOFF_POWER=$(SIGNOFF_POWER) \
	  SIGNOFF_CONFIG=$(SIGNOFF) $(CHECK_TCL) checks/ir_layers.tcl)

# Two abutted copies on the hand-off views of make views (flow/views.mk), one corner a session.
# The pair runs in sta, since OpenROAD reads no netlist without a technology.
PAIR_ENV = CHECK_SDC=$(CHECK_SDC) PAIR_WORK=$(CHECK_OUT)
PAIR_STA = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

check-pair-timing: check-pair-timing-ss check-pair-timing-ff

check-pair-timing-ss check-pair-timing-ff: check-pair-timing-%: $(PAIR_VIEWS)/smvd_%.lib $(PAIR_VIEWS)/smvd.lef
	$(call run_check,pair_timing_$*,$(PAIR_ENV) PAIR_VIEWS=$(PAIR_VIEWS) CHECK_CORNER=$* $(PAIR_STA) checks/pair_timing.tcl)

# The same pair flat: two copies of the hand-off netlist with its SPEF, on the kit's cells
PAIR_FLAT_ENV = $(PAIR_ENV) PAIR_MODEL=netlist PAIR_VIEWS=$(PAIR_VIEWS)
pair_libs     = $(call corner_libs,$(1)) $(MACRO_LIBS)

check-pair-flat: check-pair-flat-ss check-pair-flat-ff

check-pair-flat-ss check-pair-flat-ff: check-pair-flat-%: $(PAIR_VIEWS)/smvd_%.lib $(PAIR_VIEWS)/smvd.v $(PAIR_VIEWS)/smvd.spef
	$(call run_check,pair_flat_$*,$(PAIR_FLAT_ENV) PAIR_LIBS="$(call pair_libs,$(call upper_corner,$*))" CHECK_CORNER=$* \
	  $(PAIR_STA) checks/pair_timing.tcl)

# Four-state check after reset, by the bench's own script; only its four-state run is judged here
ICARUS_SCRIPT ?= tb/run_icarus.sh
XCHECK_LOG    ?= build/tb/icarus/smvd_xcheck_tb.log

check-xreset:
	@mkdir -p $(CHECK_OUT)
	@touch $(CHECK_OUT)/xreset.start
	@$(ICARUS_SCRIPT) > $(CHECK_OUT)/xreset.log 2>&1; \
	result=""; \
	if [ $(XCHECK_LOG) -nt $(CHECK_OUT)/xreset.start ]; then result=$$(grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_LOG)); fi; \
	echo "$$result"; \
	case "$$result" in \
	  "XCHECK PASS:"*) echo "CHECK xreset 0 0 PASS" ;; \
	  "XCHECK FAIL: "*) echo "CHECK xreset $$(echo "$$result" | awk '{print $$3}') 0 FAIL"; exit 1 ;; \
	  *) echo "CHECK xreset - 0 FAIL"; echo "xreset: no fresh verdict in $(XCHECK_LOG), see $(CHECK_OUT)/xreset.log"; exit 1 ;; \
	esac

# Faults
# Each check runs on a bad input made by a small scripted change and must fail with the expected
# line. The limit checks run first as they are and then with the limit one unit under their figure.
FAULTS = $(CHECK_OUT)/faults

define expect_fail
	@mkdir -p $(FAULTS)
	@if { $(2); } > $(FAULTS)/$(1).log 2>&1; then echo "$(1): passed a bad input, see $(FAULTS)/$(1).log"; exit 1; fi
	@grep -E -q '$(3)' $(FAULTS)/$(1).log || { echo "$(1): failed without '$(3)', see $(FAULTS)/$(1).log"; exit 1; }
	@echo "$(1): failed as expected"; grep -E '$(3)' $(FAULTS)/$(1).log
endef

# Figure of a CHECK line less one unit, from a log
figure_less_one = $$(awk '$$1 == "CHECK" && $$2 == "$(2)" && $$3 ~ /^[0-9.]+$$/ {print $$3 - $(3)}' $(1))

checks-faults: fault-scan-shift fault-clock-tree fault-slvt-share fault-outline fault-utilization fault-pin-edges \
  fault-forward-delay fault-ir-layers fault-pair-timing fault-pair-flat

fault-scan-shift:
	@mkdir -p $(FAULTS)
	CHECK_DB=$(CHECK_DB) SCAN_CHAINS=$(SCAN_CHAINS) FAULT_DB=$(FAULTS)/broken_chain.odb \
	  $(CHECK_TCL) checks/faults/broken_chain.tcl > $(FAULTS)/broken_chain.log 2>&1
	$(call expect_fail,scan_shift,checks/scan_shift.sh $(FAULTS)/broken_chain.odb $(SCAN_CHAINS) $(FAULTS)/scan_shift,^CHECK scan_shift 8 9 FAIL$$)

fault-clock-tree:
	@mkdir -p $(FAULTS)
	@$(CHECK_ENV) CHECK_CORNER=ss $(CHECK_TCL) checks/clock_tree.tcl > $(FAULTS)/clock_tree_good.log 2>&1 || true
	$(call expect_fail,clock_tree,$(CHECK_ENV) CHECK_CORNER=ss \
	  LATENCY_LIMIT=$(call figure_less_one,$(FAULTS)/clock_tree_good.log,clock_latency_cfg_clk_ss,1) \
	  $(CHECK_TCL) checks/clock_tree.tcl,^CHECK clock_latency_cfg_clk_ss [0-9.]+ [0-9]+ FAIL$$)

fault-slvt-share:
	@mkdir -p $(FAULTS)
	CHECK_DB=$(CHECK_DB) FAULT_DB=$(FAULTS)/slvt_swap.odb $(CHECK_TCL) checks/faults/slvt_swap.tcl > $(FAULTS)/slvt_swap.log 2>&1
	$(call expect_fail,slvt_share,CHECK_DB=$(FAULTS)/slvt_swap.odb $(CHECK_TCL) checks/slvt_share.tcl,^CHECK slvt_share 26\.[0-9]+ 25\.0 FAIL$$)

fault-outline:
	@mkdir -p $(FAULTS)
	CHECK_DB=$(CHECK_DB) FAULT_DB=$(FAULTS)/taller_die.odb $(CHECK_TCL) checks/faults/taller_die.tcl > $(FAULTS)/taller_die.log 2>&1
	$(call expect_fail,outline,CHECK_DB=$(FAULTS)/taller_die.odb FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_TCL) checks/outline.tcl,^CHECK outline_error_um 0\.540 0\.054 FAIL$$)

fault-utilization:
	@mkdir -p $(FAULTS)
	FLOORPLAN_DB=$(FLOORPLAN_DB) FAULT_DB=$(FAULTS)/smaller_floorplan.odb $(CHECK_TCL) checks/faults/smaller_floorplan.tcl \
	  > $(FAULTS)/smaller_floorplan.log 2>&1
	$(call expect_fail,utilization,CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FAULTS)/smaller_floorplan.odb $(CHECK_TCL) checks/outline.tcl,^CHECK utilization_start [0-9.]+ 56 FAIL$$)

fault-pin-edges:
	@mkdir -p $(FAULTS)
	MOVE_INPUT=$(CHECK_DB) MOVE_OUTPUT=$(FAULTS)/moved_pin.odb $(CHECK_TCL) tests/cases/moved_pin/make_moved_pin.tcl > $(FAULTS)/moved_pin.log 2>&1
	$(call expect_fail,pin_edges,CHECK_DB=$(FAULTS)/moved_pin.odb INTERFACE_DOC=$(INTERFACE_DOC) $(CHECK_TCL) checks/pin_edges.tcl,^CHECK east_tracks 1 0 FAIL$$)

fault-forward-delay:
	@mkdir -p $(FAULTS)
	@$(CHECK_ENV) CHECK_CORNER=ss $(CHECK_TCL) checks/forward_delay.tcl > $(FAULTS)/forward_delay_good.log 2>&1 || true
	$(call expect_fail,forward_delay,$(CHECK_ENV) CHECK_CORNER=ss \
	  FORWARD_LIMIT=$(call figure_less_one,$(FAULTS)/forward_delay_good.log,forward_delay_clk_ss,1) \
	  $(CHECK_TCL) checks/forward_delay.tcl,^CHECK forward_delay_clk_ss [0-9.]+ [0-9]+ FAIL$$)

fault-ir-layers:
	@mkdir -p $(FAULTS)
	@$(CHECK_ENV) CHECK_OUT=$(FAULTS)/ir_good TT_LIBS="$(TT_LIBS)" SIGNOFF_POWER=$(SIGNOFF_POWER) SIGNOFF_CONFIG=$(SIGNOFF) \
	  $(CHECK_TCL) checks/ir_layers.tcl > $(FAULTS)/ir_layers_good.log 2>&1 || true
	$(call expect_fail,ir_layers,$(CHECK_ENV) CHECK_OUT=$(FAULTS)/ir TT_LIBS="$(TT_LIBS)" SIGNOFF_POWER=$(SIGNOFF_POWER) \
	  SIGNOFF_CONFIG=$(SIGNOFF) IR_UPPER_LIMIT=$(call figure_less_one,$(FAULTS)/ir_layers_good.log,ir_upper_VDD,0.001) \
	  $(CHECK_TCL) checks/ir_layers.tcl,^CHECK ir_upper_VDD [0-9.]+ [0-9.]+ FAIL$$)
	# Three times the power: on the grid with straps at the rail ends the total stays under 2%
	# (1.785% on run seventh-pass) and the rails' share fails, so any group's failure is expected
	SIGNOFF_POWER=$(SIGNOFF_POWER) FAULT_POWER=$(FAULTS)/tripled_power.tsv FAULT_FACTOR=3 \
	  $(CHECK_TCL) checks/faults/scaled_power.tcl > $(FAULTS)/tripled_power.log 2>&1
	$(call expect_fail,ir_layers_power,$(CHECK_ENV) CHECK_OUT=$(FAULTS)/ir_power TT_LIBS="$(TT_LIBS)" \
	  SIGNOFF_POWER=$(FAULTS)/tripled_power.tsv SIGNOFF_CONFIG=$(SIGNOFF) \
	  $(CHECK_TCL) checks/ir_layers.tcl,^CHECK ir_[a-z]+_VDD [0-9.]+ [0-9.]+ FAIL$$)
	# Five times the power takes the total over the 2% design budget
	SIGNOFF_POWER=$(SIGNOFF_POWER) FAULT_POWER=$(FAULTS)/fivefold_power.tsv FAULT_FACTOR=5 \
	  $(CHECK_TCL) checks/faults/scaled_power.tcl > $(FAULTS)/fivefold_power.log 2>&1
	$(call expect_fail,ir_layers_total,$(CHECK_ENV) CHECK_OUT=$(FAULTS)/ir_total TT_LIBS="$(TT_LIBS)" \
	  SIGNOFF_POWER=$(FAULTS)/fivefold_power.tsv SIGNOFF_CONFIG=$(SIGNOFF) \
	  $(CHECK_TCL) checks/ir_layers.tcl,^CHECK ir_total_VDD [0-9.]+ 2\.000 FAIL$$)

# With 300 ps of hold uncertainty every copy's worst hold is negative
fault-pair-flat: $(PAIR_VIEWS)/smvd_ss.lib $(PAIR_VIEWS)/smvd.v $(PAIR_VIEWS)/smvd.spef
	$(call expect_fail,pair_flat,$(PAIR_FLAT_ENV) PAIR_WORK=$(FAULTS) PAIR_LIBS="$(call pair_libs,SS)" CHECK_CORNER=ss \
	  PAIR_EXTRA_SDC=checks/faults/hold_uncertainty.sdc $(PAIR_STA) checks/pair_timing.tcl,^CHECK pair_flat_hold_copy_B_ss -[0-9.]+ 0 FAIL$$)

fault-pair-timing: $(PAIR_VIEWS)/smvd_ss.lib $(PAIR_VIEWS)/smvd.lef
	@mkdir -p $(FAULTS)/pair_views $(FAULTS)/pair_no_views
	cp $(PAIR_VIEWS)/smvd_ss.lib $(PAIR_VIEWS)/smvd_ss_early.lib $(PAIR_VIEWS)/smvd.lef $(FAULTS)/pair_views/
	PAIR_VIEWS=$(FAULTS)/pair_views PAIR_SHIFT=300 CHECK_CORNER=ss $(PAIR_STA) checks/faults/pair_early_east.tcl \
	  > $(FAULTS)/pair_early_east.log 2>&1
	$(call expect_fail,pair_timing,CHECK_SDC=$(CHECK_SDC) PAIR_WORK=$(FAULTS) PAIR_VIEWS=$(FAULTS)/pair_views CHECK_CORNER=ss $(PAIR_STA) checks/pair_timing.tcl,^CHECK pair_hold_forward_ss -[0-9.]+ 0 FAIL$$)
	$(call expect_fail,pair_timing_no_views,CHECK_SDC=$(CHECK_SDC) PAIR_WORK=$(FAULTS) PAIR_VIEWS=$(FAULTS)/pair_no_views CHECK_CORNER=ff $(PAIR_STA) checks/pair_timing.tcl,^CHECK pair_views_ff - - FAIL$$)
