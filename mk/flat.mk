FLAT_DIR ?= build/flat
FLAT_TOP_RESULTS = build/hfc_top/results/asap7/hfc_top/base
TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
SLICE_NETLIST ?= build/views/hfc_slice.v
TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
SLICE_SPEF ?= build/views/hfc_slice.spef
NO_SPEF ?= 0
UNANNOTATED_ACCEPTED ?=

FLAT_INPUTS = FLAT_DIR=$(FLAT_DIR) TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	TOP_SPEF=$(TOP_SPEF) SLICE_SPEF=$(SLICE_SPEF) NO_SPEF=$(NO_SPEF) \
	UNANNOTATED_ACCEPTED='$(UNANNOTATED_ACCEPTED)'
FLAT_RUNS = ss-func ss-shift ff-func ff-shift

# flat timing of the top with its four slices, one sta session per corner and mode
# Each session holds the whole flat design with parasitics, so no more than two run at once.
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt $(FLAT_DIR)/*.summary
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix flat-timing-,$(FLAT_RUNS)) > $(FLAT_DIR)/runs.log 2>&1 || status=1; \
	for run in $(subst -,_,$(FLAT_RUNS)); do \
		cat $(FLAT_DIR)/$$run.summary 2>/dev/null || echo "flat $${run/_/ }: FAIL (no result)"; \
	done > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	if grep -qv ' PASS$$' $(FLAT_DIR)/summary.txt; then status=1; fi; \
	exit $$status

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(FLAT_INPUTS) scripts/flat_timing.sh $(subst -, ,$*)

# Each bad input must end the run with a failure that names it: a missing file, a
# SPEF of the wrong level, a slice SPEF cut short, a top netlist read as the slice, a
# slice netlist whose clock port reaches no cell and a top netlist without its SRAMs.
FLAT_REJECTS = $(FLAT_DIR)/rejects
.PHONY: flat-timing-rejects
flat-timing-rejects:
	@mkdir -p $(FLAT_REJECTS)
	@for file in $(TOP_NETLIST) $(SLICE_NETLIST) $(TOP_SPEF) $(SLICE_SPEF); do \
		test -f $$file || { echo "flat-timing-rejects: $$file is missing"; exit 1; }; \
	done
	awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' $(SLICE_SPEF) > $(FLAT_REJECTS)/slice_short.spef
	sed 's/(clk)/(clk_open)/g' $(SLICE_NETLIST) > $(FLAT_REJECTS)/slice_open_clock.v
	awk '/^ *fakeram7_/ { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' $(TOP_NETLIST) \
		> $(FLAT_REJECTS)/top_no_sram.v
	@set -e; \
	reject() { \
		name=$$1 expected=$$2; shift 2; \
		if env $(FLAT_INPUTS) FLAT_DIR=$(FLAT_REJECTS)/$$name "$$@" scripts/flat_timing.sh ss func; then \
			echo "flat-timing-rejects: $$name passed"; exit 1; \
		fi; \
		grep -q "FAIL.*$$expected" $(FLAT_REJECTS)/$$name/ss_func.summary || \
			{ echo "flat-timing-rejects: $$name failed without '$$expected'"; exit 1; }; \
		echo "flat-timing-rejects: $$name rejected"; \
	}; \
	reject missing_spef "missing $(FLAT_REJECTS)/none.spef" TOP_SPEF=$(FLAT_REJECTS)/none.spef; \
	reject wrong_spef "SPEF of 'hfc_slice', not of hfc_top" TOP_SPEF=$(SLICE_SPEF); \
	reject short_spef "drivers unannotated" SLICE_SPEF=$(FLAT_REJECTS)/slice_short.spef; \
	reject no_slice "black box" SLICE_NETLIST=$(TOP_NETLIST); \
	reject open_clock "no clock load inside u_slice0" SLICE_NETLIST=$(FLAT_REJECTS)/slice_open_clock.v NO_SPEF=1; \
	reject no_sram "no SRAM macro in the top" TOP_NETLIST=$(FLAT_REJECTS)/top_no_sram.v NO_SPEF=1
