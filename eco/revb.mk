# Revision B: the ECO of each level on a copy of its routed revision A database, then the same final
# stage, GDS and views as revision A, each in a build folder of its own.

REVB_SLICE_FROM ?= $(SLICE_BUILD)
REVB_TOP_FROM ?= $(TOP_BUILD)
REVB_SLICE_BUILD ?= build/ksd_slice_revb
REVB_TOP_BUILD ?= build/ksd_top_revb
REVB_THREADS ?= 3
REVB_CPUS ?=
REVB_TASKSET = $(if $(REVB_CPUS),taskset -c $(REVB_CPUS))

REVB_SLICE_ENV = KSD_CONFIG=eco/ksd_slice_revb_config.tcl KSD_BUILD=$(REVB_SLICE_BUILD) KSD_FLOW=flow \
	KSD_RTL="$(SLICE_RTL)" KSD_THREADS=$(REVB_THREADS) TMPDIR=/tmp
REVB_TOP_ENV = KSD_CONFIG=eco/ksd_top_revb_config.tcl KSD_BUILD=$(REVB_TOP_BUILD) KSD_FLOW=flow \
	KSD_SLICE_VIEWS=$(REVB_SLICE_BUILD)/views KSD_SLICE_LEF=$(REVB_SLICE_BUILD)/views/ksd_slice.lef \
	KSD_SLICE_LIB=$(REVB_SLICE_BUILD)/views/ksd_slice_SS.lib KSD_RTL="$(TOP_RTL)" KSD_SLICE_RTL="$(TOP_SLICE_FILES)" \
	KSD_THREADS=$(REVB_THREADS) TMPDIR=/tmp

# An OpenROAD step of a level (1: slice or top) with its log; the log's end is printed when it fails
revb_run = $(REVB_$(1)_ENV) $(3) $(REVB_TASKSET) openroad -no_init -no_splash -threads $(REVB_THREADS) -exit \
	-log $(REVB_$(1)_BUILD)/$(2).log $(4) > /dev/null || { tail -n 20 $(REVB_$(1)_BUILD)/$(2).log; exit 1; }

# GDS of a routed level (1: build folder, 2: design, 3: LEFs, 4: cell and block GDS), as revision A's
revb_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1) && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
		-rd in_files="$(4)" -rd seal_file= -rd out_file=$(1)/6_final_new.gds -rd tech_file=$(1)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(1)/6_final_gds.log; exit 1; }; \
	mv $(1)/6_final_new.gds $(1)/6_final.gds

.PHONY: revb-slice revb-slice-final revb-slice-views revb-top-global revb-top-detail revb-top revb-top-final revb-top-views revb-force

# Each stage runs when the hash of what it reads changes, as revision A's: its .key file holds the
# hashes, with the build folders left out of the names, and is rewritten only when they differ. A stage
# reads revision A through its final key, which follows the content of every stage before it.
REVB_SHARED = eco/revb.mk flow/common/setup.tcl
REVB_SLICE_SHARED = $(REVB_SHARED) eco/ksd_slice_revb_config.tcl flow/ksd_slice/config.tcl
REVB_TOP_SHARED = $(REVB_SHARED) eco/ksd_top_revb_config.tcl flow/ksd_top/config.tcl flow/top.mk

# Slice: the ECO, then the final stage of revision A's flow on its result
REVB_SLICE_ECO = eco/ksd_slice_revb.tcl eco/changes.tcl constraints/ksd_slice_revb.sdc
# REVB_SLICE_REPAIR=1 lets the ECO repair the slice's data cells (eco/ksd_slice_revb.tcl)
REVB_SLICE_REPAIR ?= 0
REVB_SLICE_KEY_6_1_eco = $(REVB_SLICE_SHARED) $(REVB_SLICE_ECO) $(REVB_SLICE_FROM)/6_final.key
REVB_SLICE_KEY_6_route = $(REVB_SLICE_SHARED) eco/detail_route.tcl $(REVB_SLICE_BUILD)/6_1_eco.key
REVB_SLICE_KEY_6_final = $(REVB_SLICE_SHARED) flow/common/final.tcl $(REVB_SLICE_BUILD)/6_route.key
REVB_SLICE_KEY_views = $(REVB_SLICE_SHARED) flow/common/views.tcl flow/common/abstract.tcl \
	$(addprefix constraints/ksd_slice_revb,.sdc _func.sdc _shift.sdc) $(REVB_SLICE_BUILD)/6_final.key

