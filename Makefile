include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SYNTH_OUT := $(BUILD)/synth
FLOW_OUT := $(BUILD)/flow
SIGNOFF_OUT := $(BUILD)/signoff_early

RTL := rtl/sc_pkg.sv $(filter-out rtl/sc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := flow/tunja_sc.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/checks.tcl $(SDC)

export FLOW_DIR := $(CURDIR)/flow
export FLOW_OUT := $(CURDIR)/$(FLOW_OUT)
export FLOW_NETLIST := $(CURDIR)/$(SYNTH_OUT)/tunja_sc.v

.PHONY: synth floorplan global_place place clock_tree global_route route final gds views check-views-faults signoff check-signoff-faults eqcheck early check-floorplan check-flow-faults test-clocks FORCE

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and changes only when their content does,
# so a stage reruns on an edit and not on a newer date.
# $(call stamp,FILE,INPUTS)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl
$(eval $(call stamp,$(SYNTH_OUT)/inputs.sha256,$(SYNTH_INPUTS)))

synth: $(SYNTH_OUT)/tunja_sc.v

$(SYNTH_OUT)/tunja_sc.v: $(SYNTH_OUT)/inputs.sha256
	rm -rf $(SYNTH_OUT)/stages $(SYNTH_OUT)/hints
	$(SYNTHESIZE) $(SYNTH_OUT) $(SDC) $(RTL) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(SYNTH_OUT)/results.txt
	cat $(SYNTH_OUT)/thresholds.txt

# FLOORPLAN
# Core, macros, rows and taps, pins and power grid; then the scan flops take the place
# of the plain ones.
$(eval $(call stamp,$(FLOW_OUT)/1_floorplan.sha256,$(SYNTH_OUT)/tunja_sc.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
$(eval $(call stamp,$(FLOW_OUT)/2_scan_swap.sha256,$(FLOW_OUT)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl))

floorplan: $(FLOW_OUT)/2_scan_swap.odb

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.sha256
	$(call layout_stage,flow/floorplan.tcl,$(FLOW_OUT)/1_floorplan.log)

$(FLOW_OUT)/2_scan_swap.odb: $(FLOW_OUT)/2_scan_swap.sha256
	$(call layout_stage,flow/scan_swap.tcl,$(FLOW_OUT)/2_scan_swap.log)

# PLACEMENT
# Global placement, scan chains stitched by location and placed again, repair of slew
# and load; then detailed placement.
$(eval $(call stamp,$(FLOW_OUT)/3_global_place.sha256,$(FLOW_OUT)/2_scan_swap.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call stamp,$(FLOW_OUT)/4_place.sha256,$(FLOW_OUT)/3_global_place.odb $(FLOW_COMMON) flow/detail_place.tcl))

global_place: $(FLOW_OUT)/3_global_place.odb

place: $(FLOW_OUT)/4_place.odb

$(FLOW_OUT)/3_global_place.odb: $(FLOW_OUT)/3_global_place.sha256
	$(call layout_stage,flow/global_place.tcl,$(FLOW_OUT)/3_global_place.log)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.sha256
	$(call layout_stage,flow/detail_place.tcl,$(FLOW_OUT)/4_place.log)

# CLOCK TREE
# The tree with the SRAMs on their branches; then the port budgets follow the tree and
# timing is repaired at the slow and the fast corner.
ROUTE_COMMON := flow/corners.tcl flow/settings.tcl flow/checks.tcl $(SDC)
$(eval $(call stamp,$(FLOW_OUT)/5_clock_tree.sha256,$(FLOW_OUT)/4_place.odb $(ROUTE_COMMON) flow/clock_tree.tcl))

clock_tree: $(FLOW_OUT)/5_clock_tree.odb

$(FLOW_OUT)/5_clock_tree.odb: $(FLOW_OUT)/5_clock_tree.sha256
	$(call layout_stage,flow/clock_tree.tcl,$(FLOW_OUT)/5_clock_tree.log)

# ROUTING
$(eval $(call stamp,$(FLOW_OUT)/6_global_route.sha256,$(FLOW_OUT)/5_clock_tree.odb $(ROUTE_COMMON) flow/global_route.tcl))
$(eval $(call stamp,$(FLOW_OUT)/7_route.sha256,$(FLOW_OUT)/6_global_route.odb $(ROUTE_COMMON) flow/detail_route.tcl))

global_route: $(FLOW_OUT)/6_global_route.odb

route: $(FLOW_OUT)/7_route.odb

$(FLOW_OUT)/6_global_route.odb: $(FLOW_OUT)/6_global_route.sha256
	$(call layout_stage,flow/global_route.tcl,$(FLOW_OUT)/6_global_route.log)

$(FLOW_OUT)/7_route.odb: $(FLOW_OUT)/7_route.sha256
	$(call layout_stage,flow/detail_route.tcl,$(FLOW_OUT)/7_route.log)

# FILL AND FINAL VIEWS
$(eval $(call stamp,$(FLOW_OUT)/8_final.sha256,$(FLOW_OUT)/7_route.odb $(ROUTE_COMMON) flow/final.tcl))

final: $(FLOW_OUT)/8_final.odb runs/layout.png

$(FLOW_OUT)/8_final.odb: $(FLOW_OUT)/8_final.sha256
	$(call layout_stage,flow/final.tcl,$(FLOW_OUT)/8_final.log)

runs/layout.png: $(FLOW_OUT)/8_final.odb flow/picture.tcl
	$(call layout_picture,flow/picture.tcl,$(FLOW_OUT)/picture.log)

# GDS
# The final DEF with the cells' own layouts, streamed by the platform's layer map.
gds: $(FLOW_OUT)/tunja_sc.gds

$(FLOW_OUT)/tunja_sc.gds: $(FLOW_OUT)/8_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_OUT)/8_final.def --out $@ > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing model and parasitics come from a session of its own, and each
# mode's constraints from one more, read on the slow parasitics. The sign-off writes the
# SRAMs' clock insertion table into the same folder.
VIEWS := $(FLOW_OUT)/views
VIEW_INPUTS := $(FLOW_OUT)/8_final.odb $(SDC)
VIEW_FILES := $(addprefix $(VIEWS)/tunja_sc,.lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc .v .gds)

views: $(VIEW_FILES)
	python3 flow/check_views.py --netlist $(VIEWS)/tunja_sc.v --lef $(VIEWS)/tunja_sc.lef \
	  --slow $(VIEWS)/tunja_sc_slow.lib --fast $(VIEWS)/tunja_sc_fast.lib --files $(VIEW_FILES)
	if [ -s $(VIEWS)/macro_clock_insertion.csv ]; then echo "macro clock insertion: $(VIEWS)/macro_clock_insertion.csv"; \
	else echo "macro clock insertion: not written yet, make signoff writes it"; fi

$(VIEWS)/tunja_sc_slow.lib $(VIEWS)/tunja_sc_slow.spef $(VIEWS)/tunja_sc.lef &: $(VIEW_INPUTS) flow/views.tcl
	mkdir -p $(VIEWS)
	CORNER=slow $(call layout_stage,flow/views.tcl,$(FLOW_OUT)/views_slow.log)

$(VIEWS)/tunja_sc_fast.lib $(VIEWS)/tunja_sc_fast.spef &: $(VIEW_INPUTS) flow/views.tcl
	mkdir -p $(VIEWS)
	CORNER=fast $(call layout_stage,flow/views.tcl,$(FLOW_OUT)/views_fast.log)

$(VIEWS)/tunja_sc_%.sdc: $(VIEW_INPUTS) $(VIEWS)/tunja_sc_slow.spef flow/views_sdc.tcl flow/common.tcl flow/settings.tcl
	SDC_MODE=$* $(call layout_stage,flow/views_sdc.tcl,$(FLOW_OUT)/views_$*.log)

$(VIEWS)/tunja_sc.v: $(FLOW_OUT)/8_final.odb
	mkdir -p $(VIEWS)
	cp $(FLOW_OUT)/8_final.v $@

$(VIEWS)/tunja_sc.gds: $(FLOW_OUT)/tunja_sc.gds
	mkdir -p $(VIEWS)
	cp $< $@

# The views check, on an abstract and a fast model each short of a pin, the fast model
# with the slow clock-to-output, and an empty file.
check-views-faults:
	mkdir -p $(FLOW_OUT)
	! python3 flow/check_views.py --netlist tests/cases/views/ports.v --lef tests/cases/views/pin_missing.lef \
	  --slow tests/cases/views/slow.lib --fast tests/cases/views/fast_as_slow.lib \
	  --files tests/cases/views/empty.sdc > $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL file/empty.sdc' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lef/pins' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lib/fast/pins' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lib/fast_before_slow' $(FLOW_OUT)/fault_views.log
	grep -q '^PASS lib/slow/pins' $(FLOW_OUT)/fault_views.log
	echo "every planted views fault caught"

# SIGN-OFF
# The whole sign-off of the final layout, then the project's own checks of the targets
# that it does not measure: skew, insertion and clock slew on its parasitics, the SLVT
# share and hold-buffer area, the floorplan targets and idle power; then the scan shift
# through every chain and the hand-off views. Every check runs, and the target fails if
# any of them failed.
signoff: $(FLOW_OUT)/tunja_sc.gds check-signoff-faults check-scan-faults check-views-faults
	status=0; \
	signoff run signoff/tunja_sc.toml || status=1; \
	python3 signoff/check_clock_tree.py --def $(FLOW_OUT)/8_final.def --spef $(BUILD)/signoff/tunja_sc/parasitics \
	  --sdc $(SDC) --work $(FLOW_OUT)/clock_tree --macro-table $(FLOW_OUT)/views/macro_clock_insertion.csv || status=1; \
	python3 signoff/check_cells.py --def $(FLOW_OUT)/8_final.def || status=1; \
	python3 flow/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/4_place.def || status=1; \
	python3 signoff/idle_power.py --out $(BUILD)/power_windows || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_OUT)/8_final.v || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# The project's own sign-off checks, each on a planted fault.
check-signoff-faults:
	mkdir -p $(FLOW_OUT)
	! python3 signoff/check_clock_tree.py --sdc $(SDC) --tables tests/cases/clock_skewed_func_SS.csv > $(FLOW_OUT)/fault_skew.log
	grep -q '^FAIL skew/' $(FLOW_OUT)/fault_skew.log
	grep -q '^FAIL insertion/' $(FLOW_OUT)/fault_skew.log
	! python3 signoff/check_clock_tree.py --sdc tests/cases/clock_slew_limit.sdc --tables tests/cases/clock_slow_edges_func_SS.csv > $(FLOW_OUT)/fault_slew.log
	grep -q '^FAIL slew/' $(FLOW_OUT)/fault_slew.log
	! python3 signoff/check_cells.py --def tests/cases/cells_slvt_heavy.def > $(FLOW_OUT)/fault_slvt.log
	grep -q '^FAIL slvt_share' $(FLOW_OUT)/fault_slvt.log
	! python3 signoff/check_cells.py --def tests/cases/cells_hold_heavy.def > $(FLOW_OUT)/fault_hold.log
	grep -q '^FAIL hold_buffer_area' $(FLOW_OUT)/fault_hold.log
	! python3 signoff/idle_power.py --reports tests/cases/power/idle_high.json tests/cases/power/busy.json > $(FLOW_OUT)/fault_idle.log
	grep -q '^FAIL idle power' $(FLOW_OUT)/fault_idle.log
	echo "every planted fault caught"

# SCAN SHIFT
# Every chain of a layout netlist is traced from scan_in to scan_out, then shifted in
# simulation from X at the shift clock, and each scan_out must give its chain's stream
# after exactly the traced length.
NETLIST ?= $(FLOW_OUT)/8_final.v
SCAN_OUT := $(BUILD)/scan_sim
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard models/*.sv))

# $(call scan_prepare,NETLIST,DIR) and $(call scan_check,DIR)
define scan_prepare
python3 signoff/scan_shift.py prepare --netlist $(1) --cells $(CELL_MODELS) --models $(MACRO_MODELS) --work $(2)
$(call scan_shift,tunja_sc_scan_tb,$(2)/sources.f,tb/scan/tunja_sc_scan_tb.sv,$(2)/shift.log)
endef
scan_check = python3 signoff/scan_shift.py check --work $(1) --log $(1)/shift.log

scan-shift:
	$(call scan_prepare,$(NETLIST),$(SCAN_OUT))
	$(call scan_check,$(SCAN_OUT))

# Chains 3, 5, 9 and 12 broken in a copy of the netlist; the others must still pass.
check-scan-faults:
	mkdir -p $(SCAN_OUT)/faults
	python3 tests/cases/scan/plant_faults.py $(NETLIST) $(SCAN_OUT)/faults/tunja_sc.v
	$(call scan_prepare,$(SCAN_OUT)/faults/tunja_sc.v,$(SCAN_OUT)/faults)
	! $(call scan_check,$(SCAN_OUT)/faults) > $(SCAN_OUT)/faults/check.log
	cat $(SCAN_OUT)/faults/check.log
	grep -q '^FAIL chain 3: [0-9]* flops traced' $(SCAN_OUT)/faults/check.log
	grep -q '^FAIL chain 5: trace ends at scan_out\[9\]' $(SCAN_OUT)/faults/check.log
	grep -q '^FAIL chain 9: trace ends at scan_out\[5\]' $(SCAN_OUT)/faults/check.log
	grep -q '^FAIL chain 12: trace' $(SCAN_OUT)/faults/check.log
	grep -q '^FAIL flops' $(SCAN_OUT)/faults/check.log
	test $$(grep -c '^PASS chain' $(SCAN_OUT)/faults/check.log) -eq 12
	echo "every planted scan fault caught"

.PHONY: scan-shift check-scan-faults

# CHECKS
# The last netlist of the flow against the RTL, with scan_en held low.
eqcheck: $(FLOW_OUT)/3_global_place.odb
	$(call equivalence,$(RTL),$(SYNTH_OUT)/tunja_sc.v,$(FLOW_OUT)/3_global_place.v,$(realpath $(BUILD))/eqcheck,$(SYNTH_OUT)/hints)

# Constraints and taps of the legalized design in every mode and corner.
early: $(FLOW_OUT)/4_place.odb
	signoff run signoff/tunja_sc.toml --early $(FLOW_OUT)/4_place.def --out $(SIGNOFF_OUT)

# The placed design and the flow's settings against the floorplan and scan targets.
check-floorplan: $(FLOW_OUT)/4_place.odb
	python3 flow/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/4_place.def
	! python3 flow/check_floorplan.py --settings tests/cases/settings_off_target.tcl --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/4_place.def > $(FLOW_OUT)/check_bad.log
	grep -q FAIL $(FLOW_OUT)/check_bad.log

# The flow's own checks, each on a planted fault.
check-flow-faults: $(FLOW_OUT)/4_place.odb
	$(call layout_stage,tests/cases/flow_faults.tcl,$(FLOW_OUT)/flow_faults.log)
	grep caught $(FLOW_OUT)/flow_faults.log

# Smoke test of the clock root, with the kit's cells behind the wrappers.
test-clocks:
	$(call simulate,sc_clocks_tb,rtl/sc_pkg.sv rtl/sc_clocks.sv rtl/sc_clock_gate.sv rtl/sc_clock_buf.sv rtl/sc_clock_mux.sv tb/unit/clocks/sc_clocks_tb.sv)

# FUNCTION
# The testbench, its coverage and mutants, and the protocol models (outside CI).
bench:
	signoff run signoff/tunja_sc.toml --only lock,design,bench --out $(BUILD)/function

mutants:
	signoff run signoff/tunja_sc.toml --only lock,design,bench,mutants --out $(BUILD)/mutants

model:
	bash proto/run.sh

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/tunja_sc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_function
	$(MAKE) global_place eqcheck place check-floorplan check-flow-faults early check-views-faults
	$(MAKE) check-scan-faults scan-shift NETLIST=$(FLOW_OUT)/4_place.v

.PHONY: bench mutants model ci
