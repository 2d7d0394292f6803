# hand-off views and sign-off
.PHONY: views gds signoff own-checks

views: slice-views

# The whole top is built against the routed slice's hand-off views, so that its database
# holds the slice master that sign-off reads (run top-r6 kept the placed slice's,
# read at its floorplan).
TOP_AGAINST_ROUTED = SLICE_PLACED_VIEWS=build/views
gds:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-views SLICE_VIEWS_FROM=final
	$(MAKE) --no-print-directory top-final $(TOP_AGAINST_ROUTED)

# the project's own checks on the routed levels
# The drop analysis reads the activity of the level's sign-off run, so it runs after it.
# Flat timing holds the whole design with parasitics in two sessions (about 15 GB), and
# beside the top's sign-off run (about 23 GB) it left no memory for the hand-off: the
# kernel stopped the sign-off run in the build of 6970db6. It runs after the sign-off run.
SLICE_OWN_CHECKS = four-state four-state-netlist-slice scan-shift-slice build/figures/hfc_slice.rpt
SLICE_AFTER_SIGNOFF = slice-ir
TOP_OWN_CHECKS = four-state-netlist-top scan-shift-top \
	build/figures/hfc_top.rpt build/figures/hfc_top.channels.rpt
TOP_AFTER_SIGNOFF = top-ir flat-timing
OWN_CHECKS = $(SLICE_OWN_CHECKS) $(SLICE_AFTER_SIGNOFF) $(TOP_OWN_CHECKS) $(TOP_AFTER_SIGNOFF)

# Every check of a level runs, whatever the one before gave, and the target fails if any
# failed. The own checks run one after another beside the sign-off run, each into a log of
# its own, then those that read its results, and the logs are printed in order.
# $(1) level, $(2) own checks, $(3) own checks after sign-off, $(4) options of the run
define level_checks
	@mkdir -p build/signoff/checks
	@status=0; \
	( $(SIGNOFF) run signoff/$(1).toml $(4) --record --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
		echo $$? > build/signoff/$(1).rc ) & \
	for check in $(2) wait $(3); do \
		if [ $$check = wait ]; then wait; continue; fi; \
		log=build/signoff/checks/$$(echo $$check | tr / _).log; \
		$(MAKE) --no-print-directory $$check > $$log 2>&1 || { echo "$$check: FAIL" >> $$log; status=1; }; \
	done; \
	cat build/signoff/$(1).log; \
	[ "$$(cat build/signoff/$(1).rc)" = 0 ] || status=1; \
	for check in $(2) $(3); do \
		cat build/signoff/checks/$$(echo $$check | tr / _).log; \
	done; \
	exit $$status
endef

.PHONY: slice-signoff top-signoff
SLICE_SIGNOFF_OPTIONS ?=
slice-signoff:
	$(call level_checks,hfc_slice,$(SLICE_OWN_CHECKS),$(SLICE_AFTER_SIGNOFF),$(SLICE_SIGNOFF_OPTIONS))

top-signoff:
	$(call level_checks,hfc_top,$(TOP_OWN_CHECKS),$(TOP_AFTER_SIGNOFF))