$(REVB_SLICE_BUILD)/%.key: revb-force
	@mkdir -p $(@D)
	@sha256sum $(REVB_SLICE_KEY_$*) | sed 's| $(REVB_SLICE_BUILD)/| |; s| $(REVB_SLICE_FROM)/| start/|' > $@.new
	@$(if $(filter 6_1_eco,$*),echo "REVB_SLICE_REPAIR=$(REVB_SLICE_REPAIR)" >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_SLICE_BUILD)/6_1_eco.key: $(REVB_SLICE_FROM)/6_final.key
$(REVB_SLICE_BUILD)/6_route.key: $(REVB_SLICE_BUILD)/6_1_eco.key
$(REVB_SLICE_BUILD)/6_final.key: $(REVB_SLICE_BUILD)/6_route.key
$(REVB_SLICE_BUILD)/views.key: $(REVB_SLICE_BUILD)/6_final.key

revb-slice: $(REVB_SLICE_BUILD)/6_route.odb
$(REVB_SLICE_BUILD)/6_1_eco.odb: $(REVB_SLICE_BUILD)/6_1_eco.key | $(REVB_SLICE_FROM)/6_final.gds
	mkdir -p $(@D)
	cp $(REVB_SLICE_FROM)/6_final.odb $(@D)/0_start.odb
	cp $(REVB_SLICE_FROM)/6_final.spef $(@D)/0_start.spef
	cp $(REVB_SLICE_FROM)/1_synth.v $(@D)/1_synth.v
	$(call revb_run,SLICE,6_1_eco,KSD_ECO_REPAIR=$(REVB_SLICE_REPAIR),eco/ksd_slice_revb.tcl)

# An ECO that changed no cell leaves nothing to route
$(REVB_SLICE_BUILD)/6_route.odb: $(REVB_SLICE_BUILD)/6_route.key | $(REVB_SLICE_BUILD)/6_1_eco.odb
	if [ -s $(REVB_SLICE_BUILD)/6_1_eco_nets.txt ]; then \
		$(call revb_run,SLICE,6_route_eco,,eco/detail_route.tcl); \
	else \
		cp $(REVB_SLICE_BUILD)/6_1_eco.odb $@; \
	fi

revb-slice-final: $(REVB_SLICE_BUILD)/6_final.gds
$(REVB_SLICE_BUILD)/6_final.gds: $(REVB_SLICE_BUILD)/6_final.key | $(REVB_SLICE_BUILD)/6_route.odb
	$(call revb_run,SLICE,6_final,,flow/common/final.tcl)
	$(call revb_gds,$(REVB_SLICE_BUILD),ksd_slice,$(SLICE_LEFS),$(SLICE_GDS))

REVB_SLICE_VIEWS = $(REVB_SLICE_BUILD)/views
revb-slice-views: $(REVB_SLICE_VIEWS)/ksd_slice.lef
$(REVB_SLICE_VIEWS)/ksd_slice.lef: $(REVB_SLICE_BUILD)/views.key | $(REVB_SLICE_BUILD)/6_final.gds
	mkdir -p $(REVB_SLICE_VIEWS)
	sed '/set_driving_cell/d' constraints/ksd_slice_revb.sdc > $(REVB_SLICE_VIEWS)/ksd_slice_model.sdc
	for corner in $(SLICE_CORNERS); do \
		$(call revb_run,SLICE,views_$$corner,KSD_CORNER=$$corner KSD_VIEW_SDC=$(REVB_SLICE_VIEWS)/ksd_slice_model.sdc,flow/common/views.tcl); \
	done
	cp $(REVB_SLICE_BUILD)/6_final.v $(REVB_SLICE_VIEWS)/ksd_slice.v
	cp $(REVB_SLICE_BUILD)/6_final.spef $(REVB_SLICE_VIEWS)/ksd_slice.spef
	cp $(REVB_SLICE_BUILD)/6_final.gds $(REVB_SLICE_VIEWS)/ksd_slice.gds
	cp constraints/ksd_slice_revb.sdc constraints/ksd_slice_revb_func.sdc constraints/ksd_slice_revb_shift.sdc $(REVB_SLICE_VIEWS)/
	grep '^clock at' $(REVB_SLICE_BUILD)/reports/final_summary.txt > $(REVB_SLICE_VIEWS)/ksd_slice_clock.txt
	$(call revb_run,SLICE,abstract,,flow/common/abstract.tcl)

