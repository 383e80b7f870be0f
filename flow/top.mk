# ksd_top flow. Each stage runs when the hash of what it reads changes: its .key file holds the
# hashes, with the build folder left out of the names, and is rewritten only when they differ.
# The same targets run on a stand-in netlist with TOP_BUILD=build/ksd_top_dev TOP_RTL=build/ksd_top_dev/ksd_top_dev.sv.

TOP_BUILD ?= build/ksd_top
TOP_SLICE_VIEWS ?= build/ksd_slice/views
TOP_SLICE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ksd_slice.json"))["files"]))')
TOP_RTL ?= $(filter-out $(TOP_SLICE_FILES) rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# The slice's abstract and Liberty come from the slice flow, which make runs first. TOP_SLICE_PLAN=1 takes
# the planned abstract alone, for the top's synthesis and placement without the slice's back end (CI).
# The planned abstract lives in a folder of its own: the GDS merge reads every LEF beside the top's DEF.
TOP_SLICE_PLAN ?=
TOP_PLAN_LEF = $(TOP_BUILD)/plan/ksd_slice_plan.lef
TOP_SLICE_LEF = $(if $(TOP_SLICE_PLAN),$(TOP_PLAN_LEF),$(TOP_SLICE_VIEWS)/ksd_slice.lef)
TOP_SLICE_LIB = $(if $(TOP_SLICE_PLAN),,$(TOP_SLICE_VIEWS)/ksd_slice_SS.lib)
# Placement times the slices by the slice flow's Liberty once written, else by a model of the placed slice
TOP_MODEL_DIR = $(TOP_BUILD)/slice_model
TOP_PLACE_MODEL = $(if $(TOP_SLICE_LIB),,$(TOP_MODEL_DIR)/ksd_slice_SS.lib)
TOP_ENV = KSD_CONFIG=flow/ksd_top/config.tcl KSD_BUILD=$(TOP_BUILD) KSD_FLOW=flow KSD_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	KSD_SLICE_LEF=$(TOP_SLICE_LEF) KSD_SLICE_LIB=$(TOP_SLICE_LIB) \
	KSD_RTL="$(TOP_RTL)" KSD_SLICE_RTL="$(if $(findstring ksd_top_dev,$(TOP_RTL)),,$(TOP_SLICE_FILES))" TMPDIR=/tmp
# Threads and the cores they run on, pinned so that runs repeat
TOP_THREADS ?= 4
TOP_CPUS ?= 0-3
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_CPUS ?= 0-11
TOP_OPENROAD = $(TOP_ENV) KSD_THREADS=$(TOP_THREADS) taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# An OpenROAD step with its log; the log's end is printed when it fails
top_run = $(TOP_OPENROAD) -log $(TOP_BUILD)/$(1).log $(2) > /dev/null || { tail -n 20 $(TOP_BUILD)/$(1).log; exit 1; }
TOP_SHARED = flow/top.mk flow/ksd_top/config.tcl flow/common/setup.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

TOP_KEY_1_synth = $(TOP_SHARED) flow/ksd_top/synth.tcl flow/ksd_top/scan.tcl design.json $(TOP_RTL)
TOP_KEY_2_floorplan = $(TOP_SHARED) flow/ksd_top/floorplan.tcl $(TOP_BUILD)/1_synth.key
TOP_KEY_3_pdn = $(TOP_SHARED) flow/ksd_top/pdn.tcl $(TOP_BUILD)/2_floorplan.key
TOP_KEY_4_place = $(TOP_SHARED) flow/ksd_top/place.tcl flow/ksd_top/scan_stitch.tcl constraints/ksd_top.sdc $(TOP_PLACE_MODEL) \
	$(TOP_BUILD)/3_pdn.key
TOP_SLICE_CORNER_LIBS = $(if $(TOP_SLICE_PLAN),,$(TOP_SLICE_VIEWS)/ksd_slice_FF.lib $(TOP_SLICE_VIEWS)/ksd_slice_TT.lib)
TOP_BACK_END = $(TOP_SLICE_CORNER_LIBS) flow/ksd_top/flow_constraints.tcl constraints/ksd_top.sdc
TOP_KEY_5_cts = $(TOP_SHARED) $(TOP_BACK_END) flow/ksd_top/cts.tcl flow/ksd_top/clock_leaves.tcl $(TOP_SLICE_VIEWS)/ksd_slice_clock.txt $(TOP_BUILD)/4_place.key
TOP_KEY_6_2_route_detail = $(TOP_SHARED) $(TOP_BACK_END) flow/ksd_top/route.tcl flow/ksd_top/routing_copies.tcl flow/common/detail_route.tcl $(TOP_BUILD)/5_cts.key
TOP_KEY_6_route = $(TOP_SHARED) $(TOP_BACK_END) flow/ksd_top/eco.tcl flow/ksd_top/clock_leaves.tcl flow/ksd_top/routing_copies.tcl flow/common/detail_route.tcl $(TOP_BUILD)/6_2_route_detail.key
TOP_KEY_6_final = $(TOP_SHARED) $(TOP_BACK_END) flow/common/final.tcl flow/common/macro_pins_gds.py $(TOP_BUILD)/6_route.key
TOP_KEY_views = $(TOP_SHARED) $(TOP_BACK_END) flow/common/views.tcl flow/common/abstract.tcl $(TOP_BUILD)/6_final.key

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-final top-views top-ir top-bumps top-check top-check-fails top-early top-image top-force top-slice-model top-timing

top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/%.key: top-force $(TOP_SLICE_LEF)
	@mkdir -p $(@D)
	@sha256sum $(TOP_KEY_$*) | sed 's| $(TOP_BUILD)/| |' > $@.new
	@$(if $(filter 6_route,$*),echo "TOP_ECO=$(TOP_ECO)" >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/2_floorplan.key: $(TOP_BUILD)/1_synth.key
$(TOP_BUILD)/3_pdn.key: $(TOP_BUILD)/2_floorplan.key
$(TOP_BUILD)/4_place.key: $(TOP_BUILD)/3_pdn.key $(TOP_PLACE_MODEL)
$(TOP_BUILD)/5_cts.key: $(TOP_BUILD)/4_place.key $(TOP_SLICE_VIEWS)/ksd_slice_clock.txt
$(TOP_BUILD)/6_2_route_detail.key: $(TOP_BUILD)/5_cts.key
$(TOP_BUILD)/6_route.key: $(TOP_BUILD)/6_2_route_detail.key
$(TOP_BUILD)/6_final.key: $(TOP_BUILD)/6_route.key
$(TOP_BUILD)/views.key: $(TOP_BUILD)/6_final.key

# Planned abstract of the slice
$(TOP_PLAN_LEF): flow/ksd_top/slice_plan_lef.tcl
	@mkdir -p $(@D)
	tclsh $< $@

$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/1_synth.key
	$(TOP_ENV) yosys -q -l $(TOP_BUILD)/1_synth.log -c flow/ksd_top/synth.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/1_scan.log flow/ksd_top/scan.tcl > /dev/null

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.key | $(TOP_BUILD)/1_synth.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/ksd_top/floorplan.tcl > /dev/null

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.key | $(TOP_BUILD)/2_floorplan.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_pdn.log flow/ksd_top/pdn.tcl > /dev/null

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.key | $(TOP_BUILD)/3_pdn.odb
	KSD_MODEL_LIB=$(TOP_PLACE_MODEL) $(TOP_OPENROAD) -log $(TOP_BUILD)/4_place.log flow/ksd_top/place.tcl > /dev/null

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.key | $(TOP_BUILD)/4_place.odb
	$(call top_run,5_cts,flow/ksd_top/cts.tcl)

# Routing in three sessions (see flow/ksd_top/route.tcl), on more threads: detailed routing is most of
# the top's run time
TOP_ROUTE_OPENROAD = $(TOP_ENV) KSD_THREADS=$(TOP_ROUTE_THREADS) taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -no_splash \
	-threads $(TOP_ROUTE_THREADS) -exit
$(TOP_BUILD)/6_2_route_detail.odb: $(TOP_BUILD)/6_2_route_detail.key | $(TOP_BUILD)/5_cts.odb
	for step in repair guides detail; do \
		KSD_ROUTE_STEP=$$step $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/6_route_$$step.log flow/ksd_top/route.tcl > /dev/null \
			|| { tail -n 20 $(TOP_BUILD)/6_route_$$step.log; exit 1; }; \
	done

# Timing ECO on the detailed routes (eco.tcl) in four sessions: clock edits, repair, guides for the
# changed nets, and the detailed router on them. TOP_ECO= (empty) leaves it out (the setting is part of the stage's
# key), and the routed database is then the detailed route's. 6_route.guide holds the guides of the
# routed database, which revision B's ECO keeps for its unchanged nets.
TOP_ECO ?= 1
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.key | $(TOP_BUILD)/6_2_route_detail.odb
	$(if $(TOP_ECO),for step in clocks repair guides detail; do \
		KSD_ECO_STEP=$$step $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/6_route_eco_$$step.log flow/ksd_top/eco.tcl > /dev/null \
			|| { tail -n 20 $(TOP_BUILD)/6_route_eco_$$step.log; exit 1; }; \
	done,cp $(TOP_BUILD)/6_2_route_detail.odb $@ && cp $(TOP_BUILD)/route.guide $(TOP_BUILD)/6_route.guide)

# Final database, DEF, netlist and SPEF, then the GDS: the top's DEF merged with the cells' GDS, the
# slice's own GDS, which holds the memory macros as empty cells, and the macros' pin shapes from their
# LEF, on which the slice's wires and vias land (the slice's own DRC draws them too)
TOP_MACRO_PINS = $(TOP_BUILD)/macro_pins.gds
macro_pins_gds = klayout -zz -r flow/common/macro_pins_gds.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	-rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_64x64.lef)" -rd out_file=$(1) > /dev/null
TOP_GDS = $(SLICE_GDS) $(TOP_SLICE_VIEWS)/ksd_slice.gds $(TOP_MACRO_PINS)
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.key | $(TOP_BUILD)/6_route.odb
	$(call top_run,6_final,flow/common/final.tcl)
	$(call macro_pins_gds,$(TOP_MACRO_PINS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ksd_top -rd in_def=$(TOP_BUILD)/6_final.def \
		-rd in_files="$(TOP_GDS)" -rd seal_file= -rd out_file=$(@:.gds=_new.gds) -rd tech_file=$(TOP_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/6_final_gds.log; exit 1; }
	mv $(@:.gds=_new.gds) $@

# Hand-off views of the top: abstract, Liberty at each corner in a session of its own, netlist, GDS, SPEF, SDC
TOP_VIEWS = $(TOP_BUILD)/views
$(TOP_VIEWS)/ksd_top.lef: $(TOP_BUILD)/views.key | $(TOP_BUILD)/6_final.gds
	mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/ksd_top.sdc > $(TOP_VIEWS)/ksd_top_model.sdc
	for corner in $(SLICE_CORNERS); do \
		KSD_CORNER=$$corner KSD_VIEW_SDC=$(TOP_VIEWS)/ksd_top_model.sdc $(call top_run,views_$$corner,flow/common/views.tcl); \
	done
	cp $(TOP_BUILD)/6_final.v $(TOP_VIEWS)/ksd_top.v
	cp $(TOP_BUILD)/6_final.gds $(TOP_VIEWS)/ksd_top.gds
	cp $(TOP_BUILD)/6_final.spef $(TOP_VIEWS)/ksd_top.spef
	cp constraints/ksd_top.sdc constraints/ksd_top_func.sdc constraints/ksd_top_shift.sdc $(TOP_VIEWS)/
	$(call top_run,abstract,flow/common/abstract.tcl)

top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_route.odb
top-final: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_VIEWS)/ksd_top.lef

# Static drop on the placed top, and the bump feed points for signoff/ksd_top.toml
top-ir: $(TOP_BUILD)/4_place.odb flow/ksd_top/ir.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/ir.log flow/ksd_top/ir.tcl > /dev/null
	cat $(TOP_BUILD)/reports/ir_summary.txt

top-bumps: $(TOP_BUILD)/3_pdn.odb flow/ksd_top/bumps.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/bumps.log flow/ksd_top/bumps.tcl > /dev/null

# Floorplan and scan targets on the placed top
TOP_CHECK_DB ?= $(TOP_BUILD)/4_place.odb
top-check: $(TOP_CHECK_DB)
	KSD_CHECK_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD) -log $(TOP_BUILD)/check_targets.log flow/ksd_top/check_targets.tcl > /dev/null

# The check must fail on a top with one slice turned and one digit pin moved off its slice's front
top-check-fails: $(TOP_CHECK_DB)
	KSD_CHECK_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD) -log $(TOP_BUILD)/spoil.log flow/ksd_top/spoil.tcl > /dev/null
	! KSD_CHECK_DB=$(TOP_BUILD)/spoiled.odb $(TOP_OPENROAD) -log $(TOP_BUILD)/check_spoiled.log flow/ksd_top/check_targets.tcl > /dev/null
	grep -q "is turned" $(TOP_BUILD)/check_spoiled.log
	grep -q "not in front of" $(TOP_BUILD)/check_spoiled.log

