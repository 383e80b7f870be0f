# ksd_slice flow from RTL to GDS and the hand-off views. Each stage runs when the hash of what it reads changes:
# its .key file holds that hash and is rewritten only when the hash differs.

SLICE_BUILD ?= build/ksd_slice
SHELL = /bin/bash
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/ksd_slice.json"))["files"] if not f.startswith("rtl/macros/")))')
SLICE_ENV = KSD_CONFIG=flow/ksd_slice/config.tcl KSD_BUILD=$(SLICE_BUILD) KSD_FLOW=flow KSD_RTL="$(SLICE_RTL)" TMPDIR=/tmp
SLICE_THREADS ?= 8
SLICE_CPUS ?=
SLICE_OPENROAD = $(SLICE_ENV) KSD_THREADS=$(SLICE_THREADS) $(if $(SLICE_CPUS),taskset -c $(SLICE_CPUS)) openroad -no_init \
	-no_splash -threads $(SLICE_THREADS) -exit
SLICE_SHARED = flow/ksd_slice/config.tcl flow/common/setup.tcl

# An OpenROAD step with its log; the log's end is printed when it fails
slice_run = $(SLICE_OPENROAD) -log $(SLICE_BUILD)/$(1).log $(2) > /dev/null || { tail -n 20 $(SLICE_BUILD)/$(1).log; exit 1; }

SLICE_KEY_1_synth = $(SLICE_SHARED) flow/common/synth.tcl flow/common/scan.tcl designs/ksd_slice.json $(SLICE_RTL)
SLICE_KEY_2_floorplan = $(SLICE_SHARED) flow/ksd_slice/floorplan.tcl flow/ksd_slice/pins.tcl $(SLICE_BUILD)/1_synth.key
SLICE_KEY_3_pdn = $(SLICE_SHARED) flow/ksd_slice/pdn.tcl $(SLICE_BUILD)/2_floorplan.key
SLICE_KEY_4_1_global_place = $(SLICE_SHARED) flow/common/global_place.tcl flow/common/scan_stitch.tcl \
	flow/ksd_slice/pins.tcl constraints/ksd_slice.sdc $(SLICE_BUILD)/3_pdn.key
SLICE_KEY_4_place = $(SLICE_SHARED) flow/common/place.tcl constraints/ksd_slice.sdc $(SLICE_BUILD)/4_1_global_place.key
SLICE_KEY_5_cts = $(SLICE_SHARED) flow/common/cts.tcl constraints/ksd_slice.sdc $(SLICE_BUILD)/4_place.key
SLICE_KEY_6_route_detail = $(SLICE_SHARED) flow/common/route.tcl constraints/ksd_slice.sdc $(SLICE_BUILD)/5_cts.key
SLICE_KEY_6_route = $(SLICE_SHARED) flow/ksd_slice/eco.tcl flow/common/detail_route.tcl constraints/ksd_slice.sdc \
	$(SLICE_BUILD)/6_route_detail.key
SLICE_KEY_6_final = $(SLICE_SHARED) flow/common/final.tcl constraints/ksd_slice.sdc $(SLICE_BUILD)/6_route.key
SLICE_KEY_views = $(SLICE_SHARED) flow/common/views.tcl flow/common/abstract.tcl constraints/ksd_slice.sdc $(SLICE_BUILD)/6_final.key

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-detail-place slice-cts slice-route slice-final slice-views slice-signoff slice-check slice-check-fails slice-early slice-image slice-timing slice-force

slice-synth: $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/4_1_global_place.odb
slice-detail-place: $(SLICE_BUILD)/4_place.odb
slice-cts: $(SLICE_BUILD)/5_cts.odb
slice-route: $(SLICE_BUILD)/6_route.odb
slice-final: $(SLICE_BUILD)/6_final.gds
slice-views: $(SLICE_BUILD)/views/ksd_slice.lef