# Top: the ECO through the global routes of the changed nets, on the revision B slice's views, then two
# routes (flow/ksd_top/eco.tcl). The first routes only the changed nets, on guides from the slices'
# routing copies, with every other net held as it is, clock nets included, so that the clock trees keep
# their wires (revb-top-9, which routed the whole top again, clocked the fill registers up to 44.6 ps
# later). The ECO could time its new long nets only by placement estimates (on run revb-top-9 the fill
# inputs read -189 ps at SS once routed, where the ECO saw +15 ps), so the second runs revision A's fix
# rounds on the first one's routes: repair on their extraction with the clock tree held, and route the
# changed nets alone again. Neither route releases a clock net where a marker names one
# (KSD_FIX_KEEP_CLOCKS=1).
REVB_TOP_ECO = eco/ksd_top_revb.tcl eco/changes.tcl eco/spef_drop_nets.py constraints/ksd_top_revb.sdc \
	flow/ksd_top/flow_constraints.tcl flow/ksd_top/eco.tcl
REVB_TOP_ROUTE = flow/ksd_top/eco.tcl flow/ksd_top/routing_copies.tcl flow/common/detail_route.tcl
REVB_TOP_KEY_6_1_eco = $(REVB_TOP_SHARED) $(REVB_TOP_ECO) $(REVB_TOP_FROM)/6_final.key $(REVB_SLICE_BUILD)/views.key
REVB_TOP_KEY_6_2_route_detail = $(REVB_TOP_SHARED) $(REVB_TOP_ROUTE) $(REVB_TOP_BUILD)/6_1_eco.key
REVB_TOP_KEY_6_route = $(REVB_TOP_SHARED) $(REVB_TOP_ROUTE) flow/ksd_top/flow_constraints.tcl constraints/ksd_top_revb.sdc \
	$(REVB_TOP_BUILD)/6_2_route_detail.key
REVB_TOP_KEY_6_final = $(REVB_TOP_SHARED) flow/common/final.tcl flow/common/macro_pins_gds.py $(REVB_TOP_BUILD)/6_route.key
REVB_TOP_KEY_views = $(REVB_TOP_SHARED) flow/common/views.tcl flow/common/abstract.tcl \
	$(addprefix constraints/ksd_top_revb,.sdc _func.sdc _shift.sdc) $(REVB_TOP_BUILD)/6_final.key

$(REVB_TOP_BUILD)/%.key: revb-force
	@mkdir -p $(@D)
	@sha256sum $(REVB_TOP_KEY_$*) | sed 's| $(REVB_TOP_BUILD)/| |; s| $(REVB_TOP_FROM)/| start/|; s| $(REVB_SLICE_BUILD)/| slice/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_TOP_BUILD)/6_1_eco.key: $(REVB_TOP_FROM)/6_final.key $(REVB_SLICE_BUILD)/views.key
$(REVB_TOP_BUILD)/6_2_route_detail.key: $(REVB_TOP_BUILD)/6_1_eco.key
$(REVB_TOP_BUILD)/6_route.key: $(REVB_TOP_BUILD)/6_2_route_detail.key
$(REVB_TOP_BUILD)/6_final.key: $(REVB_TOP_BUILD)/6_route.key
$(REVB_TOP_BUILD)/views.key: $(REVB_TOP_BUILD)/6_final.key

revb-top-global: $(REVB_TOP_BUILD)/6_1_eco.odb
$(REVB_TOP_BUILD)/6_1_eco.odb: $(REVB_TOP_BUILD)/6_1_eco.key | $(REVB_TOP_FROM)/6_final.gds $(REVB_SLICE_VIEWS)/ksd_slice.lef
	mkdir -p $(@D)
	cp $(REVB_TOP_FROM)/6_final.odb $(@D)/0_start.odb
	cp $(REVB_TOP_FROM)/6_final.spef $(@D)/0_start.spef
	cp $(REVB_TOP_FROM)/1_synth.v $(@D)/1_synth.v
	$(call revb_run,TOP,6_1_eco,,eco/ksd_top_revb.tcl)

# A round of the top's ECO sessions (1: log prefix, 2: steps, 3: settings), on the top's routing threads
revb_top_round = for step in $(2); do \
		$(REVB_TOP_ENV) KSD_THREADS=$(TOP_ROUTE_THREADS) KSD_ECO_STEP=$$step $(3) taskset -c $(TOP_ROUTE_CPUS) \
			openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit -log $(REVB_TOP_BUILD)/$(1)_$$step.log \
			flow/ksd_top/eco.tcl > /dev/null || { tail -n 20 $(REVB_TOP_BUILD)/$(1)_$$step.log; exit 1; }; \
	done

