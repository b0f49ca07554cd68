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

.PHONY: synth floorplan global_place place clock_tree global_route route final gds views check-views-faults signoff check-signoff-faults equivalence early check-floorplan check-flow-faults test-clocks check-bounds-faults FORCE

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

PICTURE_DIR := runs
PICTURES := $(addprefix $(PICTURE_DIR)/,layout.png clock_tree.png congestion.png placement.png)

final: $(FLOW_OUT)/8_final.odb $(PICTURES)

$(FLOW_OUT)/8_final.odb: $(FLOW_OUT)/8_final.sha256
	$(call layout_stage,flow/final.tcl,$(FLOW_OUT)/8_final.log)

# PICTURES
# Routed view and clock tree from the final DEF, congestion from a second global route
# of the placed DEF, placement by unit drawn by KLayout.
PICTURE_INPUTS := $(FLOW_OUT)/8_final.def $(FLOW_OUT)/6_global_route.def flow/settings.tcl \
  flow/picture_common.tcl flow/picture.tcl flow/picture_congestion.tcl flow/picture_placement.py
$(eval $(call stamp,$(FLOW_OUT)/picture.sha256,$(PICTURE_INPUTS)))
$(FLOW_OUT)/picture.sha256: $(FLOW_OUT)/8_final.odb $(FLOW_OUT)/6_global_route.odb

$(PICTURES) &: $(FLOW_OUT)/picture.sha256
	$(call layout_picture,flow/picture.tcl,$(FLOW_OUT)/picture.log,$(PICTURE_DIR))
	$(call layout_picture,flow/picture_congestion.tcl,$(FLOW_OUT)/picture_congestion.log,$(PICTURE_DIR))
	$(PYTHON_EXE) flow/picture_placement.py --def $(FLOW_OUT)/8_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --out $(PICTURE_DIR)/placement.png > $(FLOW_OUT)/picture_placement.log 2>&1 || { tail -20 $(FLOW_OUT)/picture_placement.log; exit 1; }

# GDS
# The final DEF with the cells' own layouts, streamed by the platform's layer map.
gds: $(FLOW_OUT)/tunja_sc.gds

$(FLOW_OUT)/tunja_sc.gds: $(FLOW_OUT)/8_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_OUT)/8_final.def --out $@ > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing model and parasitics come from a session of its own, and so do the
# constraints of each mode at each corner and the abstract.
# VIEWS_FROM names the folder of the final layout and VIEWS the folder written, so that
# views of a saved layout can be built elsewhere. The SRAMs' clock insertion is taken from
# the tables that the clock tree check of make signoff measures in the layout folder.
VIEWS_FROM ?= $(FLOW_OUT)
VIEWS ?= $(VIEWS_FROM)/views
export VIEWS_FROM VIEWS
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tunja_sc_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tunja_sc_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tunja_sc_$(mode)_$(corner).sdc))
VIEW_FILES := $(VIEWS)/tunja_sc.lef $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_SDCS) \
  $(addprefix $(VIEWS)/,tunja_sc.v tunja_sc.gds tunja_sc_scan.json macro_clock_insertion.csv)
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach sdc,project view,$(VIEWS)/timing/$(mode)_$(corner)_$(sdc).csv)))
CLOCK_TABLES := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS_FROM)/clock_tree/$(mode)_$(corner).csv))

views: $(VIEW_FILES) $(VIEW_TIMING)
	python3 flow/check_views.py --netlist $(VIEWS)/tunja_sc.v --lef $(VIEWS)/tunja_sc.lef \
	  --slow $(VIEWS)/tunja_sc_slow.lib --typical $(VIEWS)/tunja_sc_typical.lib --fast $(VIEWS)/tunja_sc_fast.lib \
	  --sdc $(VIEW_SDCS) --timing $(VIEW_TIMING) --scan $(VIEWS)/tunja_sc_scan.json \
	  --macro-table $(VIEWS)/macro_clock_insertion.csv --files $(VIEW_FILES)

$(VIEWS)/tunja_sc.lef: $(VIEWS_FROM)/8_final.odb flow/views_abstract.tcl flow/views_finish.py
	mkdir -p $(VIEWS)/work
	$(call layout_stage,flow/views_abstract.tcl,$(VIEWS)/work/abstract.log)
	python3 flow/views_finish.py abstract $(VIEWS)/work/tunja_sc.lef $@

