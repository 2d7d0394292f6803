FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
HANDOFF_BUILD ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= $(NUM_CORES)

HANDOFF_SLICE = $(HANDOFF_BUILD)/hfc_slice/results/asap7/hfc_slice/base/6_final
HANDOFF_TOP = $(HANDOFF_BUILD)/hfc_top/results/asap7/hfc_top/base/6_final
HANDOFF_VIEWS = $(HANDOFF_BUILD)/views

HANDOFF_INPUTS = $(foreach suffix,odb gds v spef,$(HANDOFF_SLICE).$(suffix) $(HANDOFF_TOP).$(suffix)) \
	$(foreach suffix,.gds .v .lef _ss.lib _tt.lib _ff.lib,$(HANDOFF_VIEWS)/hfc_slice$(suffix))
HANDOFF_FILES = $(foreach level,hfc_slice hfc_top,$(foreach suffix,.gds .lef .v .spef .func.sdc .shift.sdc,$(level)/$(level)$(suffix))) \
	hfc_slice/hfc_slice_ss.lib hfc_slice/hfc_slice_tt.lib hfc_slice/hfc_slice_ff.lib \
	hfc_top/hfc_top_ss.lib hfc_top/hfc_top_ff.lib hfc_top/hfc_top_ss.clocks hfc_top/hfc_top_ff.clocks

# One openroad session through the flow's make run, with the level's corners and its
# Liberty, including the slice views of the same build at the top. Logs stay in the
# hand-off folder. $(1) level, $(2) script, $(3) log name, $(4) more variables
handoff_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_OUT))/work/$(1) NUM_CORES=$(HANDOFF_THREADS) \
	SLICE_VIEWS=$(abspath $(HANDOFF_VIEWS)) run RUN_SCRIPT=$(CURDIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3) \
	HANDOFF_DATABASE=$(abspath $(if $(filter hfc_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_SLICE))).odb \
	HANDOFF_SPEF=$(abspath $(if $(filter hfc_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_SLICE))).spef $(4)

# $(1) level, $(2) mode
handoff_sdc = $(call handoff_run,$(1),handoff_sdc.tcl,sdc_$(2),HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1).$(2).sdc \
	HANDOFF_SDC=$(abspath $(HANDOFF_OUT))/$(1)/$(1).$(2).sdc)

# The database's earliest and latest clock arrival at the top's sinks, from a session of
# its own, against the model in a plain OpenSTA session. $(1) corner, $(2) suffix
handoff_clock_check = $(call handoff_run,hfc_top,clock_sinks.tcl,sinks_$(1),MODEL_CORNER=$(1) \
	SINKS_OUT=$(abspath $(HANDOFF_OUT))/work/hfc_top/clock_sinks_$(1).txt); \
	$(call handoff_model_check,$(HANDOFF_OUT)/hfc_top/hfc_top_$(2).lib,$(HANDOFF_OUT)/work/hfc_top/clock_sinks_$(1).txt,$(HANDOFF_OUT)/work/hfc_top/clock_model_$(2).log)

# $(1) model, $(2) database arrivals, $(3) log
handoff_model_check = CHECK_MODEL=$(1) CHECK_SINKS=$(2) CHECK_DIR=$(dir $(3)) \
	sta -no_splash -exit $(CURDIR)/scripts/check_clock_model.tcl 2>&1 | tee $(3)

# The hand-off netlist with its SPEF in a plain OpenSTA session, on the platform's SS
# Liberty and the hand-off's slice model. $(1) level, $(2) SPEF, $(3) log
handoff_annotation = libs=$$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_OUT))/work/$(1) SLICE_VIEWS=$(abspath $(HANDOFF_OUT))/hfc_slice print-SLOW_LIB_FILES \
	| sed -n 's/^SLOW_LIB_FILES: //p'); \
	[ -n "$$libs" ] || { echo "handoff: no Liberty files for $(1)"; exit 1; }; \
	CHECK_LIBS="$$libs" CHECK_DESIGN=$(1) CHECK_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v CHECK_SPEF=$(2) \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit $(CURDIR)/scripts/check_annotation.tcl 2>&1 | grep -v STA-1212 | tee $(3)