top-early: $(TOP_CHECK_DB)
	signoff run signoff/ksd_top.toml --early $(TOP_CHECK_DB)

# Layout picture of the placed top
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef) $(abspath $(TOP_SLICE_LEF))
top-image: $(TOP_BUILD)/4_place.png
$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.odb flow/common/image.py flow/common/write_def.tcl
	KSD_DEF_DB=$< openroad -no_init -no_splash -exit -log $(TOP_BUILD)/4_place_def.log flow/common/write_def.tcl > /dev/null
	klayout -zz -r flow/common/image.py -rd def=$(TOP_BUILD)/4_place.def -rd png=$@ -rd lefs="$(TOP_LEFS)"

# Slice timing model from the slice flow's placed database, for placed timing of the top before the
# slice flow writes its views. The driving cell comes out of the SDC: the model would count it into every arc.
top-slice-model: $(TOP_MODEL_DIR)/ksd_slice_SS.lib
$(TOP_MODEL_DIR)/ksd_slice_SS.lib: build/ksd_slice/4_place.odb constraints/ksd_slice.sdc flow/ksd_top/slice_model.tcl
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/ksd_slice.sdc > $(TOP_MODEL_DIR)/ksd_slice_model.sdc
	KSD_CONFIG=flow/ksd_slice/config.tcl KSD_BUILD=build/ksd_slice KSD_FLOW=flow KSD_SLICE_DB=$< \
	KSD_MODEL_SDC=$(TOP_MODEL_DIR)/ksd_slice_model.sdc KSD_MODEL_LIB=$@ \
	taskset -c 0-3 openroad -no_init -no_splash -threads 4 -exit -log $(TOP_MODEL_DIR)/model.log flow/ksd_top/slice_model.tcl > /dev/null

# Placed timing of the top at SS with the slice's timing model: the flow's modeless SDC and each sign-off mode
TOP_MODES = flow func shift
top-timing: $(TOP_BUILD)/4_place.odb flow/ksd_top/timing.tcl $(TOP_PLACE_MODEL)
	for mode in $(TOP_MODES); do \
		KSD_MODE=$$mode KSD_MODEL_LIB=$(TOP_PLACE_MODEL) $(TOP_OPENROAD) -log $(TOP_BUILD)/timing_$$mode.log flow/ksd_top/timing.tcl > /dev/null || exit 1; \
	done
	cat $(addprefix $(TOP_BUILD)/reports/timing_,$(addsuffix _summary.txt,$(TOP_MODES)))