$(VIEWS)/tunja_sc_%.lib $(VIEWS)/tunja_sc_%.spef: $(VIEWS_FROM)/8_final.odb $(SDC) flow/views.tcl flow/views_finish.py
	mkdir -p $(VIEWS)/work
	CORNER=$* $(call layout_stage,flow/views.tcl,$(VIEWS)/work/views_$*.log)
	python3 flow/views_finish.py liberty $(VIEWS)/work/tunja_sc_$*.lib $(VIEWS)/tunja_sc_$*.lib

# The session that writes a mode's SDC at a corner times the ports on the block's SDC,
# and one more times them on the written file alone.
$(VIEWS)/tunja_sc_%.sdc $(VIEWS)/timing/%_project.csv: $(VIEWS_FROM)/8_final.odb $(VIEW_SPEFS) $(SDC) flow/views_sdc.tcl
	mkdir -p $(VIEWS)/timing
	VIEW_RUN=$* SDC_FROM=project $(call layout_stage,flow/views_sdc.tcl,$(VIEWS)/work/sdc_$*.log)

$(VIEWS)/timing/%_view.csv: $(VIEWS)/tunja_sc_%.sdc flow/views_sdc.tcl
	VIEW_RUN=$* SDC_FROM=view $(call layout_stage,flow/views_sdc.tcl,$(VIEWS)/work/sdc_$*_alone.log)

$(VIEWS)/tunja_sc.v: $(VIEWS_FROM)/8_final.odb
	mkdir -p $(VIEWS)
	cp $(VIEWS_FROM)/8_final.v $@

$(VIEWS)/tunja_sc.gds: $(VIEWS_FROM)/tunja_sc.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tunja_sc_scan.json: $(VIEWS)/tunja_sc.v flow/scan_chains.py signoff/scan_shift.py
	python3 flow/scan_chains.py --netlist $< --out $@

# The clock tree check also judges skew, insertion and clock slew, which is the sign-off's
# part, so its verdict is kept in the log and only a missing table stops the views.
$(VIEWS)/macro_clock_insertion.csv: $(CLOCK_TABLES) $(SDC)
	mkdir -p $(VIEWS)/work
	rm -f $@
	python3 signoff/check_clock_tree.py --sdc $(SDC) --tables $(CLOCK_TABLES) --macro-table $@ > $(VIEWS)/work/clock_tree.log || true
	test -s $@ || { tail -5 $(VIEWS)/work/clock_tree.log; echo "FAIL views: no SRAM clock insertion table"; exit 1; }

$(CLOCK_TABLES):
	@echo "FAIL views: no clock tree table $@; the clock tree check of make signoff measures it"; exit 1

# The committed abstract and timing models, which the sign-off holds equal to rebuilt ones.
views-commit: $(VIEWS)/tunja_sc.lef $(VIEW_MODELS)
	mkdir -p views
	cp $^ views/

# The views check on planted faults: an abstract and a fast model each short of a pin, a
# fast model with the slow clock-to-output, a typical one with the slow delays, an empty
# file, a mode SDC that sources an outside script, a port budget timed apart from the block's SDC,
# a broken scan description and an SRAM table without the typical corner; then an
# abstract with the supply pins obstructed, a layer left open and pins off their edge.
VIEW_CASES := tests/cases/views
check-views-faults:
	mkdir -p $(FLOW_OUT)
	! python3 flow/check_views.py --netlist $(VIEW_CASES)/ports.v --lef $(VIEW_CASES)/pin_missing.lef \
	  --slow $(VIEW_CASES)/slow.lib --typical $(VIEW_CASES)/typical_as_slow.lib --fast $(VIEW_CASES)/fast_as_slow.lib \
	  --sdc $(VIEW_CASES)/sourced_func.sdc --timing $(VIEW_CASES)/timing/func_slow_project.csv $(VIEW_CASES)/timing/func_slow_view.csv \
	  --scan $(VIEW_CASES)/scan_broken.json --macro-table $(VIEW_CASES)/macro_without_typical.csv \
	  --files $(VIEW_CASES)/empty.sdc > $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL file/empty.sdc' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lef/pins' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lib/fast/pins' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lib/fast_before_typical' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL lib/typical_before_slow' $(FLOW_OUT)/fault_views.log
	grep -q '^PASS lib/slow/pins' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL sdc/sourced_func.sdc/standalone' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL timing/func/slow' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL scan/chains' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL scan/flops' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL scan/modes' $(FLOW_OUT)/fault_views.log
	grep -q '^FAIL macro_table/complete' $(FLOW_OUT)/fault_views.log
	! python3 flow/check_views.py --netlist $(VIEW_CASES)/ports.v --lef $(VIEW_CASES)/abstract_faults.lef \
	  > $(FLOW_OUT)/fault_abstract.log
	grep -q '^FAIL lef/supply_access' $(FLOW_OUT)/fault_abstract.log
	grep -q '^FAIL lef/obstructions' $(FLOW_OUT)/fault_abstract.log
	grep -q '^FAIL lef/edges' $(FLOW_OUT)/fault_abstract.log
	grep -q '^PASS lef/pins' $(FLOW_OUT)/fault_abstract.log
	echo "every planted views fault caught"

