# ECO NETLIST
# The change that takes 1.0's layout netlist to the patched RTL's synthesized netlist, found
# by matching functions of nets, and the ECO netlist with the change applied. The layout
# stage takes change.json; the ECO netlist is proved equal to the synthesized netlist.
ECO_BASE_LAYOUT ?= $(FLOW_OUT)/8_final.v
ECO_BASE_SYNTH ?= $(SYNTH_OUT)/tunja_sc.v
ECO_SYNTH ?= $(BUILD)/eco/synth
ECO_CHANGE ?= $(BUILD)/eco/netlist
ECO_NETLIST_ARGS ?=
ECO_NETLIST = python3 eco/eco_netlist.py --liberty $(FAULT_LIBS) $(ECO_NETLIST_ARGS)

.PHONY: eco-netlist eco-netlist-equivalence check-eco-netlist check-eco-netlist-faults check-eco-netlist-base

eco-netlist: $(ECO_CHANGE)/change.json

$(eval $(call stamp,$(ECO_CHANGE)/inputs.sha256,$(ECO_BASE_LAYOUT) $(ECO_SYNTH)/tunja_sc.v eco/eco_netlist.py \
  signoff/scan_shift.py signoff/fault_coverage.py))

$(ECO_CHANGE)/change.json $(ECO_CHANGE)/eco.v $(ECO_CHANGE)/reference.v &: $(ECO_CHANGE)/inputs.sha256
	mkdir -p $(ECO_CHANGE)
	$(ECO_NETLIST) --layout $(ECO_BASE_LAYOUT) --synthesized $(ECO_SYNTH)/tunja_sc.v --out $(ECO_CHANGE) \
	  > $(ECO_CHANGE)/eco_netlist.log || { tail -30 $(ECO_CHANGE)/eco_netlist.log; rm -f $@; exit 1; }
	grep -E '^(points|change|PASS|FAIL)' $(ECO_CHANGE)/eco_netlist.log

# Register by register with scan_en held low, in the checker's real folder. The reference is
# the synthesized netlist with its clock gates named as in the ECO netlist.
eco-netlist-equivalence: $(ECO_CHANGE)/change.json
	$(call equivalence_layout,$(ECO_CHANGE)/reference.v,$(ECO_CHANGE)/eco.v,$(realpath $(ECO_CHANGE))/proof)

check-eco-netlist: check-eco-netlist-faults check-eco-netlist-base

# A small layout with one register's cone changed and a register and clock gate added must
# give the change written by hand, and its synthesized twin no change. The same run held to
# a list that keeps the hold buffer must fail, a synthesized netlist with an undriven net in
# a new cone must fail on that cone, the changed netlist must fail where no change is
# expected, and the written netlist with the new gate's enable from an OR must fail the
# proof of the points.
ECO_CASES := tests/cases/eco
ECO_CASE_OUT = $(ECO_CHANGE)/cases
ECO_CASE = $(ECO_NETLIST) --top eco_case --layout $(ECO_CASES)/layout.v

check-eco-netlist-faults:
	rm -rf $(ECO_CASE_OUT) && mkdir -p $(ECO_CASE_OUT)
	$(ECO_CASE) --synthesized $(ECO_CASES)/same.v --out $(ECO_CASE_OUT)/same --expect-empty > $(ECO_CASE_OUT)/same.log
	$(ECO_CASE) --synthesized $(ECO_CASES)/changed.v --out $(ECO_CASE_OUT)/changed \
	  --expect $(ECO_CASES)/expected.json > $(ECO_CASE_OUT)/changed.log
	! $(ECO_CASE) --synthesized $(ECO_CASES)/changed.v --out $(ECO_CASE_OUT)/wrong \
	  --expect $(ECO_CASES)/expected_wrong.json > $(ECO_CASE_OUT)/wrong.log
	grep -q '^FAIL eco netlist: removed_cells is \["g2", "hold1"\], expected \["g2"\]' $(ECO_CASE_OUT)/wrong.log
	! $(ECO_CASE) --synthesized $(ECO_CASES)/changed_open.v --out $(ECO_CASE_OUT)/open > $(ECO_CASE_OUT)/open.log
	grep -q '^FAIL eco netlist: cone of gate .* pin ENA is incomplete: synthesized net _14_ (no driver)' $(ECO_CASE_OUT)/open.log
	! $(ECO_CASE) --synthesized $(ECO_CASES)/changed.v --out $(ECO_CASE_OUT)/not_empty --expect-empty > $(ECO_CASE_OUT)/not_empty.log
	grep -q '^FAIL eco netlist: expected no change, found 1 changed points' $(ECO_CASE_OUT)/not_empty.log
	sed 's/^ AND2x2_ASAP7_75t_R eco__24_ / OR2x2_ASAP7_75t_R eco__24_ /' $(ECO_CASE_OUT)/changed/eco.v > $(ECO_CASE_OUT)/broken.v
	! cmp -s $(ECO_CASE_OUT)/changed/eco.v $(ECO_CASE_OUT)/broken.v
	! $(ECO_CASE) --synthesized $(ECO_CASES)/changed.v --out $(ECO_CASE_OUT)/broken --check-netlist $(ECO_CASE_OUT)/broken.v \
	  > $(ECO_CASE_OUT)/broken.log
	grep -q '^FAIL eco netlist: gate eco_clockgate__2 pin ENA differs in simulation' $(ECO_CASE_OUT)/broken.log
	echo "the small change is found as written, and every planted ECO netlist fault caught"

# 1.0's own synthesized netlist against its layout must give no change at all.
check-eco-netlist-base:
	mkdir -p $(ECO_CHANGE)/base
	$(ECO_NETLIST) --layout $(ECO_BASE_LAYOUT) --synthesized $(ECO_BASE_SYNTH) --out $(ECO_CHANGE)/base --expect-empty \
	  > $(ECO_CHANGE)/base/eco_netlist.log || { tail -30 $(ECO_CHANGE)/base/eco_netlist.log; exit 1; }
	grep -E '^(points|PASS)' $(ECO_CHANGE)/base/eco_netlist.log
