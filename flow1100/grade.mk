# RELEASE 1.2: THE 1,100 MHZ GRADE
# A new synthesis and layout of release 1.1's function at clk 0.909 ns. The grade builds
# from rtl1100/ (its RTL), flow1100/ (its constraints and stage scripts) and the tools'
# commands of tools/tools.mk, into $(GRADE_BUILD). GRADE_RTL_DIR and GRADE_BUILD may name
# another RTL folder and build folder, as the placed trial of 1.1's RTL does.
GRADE_RTL_DIR ?= rtl1100
GRADE_BUILD ?= $(BUILD)/g1100
GRADE_SYNTH := $(GRADE_BUILD)/synth
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_SDC := flow1100/tunja_sc.sdc
GRADE_CONFIG := signoff/tunja_sc_1100.toml
GRADE_RTL = $(GRADE_RTL_DIR)/sc_pkg.sv $(filter-out $(GRADE_RTL_DIR)/sc_pkg.sv,$(sort $(wildcard $(GRADE_RTL_DIR)/*.sv)))
GRADE_FLOW_COMMON := flow1100/common.tcl flow1100/settings.tcl flow1100/checks.tcl $(GRADE_SDC)
GRADE_ROUTE_COMMON := flow1100/corners.tcl flow1100/settings.tcl flow1100/checks.tcl $(GRADE_SDC)

# Every stage of the grade runs with the grade's scripts, output folder and netlist.
GRADE_ENV = FLOW_DIR=$(CURDIR)/flow1100 FLOW_OUT=$(abspath $(GRADE_FLOW)) FLOW_NETLIST=$(abspath $(GRADE_SYNTH))/tunja_sc.v

.PHONY: grade-synth grade-floorplan grade-global-place grade-place grade-clock-tree grade-global-route \
  grade-route grade-hold-eco grade-final grade-gds grade-trial

# SYNTHESIS
# The script of releases 1.0 and 1.1 on the grade's RTL and constraints.
$(eval $(call stamp,$(GRADE_SYNTH)/inputs.sha256,$(GRADE_RTL) $(GRADE_SDC) tools/synth.tcl))

grade-synth: $(GRADE_SYNTH)/tunja_sc.v

$(GRADE_SYNTH)/tunja_sc.v: $(GRADE_SYNTH)/inputs.sha256
	rm -rf $(GRADE_SYNTH)/stages $(GRADE_SYNTH)/hints
	$(SYNTHESIZE) $(GRADE_SYNTH) $(GRADE_SDC) $(GRADE_RTL) > $(GRADE_SYNTH)/synth.log 2>&1 || { tail -30 $(GRADE_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(GRADE_SYNTH)/results.txt
	cat $(GRADE_SYNTH)/thresholds.txt

# LAYOUT
# The stages of release 1.0, each from the grade's scripts, each redone when the content
# of its inputs changes.
$(eval $(call stamp,$(GRADE_FLOW)/1_floorplan.sha256,$(GRADE_SYNTH)/tunja_sc.v $(GRADE_FLOW_COMMON) flow1100/floorplan.tcl flow1100/macros.tcl flow1100/pins.tcl flow1100/pdn.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/2_scan_swap.sha256,$(GRADE_FLOW)/1_floorplan.odb $(GRADE_FLOW_COMMON) flow1100/scan_swap.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/3_global_place.sha256,$(GRADE_FLOW)/2_scan_swap.odb $(GRADE_FLOW_COMMON) flow1100/global_place.tcl flow1100/scan_stitch.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/4_place.sha256,$(GRADE_FLOW)/3_global_place.odb $(GRADE_FLOW_COMMON) flow1100/detail_place.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/5_clock_tree.sha256,$(GRADE_FLOW)/4_place.odb $(GRADE_ROUTE_COMMON) flow1100/clock_tree.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/6_global_route.sha256,$(GRADE_FLOW)/5_clock_tree.odb $(GRADE_ROUTE_COMMON) flow1100/global_route.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/7_route.sha256,$(GRADE_FLOW)/6_global_route.odb $(GRADE_ROUTE_COMMON) flow1100/detail_route.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/7_hold.sha256,$(GRADE_FLOW)/7_route.odb $(GRADE_ROUTE_COMMON) flow1100/hold_eco.tcl))
$(eval $(call stamp,$(GRADE_FLOW)/8_final.sha256,$(GRADE_FLOW)/7_hold.odb $(GRADE_ROUTE_COMMON) flow1100/final.tcl))

# $(call grade_stage,NAME): the stage NAME from flow1100/SCRIPT
define grade_stage
$(GRADE_FLOW)/$(1).odb: $(GRADE_FLOW)/$(1).sha256
	$(GRADE_ENV) $$(call layout_stage,flow1100/$(2).tcl,$(GRADE_FLOW)/$(1).log)
endef
$(eval $(call grade_stage,1_floorplan,floorplan))
$(eval $(call grade_stage,2_scan_swap,scan_swap))
$(eval $(call grade_stage,3_global_place,global_place))
$(eval $(call grade_stage,4_place,detail_place))
$(eval $(call grade_stage,5_clock_tree,clock_tree))
$(eval $(call grade_stage,6_global_route,global_route))
$(eval $(call grade_stage,7_route,detail_route))
$(eval $(call grade_stage,8_final,final))

# HOLD ECO
# The last hold misses are mended on the routed database: each mode lists its ends on the
# extracted wires in a session of its own, then one session pads them and routes again.
$(GRADE_FLOW)/7_hold.odb: $(GRADE_FLOW)/7_hold.sha256
	$(GRADE_ENV) HOLD_STEP=func $(call layout_stage,flow1100/hold_eco.tcl,$(GRADE_FLOW)/7_hold_func.log)
	$(GRADE_ENV) HOLD_STEP=shift $(call layout_stage,flow1100/hold_eco.tcl,$(GRADE_FLOW)/7_hold_shift.log)
	$(GRADE_ENV) HOLD_STEP=pad $(call layout_stage,flow1100/hold_eco.tcl,$(GRADE_FLOW)/7_hold.log)

grade-floorplan: $(GRADE_FLOW)/2_scan_swap.odb
grade-global-place: $(GRADE_FLOW)/3_global_place.odb
grade-place: $(GRADE_FLOW)/4_place.odb
grade-clock-tree: $(GRADE_FLOW)/5_clock_tree.odb
grade-global-route: $(GRADE_FLOW)/6_global_route.odb
grade-route: $(GRADE_FLOW)/7_route.odb
grade-hold-eco: $(GRADE_FLOW)/7_hold.odb
grade-final: $(GRADE_FLOW)/8_final.odb

grade-gds: $(GRADE_FLOW)/tunja_sc.gds

$(GRADE_FLOW)/tunja_sc.gds: $(GRADE_FLOW)/8_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(GRADE_FLOW)/8_final.def --out $@ > $(GRADE_FLOW)/gds.log 2>&1 || { tail -20 $(GRADE_FLOW)/gds.log; exit 1; }

# PLACED TRIAL
# Release 1.1's RTL at the grade's clock on 1.0's floorplan, placed with scan flops and
# clock gates, then given the flow's clock tree without repair and timed at the slow
# corner with OCV and uncertainty. The failing endpoints are grouped by class.
TRIAL_BUILD := $(BUILD)/g1100/trial
TRIAL_FLOW := $(TRIAL_BUILD)/flow

grade-trial: eco-rtl
	$(MAKE) --no-print-directory grade-place GRADE_RTL_DIR=$(ECO_BUILD)/rtl GRADE_BUILD=$(TRIAL_BUILD)
	FLOW_DIR=$(CURDIR)/flow1100 FLOW_OUT=$(abspath $(TRIAL_FLOW)) TABLE_STAGE=4_place TABLE_REPORT=$(abspath $(TRIAL_FLOW))/table_4_place.rpt \
	  $(call layout_stage,flow1100/timing_table.tcl,$(TRIAL_FLOW)/table_4_place.log)
	python3 flow1100/timing_table.py --report $(TRIAL_FLOW)/table_4_place.rpt \
	  --title "Failing setup endpoints of the placed trial at 909 ps (slow corner, tree without repair)" \
	  --out $(TRIAL_FLOW)/trial_table.rst

# HAND-OFF VIEWS
# The view rules of release 1.0 on the grade's layout, with the grade's constraints. The
# views' variables are exported, so each is given to the sub-make.
GRADE_VIEWS := VIEWS_FROM=$(GRADE_FLOW) VIEWS=$(GRADE_FLOW)/views SDC=$(GRADE_SDC) FLOW_DIR=$(CURDIR)/flow1100
GRADE_VIEW_MODELS := $(GRADE_FLOW)/views/tunja_sc.lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_FLOW)/views/tunja_sc_$(corner).lib)

.PHONY: grade-view-models grade-views-commit grade-layout-checks grade-bench grade-mutants

grade-view-models: $(GRADE_FLOW)/8_final.odb
	$(MAKE) --no-print-directory $(GRADE_VIEWS) $(GRADE_VIEW_MODELS)

grade-views-commit: grade-view-models
	mkdir -p views12
	cp $(GRADE_VIEW_MODELS) views12/

# OWN CHECKS
# The checks of make signoff on the grade's layout, its constraints and the parasitics of
# its own sign-off (GRADE_PARASITICS, which may name the extraction of another sign-off
# run of the same layout). Scan capture compares with the grade's synthesized netlist.
GRADE_PARASITICS ?= $(BUILD)/signoff/tunja_sc_1100/parasitics
GRADE_CHECKS := LAYOUT=$(GRADE_FLOW) PARASITICS=$(GRADE_PARASITICS) RESULTS=$(GRADE_BUILD)/checks \
  $(GRADE_VIEWS) FLOOR_SETTINGS=flow1100/settings.tcl FLOOR_DEF=$(GRADE_FLOW)/1_floorplan.def \
  REFERENCE_NETLIST=$(GRADE_SYNTH)/tunja_sc.v SIGNOFF_CONFIG=$(GRADE_CONFIG)

grade-layout-checks: eco-tb
	$(MAKE) --no-print-directory $(GRADE_CHECKS) layout-checks

# FUNCTION
# The frozen bench of release 1.1 with the grade's own file, on the grade's RTL; then
# with coverage and mutants.
grade-bench: eco-tb
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/function

grade-mutants: eco-tb
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/mutants

# DIRECTED CASES
# Every run of the cases bench that the grade's sign-off lists, on the grade's RTL, with its defines. The
# sign-off runs that bench only for coverage and mutants, so this target is what fails on
# a case. A run passes only when its log ends in the pass line with no failure or error in
# it, because a run cut short can still exit with status 0.
GRADE_CASES = $(GRADE_BUILD)/cases
GRADE_CASES_TOP := tunja_sc_tb_1100_cases
GRADE_CASES_ENTRY = import tomllib; bench = next(b for b in tomllib.load(open("$(GRADE_CONFIG)", "rb"))["extra_bench"] if b["top"] == "$(GRADE_CASES_TOP)")
GRADE_CASES_FILES = $(shell python3 -c '$(GRADE_CASES_ENTRY); print(*bench["files"])')
GRADE_CASES_DEFINES = $(foreach name,$(shell python3 -c '$(GRADE_CASES_ENTRY); print(*bench.get("defines", []))'),$(call sim_define,$(name)))

grade-cases: eco-tb
	rm -rf $(GRADE_CASES) && mkdir -p $(GRADE_CASES)
	python3 -c '$(GRADE_CASES_ENTRY); print(*bench["plusargs"], sep="\n")' > $(GRADE_CASES)/runs.txt
	test -s $(GRADE_CASES)/runs.txt || { echo "FAIL grade-cases: no runs of $(GRADE_CASES_TOP) in $(GRADE_CONFIG)"; exit 1; }
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+test=//; s/ +[a-z_]*=/_/g'); log=$(GRADE_CASES)/$$name.log; \
	  $(call simulate,$(GRADE_CASES_TOP),$(GRADE_CASES_DEFINES) $(MACRO_MODELS) $(GRADE_RTL) $(GRADE_CASES_FILES) $$plusargs) < /dev/null > $$log 2>&1 \
	    || echo "simulation exit status $$?" >> $$log; \
	  if [ -f $$log ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -qiE 'BENCH FAIL|^%?(error|fatal)' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: $$(grep -m1 -iE 'BENCH FAIL|^%?(error|fatal)|exit status' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(GRADE_CASES)/runs.txt; \
	[ $$failed -eq 0 ] || { echo "FAIL grade-cases: $$failed run(s) failed"; exit 1; }

.PHONY: grade-cases

# RESET, EPOCH AND AXI4-LITE CASES
# More runs of the cases bench, on the reset and clock root, the EPOCH queue and the
# AXI4-Lite response edges, in four states and then from drawn register values. A run in
# GRADE_CASES_MISSES fails on the grade's RTL and stays in as a listed miss. Every run passes
# on the grade's RTL, so the list is empty. A listed miss that passes fails the target, so
# that the list stays true.
GRADE_MORE_CASES = $(GRADE_BUILD)/more_cases
GRADE_MORE_RUNS := reset_port reset_pending_dram reset_pending_cas axi_edges w1c_event power_up \
  epoch_behind_init epoch_then_close epoch_then_close_busy epoch_close_queued epoch_eighth \
  epoch_thirteen epoch_reset w1c_released w1c_free_low reset_pending_write quiet_window \
  quiet_first_response
GRADE_RANDOM_RUNS := reset_port axi_edges power_up epoch_behind_init epoch_eighth epoch_thirteen epoch_reset
GRADE_CASES_MISSES :=
GRADE_RANDOM_SEED ?= 1

# $(call case_verdict,LOG,NAME,MISS): PASS, FAIL or MISS from the log's last line and its errors
define case_verdict
if [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -qiE 'BENCH FAIL|^%?(error|fatal)' $(1); then \
  if [ -n "$(3)" ]; then echo "FAIL $(2): a listed miss passes"; failed=$$((failed + 1)); else echo "PASS $(2)"; fi; \
elif [ -n "$(3)" ]; then \
  echo "MISS $(2) (listed): $$(grep -m1 -iE 'BENCH FAIL|^%?(error|fatal)|exit status' $(1) || tail -n 1 $(1))"; \
else \
  echo "FAIL $(2): $$(grep -m1 -iE 'BENCH FAIL|^%?(error|fatal)|exit status' $(1) || tail -n 1 $(1))"; failed=$$((failed + 1)); \
fi
endef

grade-more-cases: eco-tb
	rm -rf $(GRADE_MORE_CASES) && mkdir -p $(GRADE_MORE_CASES)
	failed=0; \
	for run in $(GRADE_MORE_RUNS); do \
	  log=$(GRADE_MORE_CASES)/$$run.log; miss=$$(echo " $(GRADE_CASES_MISSES) " | grep -o " $$run " || true); \
	  $(call simulate,$(GRADE_CASES_TOP),$(MACRO_MODELS) $(GRADE_RTL) $(GRADE_CASES_FILES) +test=$$run) < /dev/null > $$log 2>&1 \
	    || echo "simulation exit status $$?" >> $$log; \
	  $(call case_verdict,$$log,$$run,$$miss); \
	done; \
	for run in $(GRADE_RANDOM_RUNS); do \
	  log=$(GRADE_MORE_CASES)/$${run}_random$(GRADE_RANDOM_SEED).log; \
	  $(call simulate_from_random,$(GRADE_CASES_TOP),$(MACRO_MODELS) $(GRADE_RTL) $(GRADE_CASES_FILES) +test=$$run,tunja_sc,$(GRADE_RANDOM_SEED)) \
	    < /dev/null > $$log 2>&1 || echo "simulation exit status $$?" >> $$log; \
	  $(call case_verdict,$$log,$$run from drawn values,); \
	done; \
	[ $$failed -eq 0 ] || { echo "FAIL grade-more-cases: $$failed run(s) failed"; exit 1; }

.PHONY: grade-more-cases

# EQUIVALENCE
# The grade's synthesized netlist against its RTL, then the layout's netlist against the
# synthesized one, register by register with scan_en held low.
GRADE_PROOFS = $(realpath $(GRADE_BUILD))/equivalence

grade-equivalence: $(GRADE_SYNTH)/tunja_sc.v $(GRADE_FLOW)/3_global_place.odb
	$(call equivalence,$(GRADE_RTL),$(GRADE_SYNTH)/tunja_sc.v,$(GRADE_FLOW)/3_global_place.v,$(GRADE_PROOFS),$(GRADE_SYNTH)/hints)

# SIGN-OFF
# The own checks on planted faults, the scan check on chains broken in a copy of the
# grade's netlist and the directed cases; then the grade's whole sign-off and its own
# checks (make signoff).
grade-signoff-faults: $(GRADE_FLOW)/8_final.odb
	$(MAKE) --no-print-directory check-signoff-faults check-views-faults check-worst-paths-faults
	$(MAKE) --no-print-directory check-scan-faults NETLIST=$(GRADE_FLOW)/8_final.v RESULTS=$(GRADE_BUILD)/checks

grade-signoff: $(GRADE_FLOW)/tunja_sc.gds grade-view-models grade-signoff-faults grade-cases grade-more-cases eco-tb
	$(call signoff_release,tunja_sc_1100,$(GRADE_CONFIG),grade-layout-checks)

.PHONY: grade-signoff grade-signoff-faults

# CHECKS OF THE PLACED GRADE (CI)
# The placed design and the flow's settings against the floorplan and scan targets, and a
# settings file off target that must fail; the flow's own checks, each on a planted
# fault; the sign-off's constraints and taps of the legalized design.
grade-check-floorplan: $(GRADE_FLOW)/4_place.odb
	python3 flow/check_floorplan.py --settings flow1100/settings.tcl --floorplan $(GRADE_FLOW)/1_floorplan.def \
	  --placed $(GRADE_FLOW)/4_place.def
	! python3 flow/check_floorplan.py --settings tests/cases/settings_off_target.tcl --floorplan $(GRADE_FLOW)/1_floorplan.def \
	  --placed $(GRADE_FLOW)/4_place.def > $(GRADE_FLOW)/check_bad.log
	grep -q FAIL $(GRADE_FLOW)/check_bad.log

grade-check-flow-faults: $(GRADE_FLOW)/4_place.odb
	$(GRADE_ENV) $(call layout_stage,tests/cases/flow_faults.tcl,$(GRADE_FLOW)/flow_faults.log)
	grep caught $(GRADE_FLOW)/flow_faults.log

grade-early: $(GRADE_FLOW)/4_place.odb
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/4_place.def --out $(GRADE_BUILD)/signoff_early

# Each patch lets one pointer of the packer's line queue pass the queue's 40 entries, in a
# copy of the grade's RTL, and the grade's workload run must then stop on that pointer's
# bound check first. The run is cut at the first check that fires.
GRADE_BOUNDS_OUT := $(GRADE_BUILD)/bounds
GRADE_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("design1100.json"))["bench"]["files"])')
GRADE_BOUNDS_RUN := +test=workload +latency=1100 +period_ns=0.909

grade-check-bounds-faults: eco-tb
	rm -rf $(GRADE_BOUNDS_OUT) && mkdir -p $(GRADE_BOUNDS_OUT)
	$(call simulate,tunja_sc_tb_1100,$(MACRO_MODELS) $(GRADE_RTL) $(GRADE_BENCH_FILES) $(GRADE_BOUNDS_RUN)) > $(GRADE_BOUNDS_OUT)/unpatched.log 2>&1
	grep -qx 'BENCH PASS' $(GRADE_BOUNDS_OUT)/unpatched.log
	! grep -q 'past entry' $(GRADE_BOUNDS_OUT)/unpatched.log
	for fault in $(BOUNDS_FAULTS); do \
	  pointer=$$(basename $$fault .patch); work=$(GRADE_BOUNDS_OUT)/$$pointer; \
	  mkdir -p $$work && cp -r $(GRADE_RTL_DIR) $$work/rtl && patch -s -p2 -d $$work/rtl < $$fault || exit 1; \
	  { $(call simulate,tunja_sc_tb_1100,$(MACRO_MODELS) $(patsubst $(GRADE_RTL_DIR)/%,$$work/rtl/%,$(GRADE_RTL)) $(GRADE_BENCH_FILES) $(GRADE_BOUNDS_RUN)) 2>&1 || true; } | { grep -m1 'past entry' || true; } > $$work/first.log; \
	  grep -q "pointer $$pointer at" $$work/first.log || { echo "$$pointer: its bound check was not the first to fire"; exit 1; }; \
	  echo "$$pointer: $$(cat $$work/first.log)"; \
	done

.PHONY: grade-check-floorplan grade-check-flow-faults grade-early grade-check-bounds-faults

# PICTURES
# Routed view, clock tree, congestion and placement by unit of the grade's layout, for
# runs/1100/.
GRADE_PICTURE_DIR := runs/1100
GRADE_PICTURES := $(addprefix $(GRADE_PICTURE_DIR)/,layout.png clock_tree.png congestion.png placement.png)

grade-pictures: $(GRADE_PICTURES)

$(GRADE_PICTURES) &: $(GRADE_FLOW)/8_final.odb $(GRADE_FLOW)/6_global_route.odb flow1100/picture_common.tcl \
  flow1100/picture.tcl flow1100/picture_congestion.tcl flow/picture_placement.py
	mkdir -p $(GRADE_PICTURE_DIR)
	$(GRADE_ENV) $(call layout_picture,flow1100/picture.tcl,$(GRADE_FLOW)/picture.log,$(GRADE_PICTURE_DIR))
	$(GRADE_ENV) $(call layout_picture,flow1100/picture_congestion.tcl,$(GRADE_FLOW)/picture_congestion.log,$(GRADE_PICTURE_DIR))
	$(PYTHON_EXE) flow/picture_placement.py --def $(GRADE_FLOW)/8_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --out $(GRADE_PICTURE_DIR)/placement.png > $(GRADE_FLOW)/picture_placement.log 2>&1 || { tail -20 $(GRADE_FLOW)/picture_placement.log; exit 1; }

.PHONY: grade-pictures

# The routed netlist against the synthesized one, register by register.
grade-equivalence-layout: $(GRADE_SYNTH)/tunja_sc.v $(GRADE_FLOW)/8_final.odb
	$(call equivalence_layout,$(GRADE_SYNTH)/tunja_sc.v,$(GRADE_FLOW)/8_final.v,$(GRADE_PROOFS)/routed)

.PHONY: grade-equivalence grade-equivalence-layout

# UNIT BENCHES
# The benches of the units that the grade changes, on the grade's RTL: the clock root, the
# register file in both orders of the clk and clk_axi edges, and the swap tracker at the
# grade's size in each of its tests. A run passes only with its pass line in the log,
# because the swap tracker's bench reports a failure with a clean exit.
GRADE_UNIT = $(GRADE_BUILD)/unit
GRADE_SWAP_ENTRIES := 22
GRADE_CLOCK_RTL = $(addprefix $(GRADE_RTL_DIR)/,sc_pkg.sv sc_clocks.sv sc_clock_gate.sv sc_clock_buf.sv sc_clock_mux.sv)
GRADE_SWAP_RUN = $(call top_parameter,ENTRIES,$(GRADE_SWAP_ENTRIES)) $(GRADE_RTL_DIR)/sc_pkg.sv $(GRADE_RTL_DIR)/sc_swap_tracker.sv tb/unit/swap_tracker/sc_swap_tracker_tb.sv

# $(call grade_unit_run,NAME,TOP,FILES,PASS_LINE)
define grade_unit_run
$(call simulate,$(2),$(3)) > $(GRADE_UNIT)/$(1).log 2>&1 || { tail -20 $(GRADE_UNIT)/$(1).log; echo "FAIL $(1): the simulation ended with an error"; exit 1; }
grep -qx '$(4)' $(GRADE_UNIT)/$(1).log || { tail -20 $(GRADE_UNIT)/$(1).log; echo "FAIL $(1): no pass line"; exit 1; }
echo "PASS $(1)"
endef

grade-unit:
	rm -rf $(GRADE_UNIT) && mkdir -p $(GRADE_UNIT)
	$(call grade_unit_run,clocks,sc_clocks_1100_tb,$(GRADE_CLOCK_RTL) tb/unit/clocks/sc_clocks_1100_tb.sv,PASS sc_clocks_1100)
	$(call grade_unit_run,regfile,sc_regfile_1100_tb,$(GRADE_CLOCK_RTL) $(GRADE_RTL_DIR)/sc_regfile.sv tb/unit/regfile/sc_regfile_1100_tb.sv,BENCH PASS)
	$(call grade_unit_run,regfile_axi_late,sc_regfile_1100_tb,$(GRADE_CLOCK_RTL) $(GRADE_RTL_DIR)/sc_regfile.sv tb/unit/regfile/sc_regfile_1100_tb.sv +axi_late=1,BENCH PASS)
	$(call grade_unit_run,swap_random,sc_swap_tracker_tb,$(GRADE_SWAP_RUN) +test=random,BENCH PASS)
	$(call grade_unit_run,swap_notice,sc_swap_tracker_tb,$(GRADE_SWAP_RUN) +test=notice,BENCH PASS)
	$(call grade_unit_run,swap_reset,sc_swap_tracker_tb,$(GRADE_SWAP_RUN) +test=reset,BENCH PASS)
	$(call grade_unit_run,swap_throughput,sc_swap_tracker_tb,$(GRADE_SWAP_RUN) +test=throughput,BENCH PASS)
	grep -q 'entries $(GRADE_SWAP_ENTRIES)$$' $(GRADE_UNIT)/swap_random.log || { echo "FAIL swap tracker: not run at $(GRADE_SWAP_ENTRIES) entries"; exit 1; }

.PHONY: grade-unit

# SWAP TRACKER SIZE
# The grade's workload at each SWAP_ENTRIES from 20 to 24, on copies of the grade's RTL
# with the parameter's default edited, since the bench may not set it. Each prints its
# line rate; the run fails above 2.0 cycles a line.
GRADE_SWEEP = $(GRADE_BUILD)/swap_sweep

grade-swap-sweep: eco-tb
	rm -rf $(GRADE_SWEEP) && mkdir -p $(GRADE_SWEEP)
	for entries in 20 21 22 23 24; do \
	  work=$(GRADE_SWEEP)/$$entries; cp -r $(GRADE_RTL_DIR) $$work; \
	  sed -i "s/parameter int SWAP_ENTRIES = [0-9]*/parameter int SWAP_ENTRIES = $$entries/" $$work/tunja_sc.sv; \
	  grep -q "parameter int SWAP_ENTRIES = $$entries$$" $$work/tunja_sc.sv || exit 1; \
	  { $(call simulate,tunja_sc_tb_1100,$(MACRO_MODELS) $(patsubst $(GRADE_RTL_DIR)/%,$$work/%,$(GRADE_RTL)) $(GRADE_BENCH_FILES) $(GRADE_BOUNDS_RUN)) > $$work.log 2>&1 || true; }; \
	  echo "SWAP_ENTRIES $$entries: $$(grep -h 'FIGURE cycles_per_line' $$work.log | tail -1) $$(tail -1 $$work.log)"; \
	done

.PHONY: grade-swap-sweep