.PHONY: views-commit

# SIGN-OFF
# make signoff signs off release 1.2, the 1,100 MHz grade (flow1100/grade.mk), the only
# release offered. It builds the layout, abstract and timing models first, since the
# sign-off holds the committed ones equal to them, then runs the whole sign-off into build/signoff/NAME and the
# project's own checks of the targets that it does not measure: skew, insertion and clock
# slew on its parasitics, the SLVT share and hold-buffer area, the floorplan targets and
# idle power; then the scan shift through every chain, the hand-off views, the record of
# the worst paths, and scan capture timed and simulated. SIGNOFF_ARGS passes --record or
# --release to the sign-off. One whole sign-off takes about two hours and up to 30 GB of
# the machine's 47 (runs/make_signoff.rst). Both logs go to $(SIGNOFF_LOGS)/NAME and are printed; the
# checks run even after a failed sign-off, and the target fails if either failed.
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# $(call signoff_release,NAME,CONFIG,CHECKS)
define signoff_release
rm -rf $(SIGNOFF_LOGS)/$(1) && mkdir -p $(SIGNOFF_LOGS)/$(1)
status=0; \
signoff run $(2) --out $(BUILD)/signoff/$(1) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1)/signoff.log 2>&1 || status=1; \
cat $(SIGNOFF_LOGS)/$(1)/signoff.log; \
$(MAKE) --no-print-directory $(3) > $(SIGNOFF_LOGS)/$(1)/checks.log 2>&1 || status=1; \
cat $(SIGNOFF_LOGS)/$(1)/checks.log; \
exit $$status
endef

signoff: grade-signoff

# OWN CHECKS OF A LAYOUT
# LAYOUT is the folder of a routed layout, PARASITICS the sign-off's extraction of it and
# RESULTS the folder of the checks' work, so that another release's layout takes the same
# checks. The floorplan check reads FLOOR_SETTINGS and FLOOR_DEF and follows the chains in
# PLACED_DEF, and the idle power runs the sign-off configuration SIGNOFF_CONFIG.
LAYOUT ?= $(BUILD)/flow
RESULTS ?= $(BUILD)
PLACED_DEF ?= $(LAYOUT)/4_place.def
FLOOR_SETTINGS ?= flow/settings.tcl
FLOOR_DEF ?= $(FLOW_OUT)/1_floorplan.def
SIGNOFF_CONFIG ?= signoff/tunja_sc.toml

layout-checks:
	status=0; \
	python3 signoff/check_clock_tree.py --timer "$(TIMER)" --def $(LAYOUT)/8_final.def --spef $(PARASITICS) \
	  --sdc $(SDC) --work $(LAYOUT)/clock_tree --macro-table $(VIEWS)/macro_clock_insertion.csv || status=1; \
	python3 signoff/check_cells.py --def $(LAYOUT)/8_final.def || status=1; \
	python3 flow/check_floorplan.py --settings $(FLOOR_SETTINGS) --floorplan $(FLOOR_DEF) --placed $(PLACED_DEF) || status=1; \
	python3 signoff/idle_power.py --config $(SIGNOFF_CONFIG) --layout $(LAYOUT) --out $(RESULTS)/power_windows || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(LAYOUT)/8_final.v || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) -k --no-print-directory check-capture-faults capture-timing check-capture-sim-faults scan-capture NETLIST=$(LAYOUT)/8_final.v || status=1; \
	$(MAKE) --no-print-directory check-atpg-faults fault-coverage fault-patterns NETLIST=$(LAYOUT)/8_final.v || status=1; \
	exit $$status

.PHONY: layout-checks

