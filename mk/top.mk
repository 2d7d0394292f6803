FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= build/hfc_top
SLICE_VIEWS ?= build/views
SLICE_PLACED_VIEWS ?= build/views/placed
# views the top's clock tree and global route are built against: the routed slice's
# unless named. make signoff names the globally routed slice's (build/views/grt), so
# that the top's flow up to global route runs beside the slice's detailed route.
TOP_CTS_VIEWS ?= $(SLICE_VIEWS)
TOP_THREADS ?= $(NUM_CORES)

TOP_RESULTS = $(TOP_WORK)/results/asap7/hfc_top/base
TOP_SUMS = $(TOP_WORK)/sums

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. DFFHQx4
# has no scan twin, and SDF and ICG cells are placed by our own scripts only.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The top is synthesized and placed against the placed slice's views (TOP_FLOW), built
# through its clock tree and global route against TOP_CTS_VIEWS (TOP_FLOW_CTS), and
# routed and finished against the routed slice's (TOP_FLOW_ROUTED).
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hfc_top/config.mk \
	WORK_HOME=$(abspath $(TOP_WORK)) SLICE_VIEWS=$(abspath $(SLICE_PLACED_VIEWS)) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_FLOW_ROUTED = $(TOP_FLOW) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
TOP_FLOW_CTS = $(TOP_FLOW) SLICE_VIEWS=$(abspath $(TOP_CTS_VIEWS))
TOP_OUTLINE = tclsh flow/hfc_top/outline.tcl
TOP_BANDS = TOP_SPINE_HEIGHT=$$($(TOP_OUTLINE) spine $(SLICE_PLACED_VIEWS)/hfc_slice.lef) \
	TOP_MIDDLE_WIDTH=$$($(TOP_OUTLINE) middle $(SLICE_PLACED_VIEWS)/hfc_slice.lef)

