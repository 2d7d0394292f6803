FLOW_HOME ?= /opt/orfs/flow
IR_WORK := build/ir
IR_THREADS ?= 4
IR_STAGE ?= 6_final
IR_PERIOD_NS = 0.84

# workload run with the input ports of the top and of u_slice0 dumped
IR_BENCH_SOURCES = tb/hfc_port_dump.vlt tb/hfc_tb.sv tb/hfc_port_dump.v $(sort $(wildcard rtl/lib/*.v)) \
	$(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard tb/models/*.v))

# A failing bench gives no activity that can be trusted, so its pass line is required.
$(IR_WORK)/activity/ports.vcd: $(IR_BENCH_SOURCES) rtl/slice/hfc_cm_rows.vh $(wildcard tests/cases/workload_*.hex) tests/cases/forest.hex
	@mkdir -p $(@D)
	rm -f $@
	verilator --binary --timing -j $(IR_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --trace-vcd -Irtl/slice \
		-DHFC_PORT_DUMP='"$@"' -CFLAGS -O1 --Mdir $(@D)/obj -o workload $(IR_BENCH_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }
	timeout 1200 $(@D)/obj/workload +test=workload +seed=1 > $(@D)/workload.log 2>&1 || true
	grep -q '^BENCH PASS' $(@D)/workload.log || { tail -20 $(@D)/workload.log; echo "workload run failed"; exit 1; }
	test -s $@

# per-port activity and duty over the playback window
$(IR_WORK)/hfc_slice/activity.tcl: $(IR_WORK)/activity/ports.vcd scripts/port_activity.tcl
	@mkdir -p $(@D)
	tclsh scripts/port_activity.tcl $< hfc_tb.dut.u_slice0 $(IR_PERIOD_NS) "clk" hfc_tb.timestamp_free $@

$(IR_WORK)/hfc_top/activity.tcl: $(IR_WORK)/activity/ports.vcd scripts/port_activity.tcl
	@mkdir -p $(@D)
	tclsh scripts/port_activity.tcl $< hfc_tb.dut $(IR_PERIOD_NS) "clk pclk" hfc_tb.timestamp_free $@

# Static drop at 1.25 times peak power on the routed database, or on the placed one with
# IR_STAGE=3_place. The databases are read, never built, here. On the routed database the
# level's sign-off run in build/signoff gives the simulated activity, so it runs first.
# $(1) level, $(2) more variables for the script
ir_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(IR_WORK))/$(1)/flow NUM_CORES=$(IR_THREADS) run \
	RUN_SCRIPT=$(CURDIR)/scripts/ir_routed.tcl RUN_LOG_NAME_STEM=ir_$(IR_STAGE) \
	IR_DATABASE=$(CURDIR)/build/$(1)/results/asap7/$(1)/base/$(IR_STAGE).odb \
	IR_SPEF=$(if $(filter 6_final,$(IR_STAGE)),$(CURDIR)/build/$(1)/results/asap7/$(1)/base/6_final.spef) \
	IR_SIGNOFF=$(if $(filter 6_final,$(IR_STAGE)),$(CURDIR)/build/signoff/$(1)) \
	IR_SDC=$(CURDIR)/constraints/$(1).func.sdc IR_ACTIVITY=$(abspath $(IR_WORK))/$(1)/activity.tcl \
	IR_LIMITS=$(CURDIR)/signoff/$(1).limits.toml IR_CONFIG=$(CURDIR)/signoff/$(1).toml \
	IR_REPORT_DIR=$(abspath $(IR_WORK))/$(1) $(2)

IR_TOP_VARIABLES = BUMP_MAP=$(CURDIR)/signoff/hfc_top.bumps.toml \
	IR_SLICE_REPORT=$(abspath $(IR_WORK))/hfc_slice/ir_routed.rpt \
	IR_SLICE_SIGNOFF=$(if $(filter 6_final,$(IR_STAGE)),$(CURDIR)/build/signoff/hfc_slice)

.PHONY: slice-ir top-ir ir-rejects
slice-ir: $(IR_WORK)/hfc_slice/activity.tcl
	$(call ir_run,hfc_slice)

# The top reads the slice's power from the slice's own report, so slice-ir runs first.
top-ir: $(IR_WORK)/hfc_top/activity.tcl
	$(call ir_run,hfc_top,$(IR_TOP_VARIABLES))

# The script must refuse a bump map without VSS points, and a sign-off run of another
# database (the slice's report.json with its database sum zeroed).
IR_ZERO_SUM = 0000000000000000000000000000000000000000000000000000000000000000
ir-rejects: $(IR_WORK)/hfc_top/activity.tcl $(IR_WORK)/hfc_slice/activity.tcl
	@mkdir -p $(IR_WORK)/rejects/signoff
	if $(call ir_run,hfc_top,$(IR_TOP_VARIABLES) BUMP_MAP=$(CURDIR)/tests/cases/ir_bumps_no_vss.toml \
		IR_REPORT_DIR=$(abspath $(IR_WORK))/rejects RUN_LOG_NAME_STEM=ir_rejects_no_vss) > $(IR_WORK)/rejects/no_vss.log 2>&1; then \
		echo "ir_routed.tcl passed a bump map without VSS points"; exit 1; fi
	grep -q 'no supply point for VSS' $(IR_WORK)/rejects/no_vss.log
	@echo "ir_routed.tcl rejects a bump map without VSS points"
	sed -E 's/(6_final\.odb": ")[0-9a-f]{64}/\1$(IR_ZERO_SUM)/' build/signoff/hfc_slice/report.json \
		> $(IR_WORK)/rejects/signoff/report.json
	if $(call ir_run,hfc_slice,IR_SIGNOFF=$(abspath $(IR_WORK))/rejects/signoff \
		IR_REPORT_DIR=$(abspath $(IR_WORK))/rejects RUN_LOG_NAME_STEM=ir_rejects_signoff) > $(IR_WORK)/rejects/signoff.log 2>&1; then \
		echo "ir_routed.tcl took a sign-off run of another database"; exit 1; fi
	grep -q 'was made from another database' $(IR_WORK)/rejects/signoff.log
	@echo "ir_routed.tcl rejects a sign-off run of another database"