# The project's own sign-off checks, each on a planted fault; then the guard that the
# clock-tree and capture timing checks run first, that the parasitics belong to the DEF
# (signoff/parasitics_match.py), on a good case and six bad ones from its generator.
check-signoff-faults:
	mkdir -p $(FLOW_OUT)
	! python3 signoff/check_clock_tree.py --sdc $(SDC) --tables tests/cases/clock_skewed_func_SS.csv > $(FLOW_OUT)/fault_skew.log
	grep -q '^FAIL skew/' $(FLOW_OUT)/fault_skew.log
	grep -q '^FAIL insertion/' $(FLOW_OUT)/fault_skew.log
	! python3 signoff/check_clock_tree.py --sdc tests/cases/clock_slew_limit.sdc --tables tests/cases/clock_slow_edges_func_SS.csv > $(FLOW_OUT)/fault_slew.log
	grep -q '^FAIL slew/' $(FLOW_OUT)/fault_slew.log
	! python3 signoff/check_clock_tree.py --sdc $(SDC) --tables tests/cases/clock_slow_register_func_TT.csv > $(FLOW_OUT)/fault_register_slew.log
	grep -q '^FAIL register_slew/' $(FLOW_OUT)/fault_register_slew.log
	! python3 signoff/check_cells.py --def tests/cases/cells_slvt_heavy.def > $(FLOW_OUT)/fault_slvt.log
	grep -q '^FAIL slvt_share' $(FLOW_OUT)/fault_slvt.log
	! python3 signoff/check_cells.py --def tests/cases/cells_hold_heavy.def > $(FLOW_OUT)/fault_hold.log
	grep -q '^FAIL hold_buffer_area' $(FLOW_OUT)/fault_hold.log
	! python3 signoff/idle_power.py --reports tests/cases/power/idle_high.json tests/cases/power/busy.json > $(FLOW_OUT)/fault_idle.log
	grep -q '^FAIL idle power' $(FLOW_OUT)/fault_idle.log
	rm -rf $(FLOW_OUT)/parasitics_cases
	python3 tests/cases/parasitics/make_cases.py $(FLOW_OUT)/parasitics_cases
	python3 signoff/parasitics_match.py --def tests/cases/parasitics/layout.def --spef $(FLOW_OUT)/parasitics_cases/good/parasitics \
	  --corners SS > $(FLOW_OUT)/fault_parasitics.log
	for case in missing_net extra_net wrong_layout unlisted no_report not_spef; do \
	  ! python3 signoff/parasitics_match.py --def tests/cases/parasitics/layout.def --spef $(FLOW_OUT)/parasitics_cases/$$case/parasitics \
	    --corners SS >> $(FLOW_OUT)/fault_parasitics.log 2>&1 || { echo "FAIL parasitics case $$case passed"; exit 1; }; \
	done
	test $$(grep -c '^FAIL parasitics: the parasitics in' $(FLOW_OUT)/fault_parasitics.log) -eq 6
	grep -q '^FAIL parasitics: .*missing_net/parasitics/SS.spef: 1 nets of the DEF are missing, such as n1$$' $(FLOW_OUT)/fault_parasitics.log
	grep -q '^FAIL parasitics: .*extra_net/parasitics/SS.spef: 1 nets are not in the DEF, such as stale_net$$' $(FLOW_OUT)/fault_parasitics.log
	grep -q '^FAIL parasitics: .*differs from the DEF that .*wrong_layout/report.json was run on' $(FLOW_OUT)/fault_parasitics.log
	grep -q '^FAIL parasitics: .*unlisted/report.json does not list' $(FLOW_OUT)/fault_parasitics.log
	grep -q '^FAIL parasitics: no sign-off report .*no_report/report.json' $(FLOW_OUT)/fault_parasitics.log
	grep -q '^FAIL parasitics: .*not_spef/parasitics/SS.spef: not a SPEF file' $(FLOW_OUT)/fault_parasitics.log
	echo "every planted fault caught"

# WORST PATHS
# The ten worst setup paths at SS and hold paths at FF of the final layout, in both modes,
# on a sign-off's parasitics, with their class. Where that sign-off's timing reports list
# an endpoint, its slack there is written beside ours.
PARASITICS ?= $(BUILD)/signoff/tunja_sc/parasitics
WORST_OUT := $(RESULTS)/worst_paths
SIGNOFF_TIMING = $(wildcard $(dir $(PARASITICS))timing)

worst-paths:
	python3 signoff/worst_paths.py --timer "$(TIMER)" --def $(LAYOUT)/8_final.def --spef $(PARASITICS) --sdc $(SDC) \
	  --work $(WORST_OUT) $(if $(SIGNOFF_TIMING),--compare $(SIGNOFF_TIMING))