# The slice's detailed route and the top's flow up to its global route run side by
# side: the top is synthesized, placed, given its tree and globally routed against the
# globally routed slice's views in build/views/grt, on TOP_EARLY_THREADS threads. Their
# abstract is the routed slice's (the top's detailed route compares the two files), and
# the top is routed and finished against the routed slice's views. The slice's sign-off
# and own checks follow the top's detailed route and run beside the top's final stage
# and sign-off, the slice's sign-off run on SLICE_LATE_CORES cores: at three rows the
# top's detailed route took 33 GB, and the slice's sign-off run beside it (its gate-level
# builds about 2.5 GB a core) left the machine without memory (runs/build_f265b0e.rst).
# The hand-off views come last.
TOP_EARLY_THREADS ?= 4
SLICE_LATE_CORES ?= 2
TOP_AGAINST_GRT = SLICE_PLACED_VIEWS=build/views/grt TOP_CTS_VIEWS=build/views/grt
signoff:
	$(MAKE) --no-print-directory slice-grt
	$(MAKE) --no-print-directory slice-views SLICE_VIEWS_FROM=grt
	@mkdir -p build/signoff
	@echo "top up to global route: build/signoff/top-grt.log"
	@( $(MAKE) --no-print-directory top-grt $(TOP_AGAINST_GRT) TOP_THREADS=$(TOP_EARLY_THREADS) \
		> build/signoff/top-grt.log 2>&1; echo $$? > build/signoff/top-grt.rc ) & \
	slice=0; \
	{ $(MAKE) --no-print-directory slice-final && \
		$(MAKE) --no-print-directory slice-views SLICE_VIEWS_FROM=final; } || slice=1; \
	wait; \
	cat build/signoff/top-grt.log; \
	[ $$slice = 0 ] || { echo "slice-final: FAIL"; exit 1; }; \
	[ "$$(cat build/signoff/top-grt.rc)" = 0 ] || { echo "top-grt: FAIL"; exit 1; }
	@status=0; top=0; \
	$(MAKE) --no-print-directory top-final $(TOP_AGAINST_GRT) || top=1; \
	echo "slice sign-off and own checks: build/signoff/slice-checks.log"; \
	( $(MAKE) --no-print-directory slice-signoff SLICE_SIGNOFF_OPTIONS="-j $(SLICE_LATE_CORES)" \
		> build/signoff/slice-checks.log 2>&1; echo $$? > build/signoff/slice-checks.rc ) & \
	if [ $$top = 0 ]; then \
		$(MAKE) --no-print-directory top-signoff $(TOP_AGAINST_GRT) || { echo "top-signoff: FAIL"; status=1; }; \
	else echo "top-final: FAIL, the top's sign-off does not run"; status=1; fi; \
	wait; \
	cat build/signoff/slice-checks.log; \
	[ "$$(cat build/signoff/slice-checks.rc)" = 0 ] || { echo "slice-signoff: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory handoff || { echo "handoff: FAIL"; status=1; }; \
	exit $$status

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# utilization, SLVT share and channel widths
.PHONY: routed-figures
routed-figures: build/figures/hfc_slice.rpt build/figures/hfc_top.rpt build/figures/hfc_top.channels.rpt

# The slice's utilization is held on the placed design, after placement repair and
# before the tree, the figure by which its outline was sized; the routed one is reported.
build/figures/hfc_slice.rpt: build/hfc_slice/results/asap7/hfc_slice/base/3_place.odb \
		build/hfc_slice/results/asap7/hfc_slice/base/6_final.odb scripts/routed_figures.tcl scripts/utilization.tcl scripts/slvt_share.tcl
	@mkdir -p $(@D)
	FIGURES_DATABASE=$< FIGURES_UTILIZATION=56 MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08 \
		openroad -no_init -no_splash -exit scripts/routed_figures.tcl > $@.new
	FIGURES_DATABASE=$(word 2,$^) MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08 \
		openroad -no_init -no_splash -exit scripts/routed_figures.tcl >> $@.new
	mv $@.new $@

build/figures/hfc_top.rpt: build/hfc_top/results/asap7/hfc_top/base/6_final.odb scripts/routed_figures.tcl scripts/utilization.tcl scripts/slvt_share.tcl
	@mkdir -p $(@D)
	FIGURES_DATABASE=$< MACRO_ROWS_HALO_X=0 MACRO_ROWS_HALO_Y=0 \
		openroad -no_init -no_splash -exit scripts/routed_figures.tcl > $@.new
	mv $@.new $@

build/figures/hfc_top.channels.rpt: build/hfc_top/results/asap7/hfc_top/base/6_final.odb scripts/channel_widths.tcl
	@mkdir -p $(@D)
	CHANNEL_DATABASE=$< $(TOP_BANDS) openroad -no_init -no_splash -exit scripts/channel_widths.tcl > $@.new
	mv $@.new $@
