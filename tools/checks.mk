CHECKS_MK       := $(lastword $(MAKEFILE_LIST))
include $(dir $(CHECKS_MK))../grade.mk
FLOW_HOME       ?= /opt/orfs/flow
CHECKS_DIR      ?= $(CURDIR)/$(GRADE_BUILD)/checks
CHECKS_THREADS  ?= 4
CHECKS_KIT      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MACROS    = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
CHECKS_SYNTH    ?= $(CURDIR)/$(GRADE_BUILD)/synth/ilex_epu.v
CHECKS_FINAL    ?= $(CURDIR)/$(GRADE_BUILD)/layout/results/asap7/ilex_epu/base/6_final.v
CHECKS_SIM       = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
# An ECO's checks name its patched copy, its final layout and its sign-off folder.
CHECKS_COPY     ?= .
CHECKS_DEF      ?= $(CURDIR)/$(GRADE_BUILD)/layout/final/ilex_epu.def
CHECKS_SIGNOFF  ?= $(CURDIR)/build/signoff/$(GRADE_NAME)

.PHONY: checks check-idle-fault check-clock-stop-fault check-xrtl check-xrtl-fault check-xnetlist check-xfinal check-vt check-vt-synth check-vt-selftest \
	check-scan check-scan-selftest check-clock-tree check-clock-tree-selftest check-clock-gating check-clock-gating-selftest

# Every check runs even when an earlier one fails, and the summary names the failures.
CHECKS = check-xrtl check-xrtl-fault check-idle-fault check-clock-stop-fault check-xnetlist check-xfinal check-vt check-vt-synth check-vt-selftest check-scan \
	check-scan-selftest check-clock-tree check-clock-tree-selftest check-clock-gating check-clock-gating-selftest

checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(CHECKS); do \
		if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check > $(CHECKS_DIR)/$$check.log 2>&1; \
		then echo "$$check: pass"; else echo "$$check: FAIL, see $(CHECKS_DIR)/$$check.log"; failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# FOUR-STATE RESET CHECK
# Every run starts from X. free_cycles runs the clocks with both resets high
# first, so every clock gate enable is unknown before the reset. stall holds
# res_tready low through the reset and for that many cycles after it.
XCHECK_RUNS          = together gates_unknown stalled core_first fabric_first data_unknown
XCHECK_together      = +order=together
XCHECK_gates_unknown = +order=together +free_cycles=20
XCHECK_stalled       = +order=together +free_cycles=20 +stall=200
XCHECK_core_first    = +order=core_first +free_cycles=20 +stall=200
XCHECK_fabric_first  = +order=fabric_first +free_cycles=20 +stall=200
XCHECK_data_unknown  = +order=together +free_cycles=20 +data_unknown=1

# $(1) run, $(2) simulator inputs, $(3) log folder
xcheck_run = $(CHECKS_SIM) $(2) $(CHECKS_COPY)/tb/ilex_epu_xcheck.sv --top ilex_epu_xcheck $(XCHECK_$(1)) \
		> $(3)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(3)/$(1).log; then \
		echo "four-state $(1): pass"; \
	else \
		echo "four-state $(1): FAIL, see $(3)/$(1).log"; grep '^XCHECK unknown\|^XCHECK handshake\|^XCHECK ahb\|^ERROR\|rror:' $(3)/$(1).log | head -5; \
		failed=$$((failed + 1)); \
	fi;