# A report with a line that cannot be read, an empty one and one cut short; then no
# parasitics, and parasitics that no sign-off report ties to the layout.
WORST_CASES := tests/cases/worst_paths
check-worst-paths-faults:
	mkdir -p $(WORST_OUT)/faults/parasitics
	! python3 signoff/worst_paths.py --work $(WORST_OUT)/faults --reports $(WORST_CASES)/unread_line/setup_func_SS.rpt > $(WORST_OUT)/faults/unread_line.log
	grep -q '^FAIL worst_paths: .*setup_func_SS.rpt:[0-9]*: cannot parse' $(WORST_OUT)/faults/unread_line.log
	! python3 signoff/worst_paths.py --work $(WORST_OUT)/faults --reports $(WORST_CASES)/empty/setup_func_SS.rpt > $(WORST_OUT)/faults/empty.log
	grep -q '^FAIL worst_paths: .*setup_func_SS.rpt: report is empty or cut short' $(WORST_OUT)/faults/empty.log
	! python3 signoff/worst_paths.py --work $(WORST_OUT)/faults --reports $(WORST_CASES)/cut_short/setup_func_SS.rpt > $(WORST_OUT)/faults/cut_short.log
	grep -q '^FAIL worst_paths: .*setup_func_SS.rpt: report is empty or cut short' $(WORST_OUT)/faults/cut_short.log
	! python3 signoff/worst_paths.py --timer "$(TIMER)" --def $(WORST_CASES)/layout_cut.def --spef $(WORST_CASES) --sdc $(SDC) \
	  --work $(WORST_OUT)/faults > $(WORST_OUT)/faults/no_parasitics.log 2>&1
	grep -q '^FAIL worst_paths: no parasitics' $(WORST_OUT)/faults/no_parasitics.log
	touch $(WORST_OUT)/faults/parasitics/SS.spef $(WORST_OUT)/faults/parasitics/FF.spef
	! python3 signoff/worst_paths.py --timer "$(TIMER)" --def $(WORST_CASES)/layout_cut.def --spef $(WORST_OUT)/faults/parasitics --sdc $(SDC) \
	  --work $(WORST_OUT)/faults > $(WORST_OUT)/faults/layout_cut.log 2>&1
	grep -q '^FAIL worst_paths: parasitics: no sign-off report .*faults/report.json beside the parasitics' $(WORST_OUT)/faults/layout_cut.log
	echo "every planted worst-path fault caught"

.PHONY: worst-paths check-worst-paths-faults

# SCAN SHIFT
# Every chain of a layout netlist is traced from scan_in to scan_out, then shifted in
# simulation from X at the shift clock, and each scan_out must give its chain's stream
# after exactly the traced length.
NETLIST ?= $(FLOW_OUT)/8_final.v
SCAN_OUT := $(RESULTS)/scan_sim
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

# SCAN CAPTURE TIMING
# Setup at the shift period and hold with scan_mode high and scan_en low, at every corner,
# on the routed layout and the sign-off's parasitics.
CAPTURE_LAYOUT ?= $(LAYOUT)
CAPTURE_SPEF ?= $(PARASITICS)

capture-timing:
	python3 signoff/check_capture.py --timer "$(TIMER)" --def $(CAPTURE_LAYOUT)/8_final.def --spef $(CAPTURE_SPEF) \
	  --sdc $(SDC) --work $(RESULTS)/capture_timing

# Capture constraints with 1 ns left of the period and a 300 ps hold margin, at the fast
# corner, and the log of a session that stopped.
check-capture-faults:
	mkdir -p $(RESULTS)/capture_faults
	! python3 signoff/check_capture.py --timer "$(TIMER)" --def $(CAPTURE_LAYOUT)/8_final.def --spef $(CAPTURE_SPEF) \
	  --sdc tests/cases/capture/tight_capture.sdc --work $(RESULTS)/capture_faults --corners FF > $(RESULTS)/capture_faults/tight.log
	grep -q '^FAIL setup/FF' $(RESULTS)/capture_faults/tight.log
	grep -q '^FAIL hold/FF' $(RESULTS)/capture_faults/tight.log
	! python3 signoff/check_capture.py --sdc $(SDC) --logs --work tests/cases/capture/stopped --corners SS > $(RESULTS)/capture_faults/stopped.log
	grep -q '^FAIL session/SS' $(RESULTS)/capture_faults/stopped.log
	echo "every planted capture timing fault caught"

.PHONY: capture-timing check-capture-faults

