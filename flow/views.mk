# smvd: hand-off views of the routed macro and the check of their timing arcs

# Set here, not from the environment: the ECO's sub-make inherits the base's exported values
VIEWS          = $(OUT)/views
VIEW_DB        = $(OUT)/final.odb
VIEW_CONSTRAINTS ?= constraints
VIEW_SDC      ?= $(VIEW_CONSTRAINTS)/func.sdc
VIEW_CORNERS   = ss tt ff
VIEW_MODES     = func shift
VIEW_SPEF      = $(VIEWS)/smvd.spef
VIEW_LIBERTY   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smvd_$(corner).lib)
VIEW_SCRIPTS   = flow/views_liberty.tcl flow/views_constraints.tcl $(VIEW_SDC)
upper_corner   = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

export VIEWS VIEW_DB VIEW_SDC

.PHONY: views check-boundary-arcs check-boundary-arcs-ss check-boundary-arcs-tt check-boundary-arcs-ff \
  fault-boundary-arcs

views: $(VIEWS)/smvd.gds $(VIEWS)/smvd.lef $(VIEWS)/smvd.v $(VIEW_SPEF) $(VIEW_LIBERTY) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/smvd_$(mode).sdc)

# The views follow the final database by content. It is not a prerequisite, since its own rule
# would rebuild the flow in a folder that holds only the final files.
$(OUT)/stamps/views: FORCE
	$(call stamp,$(VIEW_DB) $(OUT)/final.gds $(OUT)/final.v $(OUT)/final.spef,VIEW_DB)

# Layout, netlist and parasitics as the final stage wrote them
# The extraction rules of the kit hold one corner, so one SPEF serves SS, TT and FF.
$(VIEWS)/smvd.gds $(VIEWS)/smvd.v $(VIEWS)/smvd.spef: $(VIEWS)/smvd.%: $(OUT)/stamps/views
	@mkdir -p $(@D)
	cp $(OUT)/final.$* $@

# Abstract with the supply straps as pins
$(VIEWS)/smvd.lef: $(OUT)/stamps/views flow/views.tcl
	@mkdir -p $(@D)
	VIEW_OUTPUT=$@ $(call openroad,views_lef,flow/views.tcl)

# Liberty, late and early, one corner a session
$(VIEW_LIBERTY): $(VIEWS)/smvd_%.lib: $(OUT)/stamps/views $(VIEW_SPEF) $(VIEW_SCRIPTS)
	VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) VIEW_LIBS="$(call corner_libs,$(call upper_corner,$*))" \
	  $(call openroad,views_$*,flow/views_liberty.tcl)

# Constraints of each mode, written out in full
$(VIEWS)/smvd_%.sdc: $(OUT)/stamps/views $(VIEW_SPEF) $(VIEW_CONSTRAINTS)/%.sdc flow/views_sdc.tcl
	VIEW_SDC=$(VIEW_CONSTRAINTS)/$*.sdc VIEW_SPEF=$(VIEW_SPEF) VIEW_OUTPUT=$@ $(call openroad,views_sdc_$*,flow/views_sdc.tcl)

# Boundary arcs
# Each corner's views against the block netlist with its SPEF, measured the same way in sta
CHECK_OUT     ?= build/checks
CHECK_THREADS ?= 2
ARC_OUT        = $(CHECK_OUT)/boundary_arcs
ARC_STA        = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
ARC_ENV        = ARC_NETLIST=$(VIEWS)/smvd.v ARC_SPEF=$(VIEW_SPEF) CHECK_SDC=$(VIEW_SDC)

$(ARC_OUT)/netlist_%.arcs: $(VIEWS)/smvd.v $(VIEW_SPEF) $(VIEW_SDC) checks/boundary_arcs.tcl flow/views_constraints.tcl
	@mkdir -p $(@D)
	$(ARC_ENV) ARC_SOURCE=netlist ARC_CORNER=$* ARC_TABLE=$@ ARC_LIBS="$(call corner_libs,$(call upper_corner,$*))" \
	  $(ARC_STA) checks/boundary_arcs.tcl > $(ARC_OUT)/netlist_$*.log 2>&1 || { tail -20 $(ARC_OUT)/netlist_$*.log; exit 1; }

# Joined to the own checks and their fault inputs of flow/checks.mk
checks: check-boundary-arcs
checks-faults: fault-boundary-arcs

check-boundary-arcs: check-boundary-arcs-ss check-boundary-arcs-tt check-boundary-arcs-ff

check-boundary-arcs-ss check-boundary-arcs-tt check-boundary-arcs-ff: check-boundary-arcs-%: $(ARC_OUT)/netlist_%.arcs $(VIEWS)/smvd_%.lib
	$(call run_check,boundary_arcs_$*,$(ARC_ENV) ARC_SOURCE=view ARC_CORNER=$* ARC_TABLE=$(ARC_OUT)/netlist_$*.arcs \
	  ARC_VIEWS=$(VIEWS) $(ARC_STA) checks/boundary_arcs.tcl)

# A copy of the SS views with one clock-to-output arc 6 ps late must fail
fault-boundary-arcs: $(ARC_OUT)/netlist_ss.arcs $(VIEWS)/smvd_ss.lib
	@mkdir -p $(FAULTS)/boundary_views
	cp $(VIEWS)/smvd_ss.lib $(VIEWS)/smvd_ss_early.lib $(FAULTS)/boundary_views/
	FAULT_VIEW=$(FAULTS)/boundary_views/smvd_ss.lib FAULT_PIN=east_win_valid FAULT_SHIFT=6 \
	  $(ARC_STA) checks/faults/moved_arc.tcl > $(FAULTS)/moved_arc.log 2>&1
	$(call expect_fail,boundary_arcs,$(ARC_ENV) ARC_SOURCE=view ARC_CORNER=ss ARC_TABLE=$(ARC_OUT)/netlist_ss.arcs \
	  ARC_VIEWS=$(FAULTS)/boundary_views $(ARC_STA) checks/boundary_arcs.tcl,^CHECK boundary_output_ss [0-9.]+ 5\.0 FAIL$$)
