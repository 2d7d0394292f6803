# checks run on every landing
.PHONY: ci ci-function ci-top-early
ci: cases-check ci-function four-state ci-slice-place ci-top-early

ci-function:
	$(SIGNOFF) run signoff/hfc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# The top is not placed in CI: its constraints are judged on the synthesized netlist. A
# clean checkout has no routed slice views, so the early run reads the placed slice's.
ci-top-early:
	$(MAKE) --no-print-directory slice-views SLICE_VIEWS_FROM=place
	$(MAKE) --no-print-directory top-synth
	test -f $(SLICE_VIEWS)/hfc_slice_ss.lib || cp $(SLICE_PLACED_VIEWS)/hfc_slice* $(SLICE_VIEWS)/
	$(SIGNOFF) run signoff/hfc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=$(SLICE_VIEWS) \
		--out build/hfc_top/early-synth$(if $(CM_ROWS),-$(TOP_VARIANT))