# SCAN CAPTURE
# Random flop states go in through every chain of a layout netlist, one clock is captured
# with scan_en low and scan_mode high, and the states unloaded must equal those of the
# synthesized netlist, loaded with the same states and inputs.
CAPTURE_OUT := $(RESULTS)/capture_sim
REFERENCE_NETLIST ?= $(SYNTH_OUT)/tunja_sc.v

# $(call capture_prepare,NETLIST,DIR) and $(call capture_check,DIR)
define capture_prepare
python3 signoff/scan_capture.py prepare --netlist $(1) --reference $(REFERENCE_NETLIST) --cells $(CELL_MODELS) --models $(MACRO_MODELS) --work $(2)
$(call scan_capture,tunja_sc_capture_tb,$(2)/layout.f,tb/scan/tunja_sc_capture_tb.sv,$(2)/layout.log)
$(call scan_capture,tunja_sc_capture_ref_tb,$(2)/reference.f,tb/scan/tunja_sc_capture_ref_tb.sv,$(2)/reference.log)
endef
capture_check = python3 signoff/scan_capture.py check --work $(1) --layout-log $(1)/layout.log --reference-log $(1)/reference.log --liberty $(FAULT_LIBS)

scan-capture:
	$(call capture_prepare,$(NETLIST),$(CAPTURE_OUT))
	$(call capture_check,$(CAPTURE_OUT))

# A write data register with its D tied low, two registers with their D nets traded, the
# swap tracker's clock gate with its enable tied low, and a register fed by an SRAM's read
# data, whose unknown no proof may accept, in a copy of the netlist.
check-capture-sim-faults:
	mkdir -p $(CAPTURE_OUT)/faults
	python3 tests/cases/scan/plant_capture_faults.py $(NETLIST) $(CAPTURE_OUT)/faults/tunja_sc.v
	$(call capture_prepare,$(CAPTURE_OUT)/faults/tunja_sc.v,$(CAPTURE_OUT)/faults)
	! $(call capture_check,$(CAPTURE_OUT)/faults) > $(CAPTURE_OUT)/faults/check.log
	cat $(CAPTURE_OUT)/faults/check.log
	grep -q '^FAIL scan capture' $(CAPTURE_OUT)/faults/check.log
	grep -qF 'flop \u_dram.wr_or_data_q[5]$$_DFFE_PP_: reference 1, layout 0' $(CAPTURE_OUT)/faults/mismatches.txt
	grep -qF 'flop \u_dram.wr_sk_strb_q[37]$$_DFFE_PP_:' $(CAPTURE_OUT)/faults/mismatches.txt
	grep -qF 'flop \u_dram.wr_or_data_q[54]$$_DFFE_PP_:' $(CAPTURE_OUT)/faults/mismatches.txt
	grep -q '^  unit u_swap: ' $(CAPTURE_OUT)/faults/check.log
	grep -qE 'flop \\u_dram.wr_or_data_q\[7\]\$$_DFFE_PP_: reference [01], layout x \(D can differ' $(CAPTURE_OUT)/faults/mismatches.txt
	echo "every planted capture fault caught"

.PHONY: scan-capture check-capture-sim-faults

# FAULT COVERAGE
# Single stuck-at faults on every cell pin of a layout netlist, in one capture with
# scan_mode high and scan_en low: random patterns first, then a SAT call for each fault
# left. The cell functions come from the kit's Liberty files.
FAULT_OUT := $(RESULTS)/fault_coverage
ATPG_OUT := $(RESULTS)/atpg
FAULT_SIM := $(ATPG_OUT)/fault_sim
FAULT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib)
FAULT_SCAN ?= $(VIEWS)/tunja_sc_scan.json
SAT_CALLS ?= 400000
SAT_SECONDS ?= 10
FAULT_COVERAGE = python3 signoff/fault_coverage.py --liberty $(FAULT_LIBS) --simulator $(FAULT_SIM) --threads 4

$(FAULT_SIM): signoff/fault_sim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

fault-coverage: $(FAULT_SIM)
	$(FAULT_COVERAGE) --netlist $(NETLIST) $(if $(FAULT_SCAN),--scan $(FAULT_SCAN)) --sat-calls $(SAT_CALLS) \
	  --sat-seconds $(SAT_SECONDS) --work $(FAULT_OUT)

# Eight of the patterns, half random and half from SAT, loaded through the chains of the
# layout netlist in the scan capture testbench with the kit's cell models. Every captured
# value that the fault simulator predicts as known must come out equal.
FAULT_PATTERNS_OUT := $(ATPG_OUT)/patterns_sim
ATPG_CASES := tests/cases/atpg

