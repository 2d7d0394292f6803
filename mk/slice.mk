FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

SLICE_CONFIG := $(CURDIR)/flow/hfc_slice/config.mk
SLICE_WORK := $(CURDIR)/build/hfc_slice
# CM_ROWS=n builds a trial slice of another row count in the variant cmN; the base
# variant has the RTL default of rtl/slice/hfc_cm_rows.vh, which the benches and model share.
SLICE_VARIANT := $(if $(CM_ROWS),cm$(CM_ROWS),base)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/hfc_slice/$(SLICE_VARIANT)
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/hfc_slice/$(SLICE_VARIANT)
SLICE_STAMPS := $(SLICE_WORK)/stamps/$(SLICE_VARIANT)
# A variant's views go in a folder of their own, which the top's targets read.
SLICE_VIEWS := $(CURDIR)/build/views$(if $(CM_ROWS),/$(SLICE_VARIANT))
SLICE_PLACED_VIEWS := $(SLICE_VIEWS)/placed
SLICE_GRT_VIEWS := $(SLICE_VIEWS)/grt

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. DFFHQx4
# has no scan twin, and SDF and ICG cells are placed by our own scripts only.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' $(if $(CM_ROWS),CM_ROWS=$(CM_ROWS))

# stage inputs
SLICE_RTL = $(sort $(wildcard rtl/slice/*.v rtl/slice/*.vh)) $(sort $(wildcard rtl/lib/*.v))
SLICE_SDC = constraints/hfc_slice.flow.sdc constraints/hfc_slice.common.sdc constraints/hfc_slice.derate.sdc
SLICE_FLOORPLAN_SCRIPTS = flow/hfc_slice/pins.tcl flow/hfc_slice/macros.tcl flow/hfc_slice/pdn.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/taps.tcl
SLICE_PLACE_SCRIPTS = flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl flow/scripts/derate.tcl

# settings of one stage: the lines of config.mk under the named labels
slice_settings = awk -v want='$(1)' 'BEGIN { split(want, names, "|"); for (i in names) keep["\# " names[i]] = 1; take = 1 } \
	/^\# [a-z ]+$$/ { take = ($$0 in keep) } take' $(SLICE_CONFIG)

# Runs an ORFS stage only when the hash of its inputs, its settings and the stamp of the
# stage before it differs from its own stamp, or its database is missing.
# $(1) stage, $(2) input files, $(3) config.mk labels, $(4) stamp before, $(5) database, $(6) ORFS targets
define slice_stage
	@mkdir -p $(SLICE_STAMPS) $(SLICE_LOGS)
	@hash=$$( { cat $(2) /dev/null; $(call slice_settings,$(3)); echo '$(SLICE_DONT_USE) $(CM_ROWS)'; \
		cat $(if $(4),$(SLICE_STAMPS)/$(4),/dev/null); } | sha256sum | cut -c1-16 ); \
	if [ -f $(SLICE_STAMPS)/$(1) ] && [ "$$(cat $(SLICE_STAMPS)/$(1))" = "$$hash" ] && [ -f $(5) ]; then \
		echo "slice $(1): inputs unchanged, $(5) kept"; \
	else \
		rm -f $(SLICE_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(SLICE_ORFS) $(6); \
		test -f $(5); \
		echo $$hash > $(SLICE_STAMPS)/$(1); \
		echo "slice $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final ci-slice-place slice-views

slice-synth:
	@test -f rtl/slice/hfc_slice.v || { echo "rtl/slice/hfc_slice.v is missing"; exit 1; }
	$(call slice_stage,synth,$(SLICE_RTL) $(SLICE_SDC),synthesis|corners,,$(SLICE_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_SCRIPTS),floorplan,synth,$(SLICE_RESULTS)/2_floorplan.odb,do-floorplan)

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_SCRIPTS),placement,floorplan,$(SLICE_RESULTS)/3_place.odb,do-place)

slice-cts: slice-place
	$(call slice_stage,cts,flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/hfc_slice/clock_finish.tcl $(SLICE_SDC),clock tree,place,$(SLICE_RESULTS)/4_cts.odb,do-cts)

slice-grt: slice-cts
	$(call slice_stage,grt,flow/scripts/derate.tcl flow/hfc_slice/pre_grt.tcl,routing,cts,$(SLICE_RESULTS)/5_1_grt.odb,do-5_1_grt)

slice-route: slice-grt
	$(call slice_stage,route,,routing,grt,$(SLICE_RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final report, then the threshold-voltage ECO on its extraction (flow/scripts/eco_vt.tcl),
# which writes 6_1_fill.odb again, and the final report and GDS of that database.
SLICE_VT_ECO = run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt
slice-final: slice-route
	$(call slice_stage,final,flow/scripts/eco_vt.tcl flow/scripts/slew_violators.tcl flow/scripts/eco_port_skew.tcl scripts/port_registers.tcl,routing|eco,route,$(SLICE_RESULTS)/6_final.gds,do-finish; $(SLICE_ORFS) $(SLICE_VT_ECO); $(SLICE_ORFS) do-6_report do-gds)

# the landing checks: placement, the floorplan targets and the early sign-off run
ci-slice-place: slice-place
	FLOW_CONFIG=$(SLICE_CONFIG) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		-db $(SLICE_RESULTS)/3_place.odb scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_LOGS)/check_floorplan.log
	$(SIGNOFF) run signoff/hfc_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SLICE_WORK)/early

# Abstract and timing views for the top, one corner a session. The top is synthesized
# and placed against the views of the placed slice, whose clock is still ideal, in
# build/views/placed; its clock tree, routing and sign-off use the hand-off views of the
# routed slice in build/views. SLICE_VIEWS_FROM=grt writes views of the globally routed
# slice in build/views/grt, against which make signoff builds the top up to its global
# route while the slice's detailed route runs. All three abstracts are the same file.
SLICE_VIEWS_FROM ?= final
SLICE_VIEWS_STAGE = $(if $(filter place,$(SLICE_VIEWS_FROM)),3_place,$(if $(filter grt,$(SLICE_VIEWS_FROM)),5_1_grt,6_final))
SLICE_VIEWS_DIR = $(if $(filter place,$(SLICE_VIEWS_FROM)),$(SLICE_PLACED_VIEWS),$(if $(filter grt,$(SLICE_VIEWS_FROM)),$(SLICE_GRT_VIEWS),$(SLICE_VIEWS)))
slice_view_run = run RUN_SCRIPT=$(CURDIR)/flow/hfc_slice/views.tcl VIEW_CORNER=$(1) \
	VIEWS_STAGE=$(SLICE_VIEWS_STAGE) VIEWS_DIR=$(SLICE_VIEWS_DIR) RUN_LOG_NAME_STEM=views_$(SLICE_VIEWS_FROM)_$(1)
slice-views: slice-$(SLICE_VIEWS_FROM)
	@mkdir -p $(SLICE_VIEWS_DIR)
	$(call slice_stage,views-$(SLICE_VIEWS_FROM),flow/hfc_slice/views.tcl constraints/hfc_slice.views.sdc constraints/hfc_slice.common.sdc constraints/hfc_slice.derate.sdc,,$(SLICE_VIEWS_FROM),$(SLICE_VIEWS_DIR)/hfc_slice_ff.lib,$(call slice_view_run,slow); $(SLICE_ORFS) $(call slice_view_run,typical); $(SLICE_ORFS) $(call slice_view_run,fast))
ifneq ($(filter final,$(SLICE_VIEWS_FROM)),)
	for suffix in gds v spef sdc; do cp $(SLICE_RESULTS)/6_final.$$suffix $(SLICE_VIEWS_DIR)/hfc_slice.$$suffix; done
endif

# placed timing at one corner and mode, as sign-off reads it
SLICE_TIMING_CORNER ?= slow
SLICE_TIMING_MODE ?= func
.PHONY: slice-timing
slice-timing: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing.tcl TIMING_STAGE=3_place \
		TIMING_CORNER=$(SLICE_TIMING_CORNER) TIMING_MODE=$(SLICE_TIMING_MODE) \
		RUN_LOG_NAME_STEM=timing_3_place_$(SLICE_TIMING_MODE)_$(SLICE_TIMING_CORNER)

# hold work ahead of the clock tree, at the fast corner
.PHONY: slice-hold-work
slice-hold-work: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_work.tcl TIMING_STAGE=3_place \
		TIMING_MODE=func RUN_LOG_NAME_STEM=hold_work_3_place

# outline for 56% from the placed cells, banks and taps, with the top's outline for each height
.PHONY: slice-outline
slice-outline: slice-place
	MACRO_ROWS_HALO_X=$$(awk '$$2 == "MACRO_ROWS_HALO_X" {print $$4}' $(SLICE_CONFIG)) \
	MACRO_ROWS_HALO_Y=$$(awk '$$2 == "MACRO_ROWS_HALO_Y" {print $$4}' $(SLICE_CONFIG)) \
	SLICE_COUNT_MIN_BANKS=$$(awk '$$2 == "SLICE_COUNT_MIN_BANKS" {print $$4}' $(SLICE_CONFIG)) \
		openroad -no_init -no_splash -exit \
		-db $(SLICE_RESULTS)/3_place.odb flow/hfc_slice/outline.tcl

# layout picture of the placed slice, cells coloured by the unit of their registers; a
# variant's picture is named after it
SLICE_PICTURE_NAME = hfc_slice$(if $(CM_ROWS),_$(SLICE_VARIANT))
runs/$(SLICE_PICTURE_NAME)_place.png: $(SLICE_RESULTS)/3_place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_DATABASE=$< PICTURE_BOXES=$(SLICE_WORK)/$(SLICE_VARIANT)_place.boxes \
		openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(SLICE_WORK)/$(SLICE_VARIANT)_place.boxes $@ 600

# density map and each row's registers by place, on the placed slice
.PHONY: slice-density
slice-density: slice-place
	DENSITY_DATABASE=$(SLICE_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/placement_density.tcl \
		| tee $(SLICE_LOGS)/placement_density.log

# layout picture of the routed slice
runs/hfc_slice_route.png: $(SLICE_RESULTS)/6_final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_DATABASE=$< PICTURE_BOXES=$(SLICE_WORK)/route.boxes \
		openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(SLICE_WORK)/route.boxes $@ 600