check-xrtl:
	@mkdir -p $(CHECKS_DIR)/xrtl
	python3 scripts/rtl_files.py --root $(CHECKS_COPY) > $(CHECKS_DIR)/xrtl/rtl.f
	@failed=0; \
	$(foreach run,$(XCHECK_RUNS),$(call xcheck_run,$(run),-f $(CHECKS_DIR)/xrtl/rtl.f tb/models/*.v,$(CHECKS_DIR)/xrtl)) \
	echo "four-state RTL: $$failed of $(words $(XCHECK_RUNS)) runs failed"; test $$failed -eq 0

# The patched copy must fail, and for the output that the patch breaks.
XCHECK_FAULT = tests/faults/decomposer_count_reset.patch
check-xrtl-fault:
	rm -rf $(CHECKS_DIR)/fault
	mkdir -p $(CHECKS_DIR)/fault
	cp -r $(CHECKS_COPY)/rtl $(CHECKS_DIR)/fault/rtl
	patch -p1 -d $(CHECKS_DIR)/fault < $(XCHECK_FAULT)
	python3 scripts/rtl_files.py --root $(CHECKS_DIR)/fault > $(CHECKS_DIR)/fault/rtl.f
	@failed=0; \
	$(call xcheck_run,gates_unknown,-f $(CHECKS_DIR)/fault/rtl.f tb/models/*.v,$(CHECKS_DIR)/fault) \
	if [ $$failed -eq 1 ] && grep -q '^XCHECK unknown ct_tready' $(CHECKS_DIR)/fault/gates_unknown.log; then \
		echo "four-state check fails on $(XCHECK_FAULT) as it must"; \
	else \
		echo "four-state check missed $(XCHECK_FAULT)"; exit 1; \
	fi

# IDLE SELECTION FAULT
# The testbench's macro models must stop a copy of the RTL whose digit bank D2 is requested in every cycle, and
# name that macro while the engine is idle. The bench also passes on the unpatched RTL, which sign-off runs.
IDLE_FAULT = tests/faults/bank_request_idle.patch
check-idle-fault:
	rm -rf $(CHECKS_DIR)/idle_fault
	mkdir -p $(CHECKS_DIR)/idle_fault
	cp -r $(CHECKS_COPY)/rtl $(CHECKS_DIR)/idle_fault/rtl
	patch -p1 -d $(CHECKS_DIR)/idle_fault < $(IDLE_FAULT)
	python3 scripts/rtl_files.py --root $(CHECKS_DIR)/idle_fault > $(CHECKS_DIR)/idle_fault/rtl.f
	@if $(CHECKS_SIM) -f $(CHECKS_DIR)/idle_fault/rtl.f tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
		tb/models/icg_model.v $(CHECKS_COPY)/tb/ilex_epu_tb.sv --top ilex_epu_tb +test=workload +period_ns=0.68 \
		> $(CHECKS_DIR)/idle_fault/workload.log 2>&1; then \
		echo "testbench passed $(IDLE_FAULT)"; exit 1; \
	elif grep -q 'g_bank\[2\].u_sram.u_macro.*while the engine is idle' $(CHECKS_DIR)/idle_fault/workload.log; then \
		grep -m1 'while the engine is idle' $(CHECKS_DIR)/idle_fault/workload.log; \
		echo "testbench fails on $(IDLE_FAULT) as it must"; \
	else \
		echo "testbench failed on $(IDLE_FAULT) for another reason"; tail -n 5 $(CHECKS_DIR)/idle_fault/workload.log; exit 1; \
	fi

# CLOCK STOP FAULT
# The scratch model must stop a copy of the RTL whose lane 1 data clock gate is always open, because the write
# data then move after a forward transform, when the lane's clock must be stopped.
CLOCK_STOP_FAULT = tests/faults/lane_clock_ungated.patch
check-clock-stop-fault:
	rm -rf $(CHECKS_DIR)/clock_stop_fault
	mkdir -p $(CHECKS_DIR)/clock_stop_fault
	cp -r $(CHECKS_COPY)/rtl $(CHECKS_DIR)/clock_stop_fault/rtl
	patch -p1 -d $(CHECKS_DIR)/clock_stop_fault < $(CLOCK_STOP_FAULT)
	python3 scripts/rtl_files.py --root $(CHECKS_DIR)/clock_stop_fault > $(CHECKS_DIR)/clock_stop_fault/rtl.f
	@if $(CHECKS_SIM) -f $(CHECKS_DIR)/clock_stop_fault/rtl.f tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
		tb/models/icg_model.v $(CHECKS_COPY)/tb/ilex_epu_tb.sv --top ilex_epu_tb +test=workload +period_ns=0.68 \
		> $(CHECKS_DIR)/clock_stop_fault/workload.log 2>&1; then \
		echo "testbench passed $(CLOCK_STOP_FAULT)"; exit 1; \
	elif grep -q 'g_lane\[1\].u_lane.u_scratch.u_macro wd_in changed' $(CHECKS_DIR)/clock_stop_fault/workload.log; then \
		grep -m1 'wd_in changed' $(CHECKS_DIR)/clock_stop_fault/workload.log; \
		echo "testbench fails on $(CLOCK_STOP_FAULT) as it must"; \
	else \
		echo "testbench failed on $(CLOCK_STOP_FAULT) for another reason"; tail -n 5 $(CHECKS_DIR)/clock_stop_fault/workload.log; exit 1; \
	fi

# $(1) netlist, $(2) work folder, $(3) label
define xcheck_netlist
	@mkdir -p $(2)
	python3 scripts/cell_models.py $(1) --kit $(CHECKS_KIT) --models $(CHECKS_MACROS) \
		--output $(2)/cells.v --list $(2)/cells.f
	@failed=0; \
	$(foreach run,$(XCHECK_RUNS),$(call xcheck_run,$(run),-nospecify -f $(2)/cells.f $(1),$(2))) \
	echo "four-state $(3): $$failed of $(words $(XCHECK_RUNS)) runs failed"; test $$failed -eq 0
endef

check-xnetlist:
	$(call xcheck_netlist,$(CHECKS_SYNTH),$(CHECKS_DIR)/xnetlist,synthesized netlist)

# The final netlist has the chains stitched, so its scan outputs show the last flop of each chain.
check-xfinal:
	$(call xcheck_netlist,$(CHECKS_FINAL),$(CHECKS_DIR)/xfinal,final netlist)

# SLVT SHARE
# The limit applies to the final netlist. The synthesized one shows the share
# before timing repair.
check-vt:
	python3 scripts/vt_share.py $(CHECKS_FINAL)

check-vt-synth:
	python3 scripts/vt_share.py $(CHECKS_SYNTH)

check-vt-selftest:
	python3 scripts/vt_share.py tests/cases/vt_share/slvt_within.v
	@for case in slvt_heavy.v slvt_heavy.def; do \
		if python3 scripts/vt_share.py tests/cases/vt_share/$$case > $(CHECKS_DIR)/vt_$$case.log 2>&1; then \
			echo "SLVT share check passed tests/cases/vt_share/$$case"; exit 1; \
		else \
			echo "SLVT share check fails on tests/cases/vt_share/$$case as it must"; \
		fi; \
	done

# SCAN SHIFT
# SCAN_NETLIST and SCAN_WORK let the self-test reuse the recipe.
SCAN_NETLIST ?= $(CHECKS_FINAL)
SCAN_WORK    ?= $(CHECKS_DIR)/scan

check-scan:
	@mkdir -p $(SCAN_WORK)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --kit $(CHECKS_KIT) --models $(CHECKS_MACROS) \
		--output $(SCAN_WORK)/chains.args
	python3 scripts/cell_models.py $(SCAN_NETLIST) --kit $(CHECKS_KIT) --models $(CHECKS_MACROS) \
		--output $(SCAN_WORK)/cells.v --list $(SCAN_WORK)/cells.f
	$(CHECKS_SIM) -nospecify -f $(SCAN_WORK)/cells.f $(SCAN_NETLIST) $(CHECKS_COPY)/tb/ilex_epu_scan_tb.sv \
		--top ilex_epu_scan_tb -f $(SCAN_WORK)/chains.args > $(SCAN_WORK)/shift.log 2>&1 \
		|| { grep 'wrong [1-9]\|SCAN FAIL\|rror' $(SCAN_WORK)/shift.log | head -20; exit 1; }
	@grep '^SCAN chain' $(SCAN_WORK)/shift.log
	@grep -q '^SCAN PASS' $(SCAN_WORK)/shift.log && echo "scan shift: pass"

SCAN_SAMPLES = $(CHECKS_DIR)/scan_samples
check-scan-selftest:
	rm -rf $(SCAN_SAMPLES)
	python3 tests/cases/scan/make_netlists.py --output $(SCAN_SAMPLES) > $(SCAN_SAMPLES).list
	@failed=0; \
	while read variant expected; do \
		if $(MAKE) --no-print-directory -f $(CHECKS_MK) check-scan SCAN_NETLIST=$(SCAN_SAMPLES)/$$variant.v \
			SCAN_WORK=$(SCAN_SAMPLES)/$$variant > $(SCAN_SAMPLES)/$$variant.log 2>&1; then outcome=pass; \
		else outcome=fail; fi; \
		if [ $$outcome = $$expected ]; then echo "scan sample $$variant: $$outcome as it must"; \
		else echo "scan sample $$variant: $$outcome, expected $$expected"; failed=1; fi; \
		grep '^SCAN FAIL\|^ERROR' $(SCAN_SAMPLES)/$$variant.log | head -2; \
	done < $(SCAN_SAMPLES).list; \
	test $$failed -eq 0
	@# The shift bench alone must reject a chain length that is one flop off.
	awk -F= '/^\+length7=/ { print $$1 "=" $$2 + 1; next } { print }' $(SCAN_SAMPLES)/good/chains.args \
		> $(SCAN_SAMPLES)/good/wrong_length.args
	@if $(CHECKS_SIM) -nospecify -f $(SCAN_SAMPLES)/good/cells.f $(SCAN_SAMPLES)/good.v tb/ilex_epu_scan_tb.sv \
		--top ilex_epu_scan_tb -f $(SCAN_SAMPLES)/good/wrong_length.args > $(SCAN_SAMPLES)/wrong_length.log 2>&1; \
	then echo "shift bench passed a wrong chain length"; exit 1; \
	elif grep -q '^SCAN chain 7 .* wrong [1-9]' $(SCAN_SAMPLES)/wrong_length.log; \
	then echo "shift bench fails on a wrong chain length as it must"; \
	else echo "shift bench failed on a wrong chain length for another reason"; exit 1; fi

# CLOCK TREE
# One session per corner, on the final layout with sign-off's parasitics. The aims bind core_clk at SS.
# A session takes about ten seconds, so one that runs into the time-out has stalled, and fails.
CLOCK_TREE_DIR     = $(CHECKS_DIR)/clock_tree
CLOCK_TREE_TIMEOUT ?= 300
CLOCK_TREE_RUN     = FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_DEF=$(CHECKS_DEF) \
	CLOCK_TREE_SIGNOFF=$(CHECKS_SIGNOFF) timeout -k 10 $(CLOCK_TREE_TIMEOUT) \
	laypnr -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_tree_report.tcl

# $(1) log; sets status to the session's exit status
clock_tree_session = $(CLOCK_TREE_RUN) > $(1) 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "CLOCK TREE FAIL timed out after $(CLOCK_TREE_TIMEOUT) s" >> $(1); fi

check-clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@failed=0; \
	for corner in slow typical fast; do \
		log=$(CLOCK_TREE_DIR)/$$corner.log; \
		export CLOCK_TREE_CORNER=$$corner; $(call clock_tree_session,$$log); \
		grep -A4 '^clock ' $$log; grep '^done ' $$log; \
		if [ $$status -eq 0 ] && grep -q "^CLOCK TREE PASS $$corner$$" $$log; then grep '^CLOCK TREE' $$log; \
		else grep '^CLOCK TREE FAIL' $$log || echo "$$corner: no result, exit status $$status, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# A missing SPEF, a SPEF without the clock nets and a lowered skew aim must fail, and generous aims must
# pass, so that the skew failure comes from the comparison itself.
CLOCK_TREE_SPEF_SS = $(CHECKS_SIGNOFF)/parasitics/SS.spef

check-clock-tree-selftest:
	@mkdir -p $(CLOCK_TREE_DIR)
	@export CLOCK_TREE_CORNER=slow CLOCK_TREE_SPEF=$(CLOCK_TREE_DIR)/missing.spef; $(call clock_tree_session,$(CLOCK_TREE_DIR)/bad_spef.log); \
	if [ $$status -eq 0 ]; then echo "clock tree check passed a missing SPEF"; exit 1; \
	elif grep -q '^CLOCK TREE FAIL cannot read .*missing.spef' $(CLOCK_TREE_DIR)/bad_spef.log; \
	then echo "clock tree check fails on a missing SPEF as it must"; \
	else echo "clock tree check failed a missing SPEF for another reason"; tail -3 $(CLOCK_TREE_DIR)/bad_spef.log; exit 1; fi
	@# The first 2,000 nets of the slow SPEF leave the clock tree without parasitics.
	@awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(CLOCK_TREE_SPEF_SS) > $(CLOCK_TREE_DIR)/partial.spef
	@export CLOCK_TREE_CORNER=slow CLOCK_TREE_SPEF=$(CLOCK_TREE_DIR)/partial.spef; \
	$(call clock_tree_session,$(CLOCK_TREE_DIR)/partial_spef.log); \
	if [ $$status -eq 0 ]; then echo "clock tree check passed a SPEF without the clock nets"; exit 1; \
	elif grep -q '^CLOCK TREE FAIL clock driver .* has no parasitics' $(CLOCK_TREE_DIR)/partial_spef.log; \
	then echo "clock tree check fails on a SPEF without the clock nets as it must"; \
	else echo "clock tree check failed a SPEF without the clock nets for another reason"; tail -3 $(CLOCK_TREE_DIR)/partial_spef.log; exit 1; fi
	@export CLOCK_TREE_CORNER=slow CLOCK_TREE_MAX_SKEW=1; $(call clock_tree_session,$(CLOCK_TREE_DIR)/low_aim.log); \
	if [ $$status -eq 0 ]; then echo "clock tree check passed a skew aim of 1 ps"; exit 1; \
	elif grep -q '^CLOCK TREE FAIL core_clk skew .* above the aim of 1 ps' $(CLOCK_TREE_DIR)/low_aim.log; \
	then echo "clock tree check fails on a skew aim of 1 ps as it must"; grep '^CLOCK TREE FAIL core_clk skew' $(CLOCK_TREE_DIR)/low_aim.log; \
	else echo "clock tree check failed a skew aim of 1 ps for another reason"; tail -3 $(CLOCK_TREE_DIR)/low_aim.log; exit 1; fi
	@export CLOCK_TREE_CORNER=slow CLOCK_TREE_MAX_SKEW=1000 CLOCK_TREE_MAX_INSERTION=1000; $(call clock_tree_session,$(CLOCK_TREE_DIR)/high_aim.log); \
	if [ $$status -eq 0 ] && grep -q '^CLOCK TREE PASS slow$$' $(CLOCK_TREE_DIR)/high_aim.log; \
	then echo "clock tree check passes aims of 1000 ps as it must"; \
	else echo "clock tree check failed aims of 1000 ps"; grep '^CLOCK TREE' $(CLOCK_TREE_DIR)/high_aim.log || tail -3 $(CLOCK_TREE_DIR)/high_aim.log; exit 1; fi

# CLOCK GATING
# The share binds the final netlist. Each sample in tests/cases/clock_gating must fail with the text
# that expected.tsv gives, and the good one must pass.
GATING_DIR     = $(CHECKS_DIR)/clock_gating
GATING_CASES   = tests/cases/clock_gating
GATING_OPTIONS = --kit $(CHECKS_KIT) --models $(CHECKS_MACROS)

check-clock-gating:
	python3 scripts/clock_gating.py $(CHECKS_FINAL) $(GATING_OPTIONS)

check-clock-gating-selftest:
	@mkdir -p $(GATING_DIR)
	@test -s $(GATING_CASES)/expected.tsv
	@failed=0; samples=0; \
	while IFS='	' read sample reasons expected; do \
		samples=$$((samples + 1)); \
		log=$(GATING_DIR)/$${sample%.v}_$${reasons%.tsv}.log; \
		options=""; [ "$$reasons" = "-" ] || options="--reasons $(GATING_CASES)/$$reasons"; \
		if python3 scripts/clock_gating.py $(GATING_CASES)/$$sample $(GATING_OPTIONS) $$options > $$log 2>&1; then outcome=pass; else outcome=fail; fi; \
		if [ "$$expected" = pass ]; then \
			if [ $$outcome = pass ] && grep -q '^GATING PASS' $$log; then echo "clock gating sample $$sample: pass as it must"; \
			else echo "clock gating sample $$sample: failed, see $$log"; failed=1; fi; \
		elif [ $$outcome = pass ]; then echo "clock gating sample $$sample ($$reasons): passed, expected a failure"; failed=1; \
		elif grep '^GATING FAIL' $$log | grep -qF "$$expected"; then echo "clock gating sample $$sample ($$reasons): fails as it must, $$expected"; \
		else echo "clock gating sample $$sample ($$reasons): failed for another reason, see $$log"; failed=1; fi; \
	done < $(GATING_CASES)/expected.tsv; \
	test $$samples -gt 1 && test $$failed -eq 0

# THREE-LANE PROBE
# The probe is bound into the engine and reads its internal signals, so it runs on RTL only. It watches the
# workload run and both stall runs of the three-lane bench, and each run must end in BENCH PASS and PROBE PASS.
PROBE_DIR      ?= $(CURDIR)/$(GRADE_BUILD)/checks_probe
PROBE_TIMEOUT  ?= 300
PROBE_RUNS      = workload stalls_1 stalls_2
PROBE_workload  = +test=workload
PROBE_stalls_1  = +test=stalls +seed=1
PROBE_stalls_2  = +test=stalls +seed=2
PROBE_MODELS    = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/icg_model.v

.PHONY: check-lanes3-probe check-lanes3-probe-selftest

# The two-lane levels keep their own list of checks.
ifeq ($(LANES),3)
CHECKS += check-lanes3-probe check-lanes3-probe-selftest
endif

# $(1) run, $(2) folder that holds rtl.f and gets the log; sets status
probe_run = timeout -k 10 $(PROBE_TIMEOUT) $(CHECKS_SIM) -f $(2)/rtl.f $(PROBE_MODELS) $(CHECKS_COPY)/tb/ilex_epu_tb.sv \
		lanes3/ilex_epu_probe.sv --top ilex_epu_tb $(PROBE_$(1)) +period_ns=0.68 > $(2)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "PROBE FAIL timed out after $(PROBE_TIMEOUT) s" >> $(2)/$(1).log; fi;

# $(1) run, $(2) folder
probe_good = $(call probe_run,$(1),$(2)) \
	echo "probe $(1):"; grep '^PROBE ' $(2)/$(1).log | grep -v '^PROBE ERROR'; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(2)/$(1).log || ! grep -q '^PROBE PASS' $(2)/$(1).log; then \
		echo "probe $(1): FAIL, exit status $$status, see $(2)/$(1).log"; \
		grep '^PROBE ERROR\|^ERROR\|^BENCH FAIL\|rror:' $(2)/$(1).log | head -5; \
		failed=$$((failed + 1)); \
	fi;

check-lanes3-probe:
	rm -rf $(PROBE_DIR)/good
	mkdir -p $(PROBE_DIR)/good
	python3 scripts/rtl_files.py --root $(CHECKS_COPY) > $(PROBE_DIR)/good/rtl.f
	@failed=0; \
	$(foreach run,$(PROBE_RUNS),$(call probe_good,$(run),$(PROBE_DIR)/good)) \
	echo "three-lane probe: $$failed of $(words $(PROBE_RUNS)) runs failed"; test $$failed -eq 0

# Each patched copy must fail the workload run on its own property, with the figure that the patch gives, and
# pass the other two, so that no property fails for another's cause.
PROBE_FAULTS                    = key_word_late lane2_clock_open bank_select_shared
PROBE_EXPECT_key_word_late      = ^PROBE key words FAIL: .* 9 to 9 edges
PROBE_EXPECT_lane2_clock_open   = ^PROBE lane 2 clock FAIL: open in [1-9][0-9]* of
PROBE_EXPECT_bank_select_shared = ^PROBE bank users FAIL: [1-9][0-9]* bank-cycles with two

# $(1) fault, $(2) folder
probe_fault = rm -rf $(2); mkdir -p $(2); cp -r $(CHECKS_COPY)/rtl $(2)/rtl; \
	if ! patch -s -p1 -d $(2) < tests/faults/$(1).patch || ! python3 scripts/rtl_files.py --root $(2) > $(2)/rtl.f; then \
		echo "probe fault $(1): cannot make the patched copy"; failed=$$((failed + 1)); \
	else \
		$(call probe_run,workload,$(2)) \
		grep '^PROBE [a-z0-9 ]*\(pass\|FAIL\):' $(2)/workload.log; \
		if grep -q '$(PROBE_EXPECT_$(1))' $(2)/workload.log && grep -q '^PROBE FAIL$$' $(2)/workload.log \
			&& [ $$(grep -c '^PROBE [a-z0-9 ]* pass:' $(2)/workload.log) -eq 2 ]; then \
			echo "probe fails on tests/faults/$(1).patch as it must"; \
		else \
			echo "probe missed tests/faults/$(1).patch or failed it for another reason, see $(2)/workload.log"; \
			failed=$$((failed + 1)); \
		fi; \
	fi;

check-lanes3-probe-selftest:
	@failed=0; \
	$(foreach fault,$(PROBE_FAULTS),$(call probe_fault,$(fault),$(PROBE_DIR)/$(fault))) \
	echo "three-lane probe self-test: $$failed of $(words $(PROBE_FAULTS)) faults not seen"; test $$failed -eq 0