revb-top-detail: $(REVB_TOP_BUILD)/6_2_route_detail.odb
$(REVB_TOP_BUILD)/6_2_route_detail.odb: $(REVB_TOP_BUILD)/6_2_route_detail.key | $(REVB_TOP_BUILD)/6_1_eco.odb
	$(call revb_top_round,6_2_route,changed,KSD_ECO_DB=$(REVB_TOP_BUILD)/6_1_eco.odb \
		KSD_ECO_NETS=$(REVB_TOP_BUILD)/reports/eco_rerouted_nets.txt KSD_ECO_GUIDES=$(REVB_TOP_FROM)/6_route.guide \
		KSD_ECO_OUTPUT=6_2_route_detail KSD_FIX_KEEP_CLOCKS=1)

revb-top: $(REVB_TOP_BUILD)/6_route.odb
$(REVB_TOP_BUILD)/6_route.odb: $(REVB_TOP_BUILD)/6_route.key | $(REVB_TOP_BUILD)/6_2_route_detail.odb
	$(call revb_top_round,6_route_eco,fixes,KSD_FIX_START=6_2_route_detail KSD_FIX_KEEP_CLOCKS=1)

REVB_TOP_LEFS = $(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_LEFS)) $(abspath $(REVB_SLICE_VIEWS)/ksd_slice.lef)
revb-top-final: $(REVB_TOP_BUILD)/6_final.gds
$(REVB_TOP_BUILD)/6_final.gds: $(REVB_TOP_BUILD)/6_final.key | $(REVB_TOP_BUILD)/6_route.odb
	$(call revb_run,TOP,6_final,,flow/common/final.tcl)
	$(call macro_pins_gds,$(REVB_TOP_BUILD)/macro_pins.gds)
	$(call revb_gds,$(REVB_TOP_BUILD),ksd_top,$(REVB_TOP_LEFS),$(SLICE_GDS) $(REVB_SLICE_VIEWS)/ksd_slice.gds $(REVB_TOP_BUILD)/macro_pins.gds)

REVB_TOP_VIEWS = $(REVB_TOP_BUILD)/views
revb-top-views: $(REVB_TOP_VIEWS)/ksd_top.lef
$(REVB_TOP_VIEWS)/ksd_top.lef: $(REVB_TOP_BUILD)/views.key | $(REVB_TOP_BUILD)/6_final.gds
	mkdir -p $(REVB_TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/ksd_top_revb.sdc > $(REVB_TOP_VIEWS)/ksd_top_model.sdc
	for corner in $(SLICE_CORNERS); do \
		$(call revb_run,TOP,views_$$corner,KSD_CORNER=$$corner KSD_VIEW_SDC=$(REVB_TOP_VIEWS)/ksd_top_model.sdc,flow/common/views.tcl); \
	done
	cp $(REVB_TOP_BUILD)/6_final.v $(REVB_TOP_VIEWS)/ksd_top.v
	cp $(REVB_TOP_BUILD)/6_final.spef $(REVB_TOP_VIEWS)/ksd_top.spef
	cp $(REVB_TOP_BUILD)/6_final.gds $(REVB_TOP_VIEWS)/ksd_top.gds
	cp constraints/ksd_top_revb.sdc constraints/ksd_top_revb_func.sdc constraints/ksd_top_revb_shift.sdc $(REVB_TOP_VIEWS)/
	$(call revb_run,TOP,abstract,,flow/common/abstract.tcl)

# Hand-off views of both revisions and levels, each under build/handoff/REVISION/LEVEL. Each mode's SDC
# is written whole, with the shared file that it sources put in its place.
HANDOFF = build/handoff
handoff_sdc = sed -e '/^source constraints\/$(2)$$/{r constraints/$(2)' -e 'd}' constraints/$(1) > $(3)/$(1)
handoff_copy = cp $(addprefix $(1)/$(2),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef) $(3)/ && \
	for mode in func shift; do $(call handoff_sdc,$(2)$(4)_$$mode.sdc,$(2)$(4).sdc,$(3)); done

.PHONY: handoff
handoff: slice-views top-views revb-slice-views revb-top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/a/ksd_slice $(HANDOFF)/a/ksd_top $(HANDOFF)/b/ksd_slice $(HANDOFF)/b/ksd_top
	$(call handoff_copy,$(SLICE_VIEWS),ksd_slice,$(HANDOFF)/a/ksd_slice,)
	$(call handoff_copy,$(TOP_VIEWS),ksd_top,$(HANDOFF)/a/ksd_top,)
	$(call handoff_copy,$(REVB_SLICE_VIEWS),ksd_slice,$(HANDOFF)/b/ksd_slice,_revb)
	$(call handoff_copy,$(REVB_TOP_VIEWS),ksd_top,$(HANDOFF)/b/ksd_top,_revb)