$(SLICE_BUILD)/%.key: slice-force
	@mkdir -p $(@D)
	@sha256sum $(SLICE_KEY_$*) | sed 's| $(SLICE_BUILD)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_BUILD)/2_floorplan.key: $(SLICE_BUILD)/1_synth.key
$(SLICE_BUILD)/3_pdn.key: $(SLICE_BUILD)/2_floorplan.key
$(SLICE_BUILD)/4_1_global_place.key: $(SLICE_BUILD)/3_pdn.key
$(SLICE_BUILD)/4_place.key: $(SLICE_BUILD)/4_1_global_place.key
$(SLICE_BUILD)/5_cts.key: $(SLICE_BUILD)/4_place.key
$(SLICE_BUILD)/6_route_detail.key: $(SLICE_BUILD)/5_cts.key
$(SLICE_BUILD)/6_route.key: $(SLICE_BUILD)/6_route_detail.key
$(SLICE_BUILD)/6_final.key: $(SLICE_BUILD)/6_route.key
$(SLICE_BUILD)/views.key: $(SLICE_BUILD)/6_final.key

$(SLICE_BUILD)/1_synth.odb: $(SLICE_BUILD)/1_synth.key
	$(SLICE_ENV) yosys -q -l $(SLICE_BUILD)/1_synth.log -c flow/common/synth.tcl
	$(call slice_run,1_scan,flow/common/scan.tcl)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.key | $(SLICE_BUILD)/1_synth.odb
	$(call slice_run,2_floorplan,flow/ksd_slice/floorplan.tcl)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.key | $(SLICE_BUILD)/2_floorplan.odb
	$(call slice_run,3_pdn,flow/ksd_slice/pdn.tcl)

$(SLICE_BUILD)/4_1_global_place.odb: $(SLICE_BUILD)/4_1_global_place.key | $(SLICE_BUILD)/3_pdn.odb
	$(call slice_run,4_1_global_place,flow/common/global_place.tcl)

$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/4_place.key | $(SLICE_BUILD)/4_1_global_place.odb
	$(call slice_run,4_place,flow/common/place.tcl)

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/5_cts.key | $(SLICE_BUILD)/4_place.odb
	$(call slice_run,5_cts,flow/common/cts.tcl)

# Routing writes 6_route.odb, which becomes the detailed route that the repair stage reads
$(SLICE_BUILD)/6_route_detail.odb: $(SLICE_BUILD)/6_route_detail.key | $(SLICE_BUILD)/5_cts.odb
	$(call slice_run,6_route_detail,flow/common/route.tcl)
	mv $(SLICE_BUILD)/6_route.odb $@

# Repair on the extracted detailed routes (eco.tcl) in four sessions: extraction, repair, the guides
# of the changed nets, and the detailed route of the whole slice
$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/6_route.key | $(SLICE_BUILD)/6_route_detail.odb
	for step in extract repair guides detail; do \
		KSD_ECO_STEP=$$step $(call slice_run,6_route_eco_$$step,flow/ksd_slice/eco.tcl); \
	done

# Final database, DEF, netlist and SPEF, then the GDS: the DEF merged with the cells' GDS by
# KLayout as the platform does. The macros have no GDS and stay empty cells. The technology
# file's LEF paths count from the DEF's folder, or the GDS loses its vias.
SLICE_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.key | $(SLICE_BUILD)/6_route.odb
	$(call slice_run,6_final,flow/common/final.tcl)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ksd_slice -rd in_def=$(SLICE_BUILD)/6_final.def \
		-rd in_files="$(SLICE_GDS)" -rd seal_file= -rd out_file=$(@:.gds=_new.gds) -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(SLICE_BUILD)/6_final_gds.log; exit 1; }
	mv $(@:.gds=_new.gds) $@

