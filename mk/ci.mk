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
	test -f build/views/hfc_slice_ss.lib || cp build/views/placed/hfc_slice* build/views/
	$(SIGNOFF) run signoff/hfc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/hfc_top/early-synth
