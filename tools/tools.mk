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

# Pictures of a layout come from OpenROAD, which reads the DEF that laypnr writes.
# $(call layout_picture,SCRIPT,LOG)
define layout_picture
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Equivalence of the flow's last netlist with the RTL, with scan held off.
# $(call equivalence,RTL,NETLIST,DIR)
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
          $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
gatesyn ref --top tunja_sc $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
python3 tools/drop_port.py scan_out $(2) $(3)/in/net.v
python3 tools/eqcheck_job.py $(3) $(EQ_LIBS) > $(3)/job.yaml
cd $(3) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Four-state simulation of a unit test, with the kit's cell models read where they lie.
# $(call simulate,TOP,FILES)
STDCELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
define simulate
poppy sim --top $(1) $(2) $(STDCELL_MODELS)
endef
