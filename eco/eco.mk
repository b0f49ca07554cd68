ECO_BUILD ?= $(BUILD)/eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_CONFIG := signoff/tunja_sc_eco.toml
include eco/netlist.mk
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch

.PHONY: eco-sources eco-rtl eco-tb eco-synth eco-equivalence eco-equivalence-layout eco-layout \
  eco-view-models eco-views-commit eco-layout-checks eco-bench eco-mutants

# SOURCES
# Each tree is copied and patched in a folder of its own and moved into place only when
# every hunk applies exactly, so a failed patch leaves no tree behind.
$(eval $(call stamp,$(ECO_BUILD)/rtl.sha256,$(sort $(wildcard rtl/*)) $(ECO_RTL_PATCH)))
$(eval $(call stamp,$(ECO_BUILD)/tb.sha256,$(sort $(shell find tb -type f)) $(ECO_TB_PATCH)))

# $(call eco_patch,TREE,PATCH)
define eco_patch
test -s $(2) || { echo "FAIL eco-sources: $(2) is empty"; exit 1; }
rm -rf $(ECO_BUILD)/$(1) $(ECO_BUILD)/$(1)_new && mkdir -p $(ECO_BUILD)/$(1)_new
cp -r $(1) $(ECO_BUILD)/$(1)_new/$(1)
patch -p1 --force --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/$(1)_new < $(2) | tee $@ || { echo "FAIL eco-sources: $(2) does not apply to $(1)/"; exit 1; }
mv $(ECO_BUILD)/$(1)_new/$(1) $(ECO_BUILD)/$(1) && rmdir $(ECO_BUILD)/$(1)_new
endef

eco-sources: eco-rtl eco-tb

eco-rtl: $(ECO_BUILD)/rtl_patch.log

eco-tb: $(ECO_BUILD)/tb_patch.log

$(ECO_BUILD)/rtl_patch.log: $(ECO_BUILD)/rtl.sha256
	$(call eco_patch,rtl,$(ECO_RTL_PATCH))

$(ECO_BUILD)/tb_patch.log: $(ECO_BUILD)/tb.sha256
	$(call eco_patch,tb,$(ECO_TB_PATCH))

# SYNTHESIS
# The script and constraints of release 1.0 on the patched RTL, package first as there.
# The patched files follow from rtl/ and the patch, so their stamp stands for them.
ECO_RTL = $(ECO_BUILD)/rtl/sc_pkg.sv $$(LC_ALL=C ls $(ECO_BUILD)/rtl/*.sv | grep -vxF $(ECO_BUILD)/rtl/sc_pkg.sv)
$(eval $(call stamp,$(ECO_SYNTH)/inputs.sha256,$(ECO_BUILD)/rtl.sha256 $(SDC) tools/synth.tcl))

eco-synth: $(ECO_SYNTH)/tunja_sc.v

$(ECO_SYNTH)/tunja_sc.v: $(ECO_SYNTH)/inputs.sha256 | $(ECO_BUILD)/rtl_patch.log
	rm -rf $(ECO_SYNTH)/stages $(ECO_SYNTH)/hints
	$(SYNTHESIZE) $(ECO_SYNTH) $(SDC) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(ECO_SYNTH)/results.txt
	cat $(ECO_SYNTH)/thresholds.txt

# LAYOUT
# The change placed and routed on 1.0's routed database, build/flow/8_final.odb, in four
# stages: the netlist change with the new cells placed, their trees and chains; the route
# of the new and touched nets with repair on them alone; hold pads on the ends that the
# extracted wires show under 5 ps; fill and the final views.
export ECO_OUT := $(abspath $(ECO_FLOW))
export ECO_START := $(abspath $(FLOW_OUT))
ECO_CHANGE_JSON := $(ECO_CHANGE)/change.json

eco-layout: $(ECO_FLOW)/8_final.odb $(ECO_FLOW)/tunja_sc.gds

$(eval $(call stamp,$(ECO_FLOW)/change.sha256,$(ECO_CHANGE_JSON) eco/change_tcl.py))
$(eval $(call stamp,$(ECO_FLOW)/1_eco_place.sha256,$(FLOW_OUT)/8_final.odb $(ECO_FLOW)/change.tcl $(ROUTE_COMMON) eco/eco_place.tcl))
$(eval $(call stamp,$(ECO_FLOW)/2_eco_route.sha256,$(ECO_FLOW)/1_eco_place.odb $(ROUTE_COMMON) eco/eco_route.tcl))
$(eval $(call stamp,$(ECO_FLOW)/3_eco_hold.sha256,$(ECO_FLOW)/2_eco_route.odb $(ROUTE_COMMON) eco/eco_hold.tcl))
$(eval $(call stamp,$(ECO_FLOW)/8_final.sha256,$(ECO_FLOW)/3_eco_hold.odb $(ROUTE_COMMON) eco/eco_final.tcl))

$(ECO_FLOW)/change.tcl: $(ECO_FLOW)/change.sha256
	python3 eco/change_tcl.py --change $(ECO_CHANGE_JSON) --out $@

$(ECO_FLOW)/1_eco_place.odb: $(ECO_FLOW)/1_eco_place.sha256
	$(call layout_stage,eco/eco_place.tcl,$(ECO_FLOW)/1_eco_place.log)

$(ECO_FLOW)/2_eco_route.odb: $(ECO_FLOW)/2_eco_route.sha256
	$(call layout_stage,eco/eco_route.tcl,$(ECO_FLOW)/2_eco_route.log)

$(ECO_FLOW)/3_eco_hold.odb: $(ECO_FLOW)/3_eco_hold.sha256
	ECO_HOLD_STEP=func $(call layout_stage,eco/eco_hold.tcl,$(ECO_FLOW)/3_eco_hold_func.log)
	ECO_HOLD_STEP=shift $(call layout_stage,eco/eco_hold.tcl,$(ECO_FLOW)/3_eco_hold_shift.log)
	ECO_HOLD_STEP=pad $(call layout_stage,eco/eco_hold.tcl,$(ECO_FLOW)/3_eco_hold.log)

$(ECO_FLOW)/8_final.odb: $(ECO_FLOW)/8_final.sha256
	$(call layout_stage,eco/eco_final.tcl,$(ECO_FLOW)/8_final.log)

# The ECO layout with the new and removed cells marked, for runs/.
eco-picture: runs/eco_layout.png

runs/eco_layout.png: $(ECO_FLOW)/8_final.odb eco/picture_eco.py
	$(PYTHON_EXE) eco/picture_eco.py --start $(FLOW_OUT)/8_final.def --final $(ECO_FLOW)/8_final.def \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@ > $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }

.PHONY: eco-picture

$(ECO_FLOW)/tunja_sc.gds: $(ECO_FLOW)/8_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_FLOW)/8_final.def --out $@ > $(ECO_FLOW)/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/gds.log; exit 1; }

# EQUIVALENCE
# The synthesized netlist against the patched RTL; then the ECO layout's netlist against
# that netlist, register by register with scan_en held low. The checker refuses paths
# through the build link, so the proofs run in its real folder.
ECO_PROOFS = $(realpath $(ECO_BUILD))/equivalence

eco-equivalence: $(ECO_SYNTH)/tunja_sc.v
	$(call equivalence_rtl,$(ECO_RTL),$(ECO_SYNTH)/tunja_sc.v,$(ECO_PROOFS)/rtl,$(ECO_SYNTH)/hints)

eco-equivalence-layout: eco-layout $(ECO_SYNTH)/tunja_sc.v
	$(call equivalence_layout,$(ECO_SYNTH)/tunja_sc.v,$(ECO_FLOW)/8_final.v,$(ECO_PROOFS)/layout)

# HAND-OFF VIEWS
# The view rules of release 1.0 on the ECO layout. The views' variables are exported, so
# both are given to every sub-make, or it would take 1.0's from the environment.
ECO_VIEWS := VIEWS_FROM=$(ECO_FLOW) VIEWS=$(ECO_FLOW)/views
ECO_VIEW_MODELS := $(ECO_FLOW)/views/tunja_sc.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_FLOW)/views/tunja_sc_$(corner).lib)

eco-view-models: eco-layout
	$(MAKE) --no-print-directory $(ECO_VIEWS) $(ECO_VIEW_MODELS)

eco-views-commit: eco-view-models
	mkdir -p views11
	cp $(ECO_VIEW_MODELS) views11/

# OWN CHECKS
# The checks of make signoff on the ECO layout and the parasitics of its own sign-off.
# The idle power runs the ECO configuration's bench, so the patched copies come first.
# 1.0's floorplan stands, and the chains are followed in the routed DEF, since the
# change has no placement stage of its own. Scan capture compares with the change's
# synthesized netlist.
ECO_CHECKS := LAYOUT=$(ECO_FLOW) PARASITICS=$(BUILD)/signoff/tunja_sc_eco/parasitics RESULTS=$(ECO_BUILD)/checks \
  $(ECO_VIEWS) PLACED_DEF=$(ECO_FLOW)/8_final.def REFERENCE_NETLIST=$(ECO_SYNTH)/tunja_sc.v SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-layout-checks: eco-sources
	$(MAKE) --no-print-directory $(ECO_CHECKS) layout-checks

# FUNCTION
# The testbench of release 1.1 on its RTL, then with coverage and mutants.
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/function

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/mutants