# Hand-off views: abstract, Liberty at each corner in a session of its own, netlist and GDS.
# The model is written without the SDC's driving cell, which it would count into every arc.
SLICE_CORNERS = SS TT FF
SLICE_VIEWS = $(SLICE_BUILD)/views
$(SLICE_VIEWS)/ksd_slice.lef: $(SLICE_BUILD)/views.key | $(SLICE_BUILD)/6_final.gds
	mkdir -p $(SLICE_VIEWS)
	sed '/set_driving_cell/d' constraints/ksd_slice.sdc > $(SLICE_VIEWS)/ksd_slice_model.sdc
	for corner in $(SLICE_CORNERS); do \
		KSD_CORNER=$$corner KSD_VIEW_SDC=$(SLICE_VIEWS)/ksd_slice_model.sdc $(call slice_run,views_$$corner,flow/common/views.tcl); \
	done
	cp $(SLICE_BUILD)/6_final.v $(SLICE_VIEWS)/ksd_slice.v
	cp $(SLICE_BUILD)/6_final.spef $(SLICE_VIEWS)/ksd_slice.spef
	cp constraints/ksd_slice.sdc $(SLICE_VIEWS)/
	cp $(SLICE_BUILD)/6_final.gds $(SLICE_VIEWS)/ksd_slice.gds
	$(call slice_run,abstract,flow/common/abstract.tcl)

# Insertion delay of the slice's registers at each corner, for the top's clock tree
$(SLICE_VIEWS)/ksd_slice_clock.txt: $(SLICE_VIEWS)/ksd_slice.lef
	grep '^clock at' $(SLICE_BUILD)/reports/final_summary.txt > $@

# Whole sign-off of the routed slice
slice-signoff: slice-final
	signoff run signoff/ksd_slice.toml -j 8

# Floorplan and scan targets on the placed slice
SLICE_CHECK_DB ?= $(SLICE_BUILD)/4_place.odb
slice-check: $(SLICE_CHECK_DB)
	KSD_CHECK_DB=$(SLICE_CHECK_DB) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/check_targets.log flow/ksd_slice/check_targets.tcl \
		| grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'; exit $${PIPESTATUS[0]}

# The check must fail on a slice with one bank turned by 90 degrees
slice-check-fails: $(SLICE_CHECK_DB)
	KSD_CHECK_DB=$(SLICE_CHECK_DB) $(call slice_run,turned_bank,flow/ksd_slice/turn_bank.tcl)
	! KSD_CHECK_DB=$(SLICE_BUILD)/turned_bank.odb $(SLICE_OPENROAD) -log $(SLICE_BUILD)/check_turned_bank.log flow/ksd_slice/check_targets.tcl > /dev/null
	grep -q "is turned" $(SLICE_BUILD)/check_turned_bank.log

slice-early: $(SLICE_CHECK_DB)
	signoff run signoff/ksd_slice.toml --early $(SLICE_CHECK_DB)

# Layout pictures of the placed and the routed slice
SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef)
slice-image: $(SLICE_BUILD)/4_place.png $(SLICE_BUILD)/6_final.png
$(SLICE_BUILD)/6_final.png: $(SLICE_BUILD)/6_final.gds flow/common/image.py
	klayout -zz -r flow/common/image.py -rd def=$(SLICE_BUILD)/6_final.def -rd png=$@ -rd lefs="$(SLICE_LEFS)"
$(SLICE_BUILD)/4_place.png: $(SLICE_BUILD)/4_place.odb flow/common/image.py flow/common/write_def.tcl
	KSD_DEF_DB=$< openroad -no_init -no_splash -exit -log $(SLICE_BUILD)/4_place_def.log flow/common/write_def.tcl > /dev/null
	klayout -zz -r flow/common/image.py -rd def=$(SLICE_BUILD)/4_place.def -rd png=$@ -rd lefs="$(SLICE_LEFS)"

# Worst paths of the placed slice at SS
slice-timing: $(SLICE_BUILD)/4_place.odb
	KSD_REPORT_DB=$< $(call slice_run,4_place_timing,flow/common/report_timing.tcl)
