# Tools of the flow. The Makefile names only the variables below.

THREADS ?= 8

# Synthesis: tools/synth.tcl OUT SDC RTL..
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: runs one stage script of flow/ and keeps its log. A constraint that matches
# nothing is only a warning to the router's timer, so the log is searched for it.
# $(call layout_stage,SCRIPT,LOG)
define layout_stage
laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(2); then echo "$(2): a constraint matches nothing"; exit 1; fi
endef

# Timer sessions of the own checks on a routed layout: one Tcl script, named last.
TIMER = laypnr -threads 1 -no_splash -exit

# Pictures of a layout come from OpenROAD's window, drawn offscreen, which reads the DEF
# that laypnr writes. The window exits with status 0 even after an error, so its log is
# searched, and the time limit ends a session that waits on a failed command.
# $(call layout_picture,SCRIPT,LOG,PICTURE_DIR)
define layout_picture
QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(3) timeout 1800 openroad -gui -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
if grep -E '^ERROR|\[ERROR' $(2); then echo "$(2): the picture session stopped on an error"; exit 1; fi
endef

# Equivalence of the flow's last netlist with the RTL, with scan held off, in two proofs:
# the synthesized netlist against the RTL, guided by the hints of synthesis, which tell
# the inferred clock gates; then the layout's netlist against the synthesized one,
# register by register. Each proof runs alone as well, in a folder of its own.
# $(call equivalence,RTL,SYNTH_NETLIST,LAST_NETLIST,DIR,HINTS)
# $(call equivalence_rtl,RTL,SYNTH_NETLIST,DIR,HINTS)
# $(call equivalence_layout,SYNTH_NETLIST,LAYOUT_NETLIST,DIR)
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
          $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
define equivalence
$(call equivalence_rtl,$(1),$(2),$(4)/rtl,$(5))
$(call equivalence_layout,$(2),$(3),$(4)/layout)
endef

define equivalence_rtl
rm -rf $(3) && mkdir -p $(3)/in
gatesyn ref --top tunja_sc $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
python3 tools/drop_port.py scan_out $(2) $(3)/in/net.v
cp -r $(4) $(3)/in/hints
python3 tools/eqcheck_job.py rtl $(THREADS) $(EQ_LIBS) > $(3)/job.yaml
$(call eqcheck_run,$(3))
endef

define equivalence_layout
rm -rf $(3) && mkdir -p $(3)/in
python3 tools/drop_port.py scan_out $(1) $(3)/in/golden.v
python3 tools/drop_port.py scan_out $(2) $(3)/in/net.v
python3 tools/eqcheck_job.py layout $(THREADS) $(EQ_LIBS) > $(3)/job.yaml
$(call eqcheck_run,$(3))
endef

# Only exit 0 is a pass: 2 (no answer) can hide a real difference.
eqcheck_run = status=0; (cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
  echo "$(notdir $(1)):"; tail -2 $(1)/eqcheck.log; exit $$status

# Four-state simulation of a unit test, with the kit's cell models read where they lie.
# The bench and RTL carry no time unit, and poppy would give them 1ns/1ns: the grade's
# half period of 0.4545 ns then rounds to zero and the clock spins at time 0, and
# +period_ns=1 runs a 2 ns clock. --timescale sets 1ns/100fs where none is set.
# $(call simulate,TOP,FILES)
STDCELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
define simulate
poppy sim --timescale 1ns/100fs --top $(1) $(2) $(STDCELL_MODELS)
endef

# The same with the registers of every instance of MODULE starting at values drawn from
# SEED, for a power-up from an arbitrary state: $(call simulate_from_random,TOP,FILES,MODULE,SEED)
define simulate_from_random
poppy sim --timescale 1ns/100fs --two-state=random:$(4) --two-state-module $(3) --top $(1) $(2) $(STDCELL_MODELS)
endef

# A parameter of the simulated top, set on the command line: $(call top_parameter,NAME,VALUE)
top_parameter = -G $(1)=$(2)

# A macro defined for every file of a simulation: $(call sim_define,NAME)
sim_define = -D $(1)

# Scan shift of a layout netlist from X, with zero-delay cells and no timing checks.
# $(call scan_shift,TOP,ARGUMENT_FILE,TESTBENCH,LOG)
define scan_shift
poppy sim --top $(1) -nospecify --threads 4 -f $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); echo "FAIL scan shift: the simulation stopped on an error"; exit 1; }
endef

# Scan capture of a netlist from X, with the same zero-delay cells and no timing checks.
# $(call scan_capture,TOP,ARGUMENT_FILE,TESTBENCH,LOG)
define scan_capture
poppy sim --top $(1) -nospecify --threads 4 -f $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); echo "FAIL scan capture: the simulation stopped on an error"; exit 1; }
endef