fault-patterns:
	python3 signoff/fault_patterns.py prepare --netlist $(NETLIST) --coverage $(FAULT_OUT) --cells $(CELL_MODELS) \
	  --models $(MACRO_MODELS) --work $(FAULT_PATTERNS_OUT)
	$(call scan_capture,tunja_sc_capture_tb,$(FAULT_PATTERNS_OUT)/layout.f,tb/scan/tunja_sc_capture_tb.sv,$(FAULT_PATTERNS_OUT)/layout.log)
	python3 signoff/fault_patterns.py check --work $(FAULT_PATTERNS_OUT) --log $(FAULT_PATTERNS_OUT)/layout.log
	flop=$$(python3 $(ATPG_CASES)/flip_prediction.py $(FAULT_PATTERNS_OUT) $(FAULT_PATTERNS_OUT)/flipped); \
	! python3 signoff/fault_patterns.py check --work $(FAULT_PATTERNS_OUT)/flipped --log $(FAULT_PATTERNS_OUT)/layout.log \
	  > $(FAULT_PATTERNS_OUT)/flipped.log; \
	grep -qF "flop $$flop: predicted" $(FAULT_PATTERNS_OUT)/flipped.log
	echo "a flipped prediction is caught"

# Five netlists that must not be read, a missing and a crashing z3, a small netlist whose
# fault classes are known by hand, and its result with one fault left unclassified.
ATPG_FAULTS := $(ATPG_OUT)/faults