# The slice's abstract and timing models are the views that the top's flow and sign-off
# read, so they must come from the same routed slice as its GDS and netlist.
.PHONY: handoff
handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
		[ -s $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing
	@cmp -s $(HANDOFF_VIEWS)/hfc_slice.v $(HANDOFF_SLICE).v && cmp -s $(HANDOFF_VIEWS)/hfc_slice.gds $(HANDOFF_SLICE).gds \
		|| { echo "handoff: $(HANDOFF_VIEWS) holds the views of another slice database (make slice-views)"; exit 1; }
	rm -rf $(HANDOFF_OUT)/hfc_slice $(HANDOFF_OUT)/hfc_top $(HANDOFF_OUT)/MANIFEST
	mkdir -p $(HANDOFF_OUT)/hfc_slice $(HANDOFF_OUT)/hfc_top

	for suffix in gds v spef; do \
		cp $(HANDOFF_SLICE).$$suffix $(HANDOFF_OUT)/hfc_slice/hfc_slice.$$suffix; \
		cp $(HANDOFF_TOP).$$suffix $(HANDOFF_OUT)/hfc_top/hfc_top.$$suffix; \
	done
	cp $(foreach suffix,.lef _ss.lib _tt.lib _ff.lib,$(HANDOFF_VIEWS)/hfc_slice$(suffix)) $(HANDOFF_OUT)/hfc_slice/

	$(call handoff_sdc,hfc_slice,func)
	$(call handoff_sdc,hfc_slice,shift)
	$(call handoff_sdc,hfc_top,func)
	$(call handoff_sdc,hfc_top,shift)

	$(call handoff_run,hfc_top,top_timing_model.tcl,model_slow,MODEL_CORNER=slow HANDOFF_DIR=$(abspath $(HANDOFF_OUT))/hfc_top)
	$(call handoff_run,hfc_top,top_timing_model.tcl,model_fast,MODEL_CORNER=fast HANDOFF_DIR=$(abspath $(HANDOFF_OUT))/hfc_top)

	$(call handoff_clock_check,slow,ss)
	$(call handoff_clock_check,fast,ff)
	$(call handoff_annotation,hfc_slice,$(HANDOFF_OUT)/hfc_slice/hfc_slice.spef,$(HANDOFF_OUT)/work/hfc_slice/annotation.log)
	$(call handoff_annotation,hfc_top,$(HANDOFF_OUT)/hfc_top/hfc_top.spef,$(HANDOFF_OUT)/work/hfc_top/annotation.log)

	bash scripts/handoff_manifest.sh $(HANDOFF_OUT) $(HANDOFF_BUILD) $(HANDOFF_FILES) > $(HANDOFF_OUT)/MANIFEST.new
	mv $(HANDOFF_OUT)/MANIFEST.new $(HANDOFF_OUT)/MANIFEST
	@echo "handoff: $(HANDOFF_OUT)/MANIFEST"

# The manifest must refuse a hand-off folder that lacks one of its files.
.PHONY: handoff-rejects
handoff-rejects:
	@test -s $(HANDOFF_OUT)/MANIFEST || { echo "handoff-rejects: run make handoff first"; exit 1; }
	if bash scripts/handoff_manifest.sh $(HANDOFF_OUT) $(HANDOFF_BUILD) $(HANDOFF_FILES) hfc_top/hfc_top_tt.lib \
		> $(HANDOFF_OUT)/rejects.log 2>&1; then \
		echo "handoff_manifest.sh passed a folder without hfc_top/hfc_top_tt.lib"; exit 1; fi
	grep -q 'hfc_top_tt.lib is missing' $(HANDOFF_OUT)/rejects.log
	@echo "handoff_manifest.sh rejects a folder with a missing file"

	mkdir -p $(HANDOFF_OUT)/work/rejects
	if $(call handoff_model_check,$(HANDOFF_OUT)/hfc_top/hfc_top_ss.lib,$(HANDOFF_OUT)/work/hfc_top/clock_sinks_fast.txt,$(HANDOFF_OUT)/work/rejects/clock_model.log); then \
		echo "check_clock_model.tcl passed the SS model against the FF database"; exit 1; fi
	grep -q '^check_clock_model: FAIL' $(HANDOFF_OUT)/work/rejects/clock_model.log
	@echo "check_clock_model.tcl rejects a model of the other corner"

	awk '/^\*D_NET/ && !done { skip = 1; print "handoff-rejects: without net " $$2 > "/dev/stderr" } \
		skip { if (/^\*END/) { skip = 0; done = 1 }; next } { print }' \
		$(HANDOFF_OUT)/hfc_top/hfc_top.spef > $(HANDOFF_OUT)/work/rejects/hfc_top.spef
	if $(call handoff_annotation,hfc_top,$(HANDOFF_OUT)/work/rejects/hfc_top.spef,$(HANDOFF_OUT)/work/rejects/annotation.log); then \
		echo "check_annotation.tcl passed a SPEF without one of its nets"; exit 1; fi
	grep -q '^  not allowed: ' $(HANDOFF_OUT)/work/rejects/annotation.log
	@echo "check_annotation.tcl rejects a SPEF without one of its nets"

# drop maps of the analysis at 1.25 times peak power, from the reports of make slice-ir
# and make top-ir and the die of the same build
IR_MAP_SOURCE ?= build/ir
IR_MAP_BUILD ?= build
.PHONY: ir-maps
ir-maps:
	for level in hfc_slice hfc_top; do \
		limit=$$(awk -F '= *' '$$1 ~ /^ir_drop_pct/ { print $$2 * 1.25 }' signoff/$$level.limits.toml); \
		[ -n "$$limit" ] || { echo "ir-maps: no ir_drop_pct in signoff/$$level.limits.toml"; exit 1; }; \
		$(PYTHON_EXE) scripts/ir_map.py $(IR_MAP_SOURCE)/$$level $$level \
			$(IR_MAP_BUILD)/$$level/results/asap7/$$level/base/6_final.def $$limit runs/$${level}_ir_map.png 800; \
	done