# stage inputs and the labels of their settings in config.mk
TOP_INPUTS_synth = $(sort $(wildcard rtl/top/*.v rtl/lib/*.v)) $(wildcard constraints/hfc_top.*.sdc) \
	$(SLICE_PLACED_VIEWS)/hfc_slice_ss.lib $(SLICE_PLACED_VIEWS)/hfc_slice_ff.lib
TOP_INPUTS_floorplan = $(addprefix flow/hfc_top/,outline.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl) \
	flow/scripts/derate.tcl flow/scripts/scan_swap.tcl flow/scripts/taps.tcl $(SLICE_PLACED_VIEWS)/hfc_slice.lef
TOP_INPUTS_place = flow/scripts/derate.tcl flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
	flow/hfc_top/post_gp.tcl flow/hfc_top/port_place.tcl
TOP_INPUTS_cts = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/derate.tcl \
	flow/hfc_top/clock_tree.tcl flow/hfc_top/clock_finish.tcl \
	$(TOP_CTS_VIEWS)/hfc_slice_ss.lib $(TOP_CTS_VIEWS)/hfc_slice_ff.lib \
	$(TOP_CTS_VIEWS)/hfc_slice.lef
TOP_INPUTS_route = flow/scripts/derate.tcl flow/scripts/clock_ndr_off.tcl flow/hfc_top/pre_grt.tcl flow/hfc_top/slice_keepout.tcl flow/hfc_top/grt_repair.tcl \
	flow/hfc_top/final_report.tcl
TOP_LABELS_synth = synthesis|corners
TOP_LABELS_floorplan = floorplan
TOP_LABELS_place = placement
TOP_LABELS_cts = clock tree
TOP_LABELS_route = routing
TOP_INPUTS_eco = flow/scripts/eco_vt.tcl flow/scripts/eco_slew.tcl flow/scripts/slew_violators.tcl flow/scripts/eco_port_skew.tcl scripts/port_registers.tcl
TOP_LABELS_eco = eco

# A stage runs again only when the content of its inputs or settings changed: each sum
# file is rewritten only when the sums differ, so its date moves with the content.
$(TOP_SUMS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); echo '$(TOP_DONT_USE)'; \
		awk -v want='$(TOP_LABELS_$*)' 'BEGIN { split(want, names, "|"); for (i in names) keep["# " names[i]] = 1 } \
			/^# [a-z ]+$$/ { take = ($$0 in keep) } take' flow/hfc_top/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# synthesis
$(TOP_RESULTS)/1_synth.odb: $(TOP_SUMS)/synth.sha256
	$(TOP_FLOW) clean_synth synth

# floorplan, macros, pins and grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SUMS)/floorplan.sha256
	$(TOP_FLOW) do-floorplan

# plain channels between slices
$(TOP_WORK)/channel_widths.rpt: $(TOP_RESULTS)/2_floorplan.odb scripts/channel_widths.tcl
	CHANNEL_DATABASE=$< $(TOP_BANDS) \
		openroad -no_init -exit -threads $(TOP_THREADS) scripts/channel_widths.tcl > $@.new
	mv $@.new $@

# bump map, rewritten only when its content changes
signoff/hfc_top.bumps.toml: $(TOP_RESULTS)/2_floorplan.odb scripts/bumps.tcl
	BUMP_DATABASE=$< BUMP_MAP=$@.new openroad -no_init -exit -threads $(TOP_THREADS) scripts/bumps.tcl
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

# static drop at 1.25 times power on the floorplan
# The report is written on a failing run too, so the target is a mark of a passing one.
$(TOP_WORK)/ir_floorplan/passed: $(TOP_RESULTS)/2_floorplan.odb signoff/hfc_top.bumps.toml scripts/ir_scaled.tcl
	rm -f $@
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/ir_scaled.tcl RUN_LOG_NAME_STEM=ir_floorplan \
		IR_DATABASE=2_floorplan.odb IR_SDC=2_floorplan.sdc BUMP_MAP=$(CURDIR)/signoff/hfc_top.bumps.toml \
		IR_REPORT_DIR=$(abspath $(TOP_WORK))/ir_floorplan
	touch $@

# placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/channel_widths.rpt $(TOP_SUMS)/place.sha256
	$(TOP_FLOW) do-place

# clock tree, routing and GDS
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_SUMS)/cts.sha256
	$(TOP_FLOW_CTS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_SUMS)/route.sha256
	$(TOP_FLOW_CTS) do-5_1_grt

# The database holds the slice master of the abstract it was placed against, and
# routing and sign-off read the routed slice's, so the two abstracts must be the same
# file. flow/hfc_slice/views.tcl writes the abstract from the floorplan alone.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	cmp $(TOP_CTS_VIEWS)/hfc_slice.lef $(SLICE_VIEWS)/hfc_slice.lef || \
		{ echo "$(TOP_CTS_VIEWS)/hfc_slice.lef is not the routed slice's abstract"; exit 1; }
	cmp $(SLICE_PLACED_VIEWS)/hfc_slice.lef $(SLICE_VIEWS)/hfc_slice.lef || \
		{ echo "$(SLICE_PLACED_VIEWS)/hfc_slice.lef is not the routed slice's abstract"; exit 1; }
	$(TOP_FLOW_ROUTED) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report, the threshold-voltage ECO on its extraction (flow/scripts/eco_vt.tcl),
# which writes 6_1_fill.odb, and the final report of that database. Then the slew ECO
# with routing (flow/scripts/eco_slew.tcl): where a cell pin is still within its margin of
# the slew limit, it buffers the net and routes it again; an attempt that stops on pins
# without an access point (DRT-1231) is run again with those pins' nets routed too, three
# attempts at most. After buffers, the final report and the threshold-voltage ECO come
# again (eco_vt_2). Last, the final report and GDS.
TOP_LOGS = $(TOP_WORK)/logs/asap7/hfc_top/base
TOP_RIPUP = $(abspath $(TOP_RESULTS))/eco_slew.ripup
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_SUMS)/eco.sha256
	$(TOP_FLOW_ROUTED) do-finish
	$(TOP_FLOW_ROUTED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt
	$(TOP_FLOW_ROUTED) do-6_report
	rm -f $(TOP_RESULTS)/eco_slew.buffers $(TOP_RIPUP)
	touch $(TOP_RIPUP)
	for attempt in 1 2 3; do \
		$(TOP_FLOW_ROUTED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew_$$attempt \
			ECO_RIPUP_FILE=$(TOP_RIPUP) && break; \
		grep -o 'Pin .* does not have access point' $(TOP_LOGS)/eco_slew_$$attempt.log \
			| sed 's/^Pin //; s/ does not have access point$$//' > $(TOP_RIPUP).new; \
		[ -s $(TOP_RIPUP).new ] || { echo "eco_slew: attempt $$attempt failed, not on pin access"; exit 1; }; \
		[ $$attempt != 3 ] || { echo "eco_slew: three attempts failed on pin access"; exit 1; }; \
		echo "eco_slew: attempt $$attempt stopped on pins without access: $$(cat $(TOP_RIPUP).new)"; \
		cat $(TOP_RIPUP).new >> $(TOP_RIPUP); \
	done
	test -s $(TOP_RESULTS)/eco_slew.buffers
	if [ "$$(cat $(TOP_RESULTS)/eco_slew.buffers)" != 0 ]; then \
		$(TOP_FLOW_ROUTED) do-6_report && \
		$(TOP_FLOW_ROUTED) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_2 && \
		$(TOP_FLOW_ROUTED) do-6_report do-gds; \
	else $(TOP_FLOW_ROUTED) do-gds; fi

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# The channel check must reject a floorplan whose north slices sit 12 um too far up.
$(TOP_WORK)/channel_widths_rejects.rpt: $(TOP_RESULTS)/2_floorplan.odb scripts/channel_widths.tcl \
		tests/cases/channel_widths_wide_spine.tcl
	CHANNEL_DATABASE=$< BAD_DATABASE=$(TOP_WORK)/wide_spine.odb \
		openroad -no_init -exit tests/cases/channel_widths_wide_spine.tcl
	if CHANNEL_DATABASE=$(TOP_WORK)/wide_spine.odb $(TOP_BANDS) \
		openroad -no_init -exit scripts/channel_widths.tcl > $@.new 2>&1; then \
		echo "channel_widths.tcl passed a floorplan with a 12 um plain channel"; exit 1; fi
	grep -q "spine .* 12.000  FAIL" $@.new
	mv $@.new $@

.PHONY: top-synth top-floorplan top-bumps top-ir-floorplan top-place top-channel-test
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/channel_widths.rpt
top-bumps: signoff/hfc_top.bumps.toml
top-ir-floorplan: $(TOP_WORK)/ir_floorplan/passed
top-place: $(TOP_RESULTS)/3_place.odb
top-channel-test: $(TOP_WORK)/channel_widths_rejects.rpt

# timing of one stage (placement unless TOP_TIMING_STAGE names another, which is timed
# against TOP_CTS_VIEWS) at one corner and mode, as sign-off reads it, and the SRAM
# hold work
TOP_TIMING_CORNER ?= slow
TOP_TIMING_MODE ?= func
TOP_TIMING_STAGE ?= 3_place
.PHONY: top-timing top-hold-work
top-timing: $(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb
	$(if $(filter 3_place,$(TOP_TIMING_STAGE)),$(TOP_FLOW),$(TOP_FLOW_CTS)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing.tcl TIMING_STAGE=$(TOP_TIMING_STAGE) \
		TIMING_CORNER=$(TOP_TIMING_CORNER) TIMING_MODE=$(TOP_TIMING_MODE) \
		RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_STAGE)_$(TOP_TIMING_MODE)_$(TOP_TIMING_CORNER)

top-hold-work: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_work.tcl TIMING_STAGE=3_place \
		TIMING_MODE=func RUN_LOG_NAME_STEM=hold_work_3_place

# constraints and taps against the limits, on the placed database
SIGNOFF ?= signoff
.PHONY: top-early
top-early: $(TOP_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/hfc_top.toml --early $< --out $(TOP_WORK)/early

# layout picture of the placed top
runs/hfc_top_place.png: $(TOP_RESULTS)/3_place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_DATABASE=$< PICTURE_BOXES=$(TOP_WORK)/place.boxes \
		openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_WORK)/place.boxes $@ 800

# Congestion map of the clock-tree database under the global route's own settings; the
# route may end congested here, so the map shows where overflow stays.
$(TOP_WORK)/congestion/cts.txt: $(TOP_RESULTS)/4_cts.odb flow/hfc_top/pre_grt.tcl flow/scripts/clock_ndr_off.tcl \
		scripts/congestion_map.tcl scripts/congestion_summary.py
	@mkdir -p $(@D)
	rm -f $(@D)/cts.rpt
	$(TOP_FLOW_ROUTED) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_cts \
		CONGESTION_DATABASE=4_cts.odb CONGESTION_SDC=4_cts.sdc CONGESTION_ITERATIONS=10 \
		CONGESTION_ADJUST_TCL=$(CURDIR)/flow/hfc_top/pre_grt.tcl CONGESTION_REPORT=$(abspath $(@D))/cts.rpt
	python3 scripts/congestion_summary.py $(TOP_WORK)/logs/asap7/hfc_top/base/congestion_cts.log $(@D)/cts.rpt > $@.new
	mv $@.new $@

.PHONY: top-congestion
top-congestion: $(TOP_WORK)/congestion/cts.txt

# layout picture of the routed top
runs/hfc_top_route.png: $(TOP_RESULTS)/6_final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_DATABASE=$< PICTURE_BOXES=$(TOP_WORK)/route.boxes \
		openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_WORK)/route.boxes $@ 800