check-atpg-faults: $(FAULT_SIM)
	rm -rf $(ATPG_FAULTS) && mkdir -p $(ATPG_FAULTS)
	for name in unknown_cell undriven two_drivers no_function parse_error; do \
	  ! $(FAULT_COVERAGE) --liberty $(FAULT_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib \
	    --netlist $(ATPG_CASES)/$$name.v --top atpg_$$name --work $(ATPG_FAULTS)/$$name > $(ATPG_FAULTS)/$$name.log; \
	  cat $(ATPG_FAULTS)/$$name.log; \
	done
	grep -q '^FAIL fault coverage: no Liberty cell for XOR2x9_ASAP7_75t_R' $(ATPG_FAULTS)/unknown_cell.log
	grep -q '^FAIL fault coverage: 1 undriven nets, such as n2' $(ATPG_FAULTS)/undriven.log
	grep -q '^FAIL fault coverage: net n1 has 2 drivers' $(ATPG_FAULTS)/two_drivers.log
	grep -q '^FAIL fault coverage: no function for fakeregfile_32x46 output rdata_out' $(ATPG_FAULTS)/no_function.log
	grep -q "^FAIL fault coverage: expected ';', read 'wire'" $(ATPG_FAULTS)/parse_error.log
	! $(FAULT_COVERAGE) --netlist $(ATPG_CASES)/good.v --top atpg_good --z3 $(ATPG_FAULTS)/no_z3 \
	  --work $(ATPG_FAULTS)/no_z3_run > $(ATPG_FAULTS)/no_z3.log
	grep -q '^FAIL fault coverage: no z3 at' $(ATPG_FAULTS)/no_z3.log
	! $(FAULT_COVERAGE) --netlist $(ATPG_CASES)/good.v --top atpg_good --z3 $(ATPG_CASES)/crashing_z3.sh \
	  --work $(ATPG_FAULTS)/crash > $(ATPG_FAULTS)/crash.log
	grep -q '^FAIL fault simulator: z3 gave no verdict' $(ATPG_FAULTS)/crash.log
	$(FAULT_COVERAGE) --netlist $(ATPG_CASES)/good.v --top atpg_good --work $(ATPG_FAULTS)/good > $(ATPG_FAULTS)/good.log
	diff $(ATPG_CASES)/good_expected.csv $(ATPG_FAULTS)/good/faults.csv
	grep -qx 'detected,28,50.000' $(ATPG_FAULTS)/good/summary.csv
	mkdir -p $(ATPG_FAULTS)/unclassified
	cp $(ATPG_FAULTS)/good/graph.json $(ATPG_FAULTS)/good/faults.txt $(ATPG_FAULTS)/unclassified
	line=$$(grep -nx 'u_and/B sa1' $(ATPG_FAULTS)/good/faults.txt | cut -d: -f1); \
	sed "s/^$$((line - 1)) .*/$$((line - 1)) pending/" $(ATPG_FAULTS)/good/result.txt > $(ATPG_FAULTS)/unclassified/result.txt
	! $(FAULT_COVERAGE) --report-only --netlist $(ATPG_CASES)/good.v --work $(ATPG_FAULTS)/unclassified \
	  > $(ATPG_FAULTS)/unclassified.log
	grep -q '^FAIL fault coverage: fault u_and/B sa1 left unclassified (pending)' $(ATPG_FAULTS)/unclassified.log
	echo "every planted fault coverage fault caught, and the small netlist gives its expected classes"

.PHONY: fault-coverage fault-patterns check-atpg-faults

# CHECKS
# The last netlist of the flow against the RTL, with scan_en held low.
equivalence: $(FLOW_OUT)/3_global_place.odb
	$(call equivalence,$(RTL),$(SYNTH_OUT)/tunja_sc.v,$(FLOW_OUT)/3_global_place.v,$(realpath $(BUILD))/equivalence,$(SYNTH_OUT)/hints)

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

# Each patch lets one pointer of the packer's line queue pass the queue's 40 entries, and
# the workload run must then stop on that pointer's bound check. The run is cut at the
# first check that fires, because every later cycle repeats it.
BOUNDS_OUT := $(BUILD)/bounds
BOUNDS_FAULTS := $(sort $(wildcard tests/cases/bounds/*.patch))
BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BOUNDS_BENCH = $(BENCH_FILES)

check-bounds-faults:
	rm -rf $(BOUNDS_OUT) && mkdir -p $(BOUNDS_OUT)
	$(call simulate,tunja_sc_tb,$(MACRO_MODELS) $(RTL) $(BOUNDS_BENCH) +test=workload +period_ns=1) > $(BOUNDS_OUT)/unpatched.log 2>&1
	grep -qx 'BENCH PASS' $(BOUNDS_OUT)/unpatched.log
	! grep -q 'past entry' $(BOUNDS_OUT)/unpatched.log
	for fault in $(BOUNDS_FAULTS); do \
	  pointer=$$(basename $$fault .patch); work=$(BOUNDS_OUT)/$$pointer; \
	  mkdir -p $$work && cp -r rtl $$work/rtl && patch -s -p1 -d $$work < $$fault || exit 1; \
	  { $(call simulate,tunja_sc_tb,$(MACRO_MODELS) $(patsubst rtl/%,$$work/rtl/%,$(RTL)) $(BOUNDS_BENCH) +test=workload +period_ns=1) 2>&1 || true; } | { grep -m1 'past entry' || true; } > $$work/first.log; \
	  grep -q "pointer $$pointer at" $$work/first.log || { echo "$$pointer: its bound check was not the first to fire"; exit 1; }; \
	  echo "$$pointer: $$(cat $$work/first.log)"; \
	done
	echo "every planted bound fault caught"

# FUNCTION
# The testbench, its coverage and mutants, and the protocol models (outside CI).
bench:
	signoff run signoff/tunja_sc.toml --only lock,design,bench --out $(BUILD)/function

mutants:
	signoff run signoff/tunja_sc.toml --only lock,design,bench,mutants --out $(BUILD)/mutants

model:
	bash proto/run.sh

# CONTINUOUS INTEGRATION
# Three lanes side by side, each a make of its own with one job at a time: the grade's
# testbench with coverage and mutants, then its unit benches; the grade's flow through
# placement with its checks, the early sign-off, and the scan shift and capture of the
# placed netlist; and the project's checks on planted faults. Each lane's output is
# printed together when it ends, and CI fails if any lane fails.
ci:
	$(MAKE) -j3 --output-sync=recurse --no-print-directory ci-function ci-layout ci-faults

ci-function: eco-tb
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_function
	$(MAKE) -j1 grade-unit grade-cases grade-more-cases

ci-layout:
	$(MAKE) -j1 grade-global-place grade-equivalence grade-place grade-check-floorplan grade-check-flow-faults grade-early
	$(MAKE) -j1 check-scan-faults scan-shift NETLIST=$(GRADE_FLOW)/4_place.v RESULTS=$(GRADE_BUILD)/ci
	$(MAKE) -j1 check-capture-sim-faults scan-capture NETLIST=$(GRADE_FLOW)/4_place.v REFERENCE_NETLIST=$(GRADE_SYNTH)/tunja_sc.v \
	  RESULTS=$(GRADE_BUILD)/ci

ci-faults:
	$(MAKE) -j1 check-views-faults grade-check-bounds-faults check-worst-paths-faults check-atpg-faults check-signoff-faults

.PHONY: bench mutants model ci ci-function ci-layout ci-faults

include eco/eco.mk
include flow1100/grade.mk

