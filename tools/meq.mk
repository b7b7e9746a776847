FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x128.lib

# SYNTHESIS
# Arguments: output folder, constraints, sources.
SYNTH_FILES := tools/synth.tcl tools/meq.mk
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) 2>&1 | tee $(1)/synth.log

# For an ECO. Arguments: choices file, output folder, constraints, sources.
# The first records how the operators were built, the second builds them so.
SYNTH_ECO_FILES := tools/synth_eco.tcl $(SYNTH_FILES)
synthesize_recorded = gatesyn tools/synth_eco.tcl record $(1) $(2) $(3) $(4) 2>&1 | tee $(2)/synth.log
synthesize_like = gatesyn tools/synth_eco.tcl like $(1) $(2) $(3) $(4) 2>&1 | tee $(2)/synth.log

# PLACE AND ROUTE
# Arguments: stage script, log.
ROUTER_FILES := tools/meq.mk tools/hooks.tcl
route = laypnr -exit -no_init -threads 4 -log $(2) $(1)

# Arguments: stage logs. Scans them for the router's messages of unmatched
# constraints, unconstrained endpoints and unconnected supplies.
check_logs = tools/check_logs.sh $(1)

# SIMULATION
# Arguments: file list, top, test name, log.
simulate = poppy sim --threads 4 -f $(1) --top $(2) +test=$(3) > $(4) 2>&1

# Arguments: file list, top. For the checks that run the simulator and read
# its log.
simulator_command = poppy sim --threads 4 -f $(1) --top $(2)

# Verilator stands beside the simulator, because the sign-off bench runs there.
# Arguments: file list, top, build folder.
verilate = verilator --binary --timing -Wno-fatal -j 4 -f $(1) --top-module $(2) -Mdir $(3) -o $(2) > $(3)/build.log 2>&1

# LINT
# Arguments: sources. The simulation models of the macros and the clock gate
# stand in for the library cells and are read without being judged.
lint = gatesyn lint --rules chip --top meq $(addprefix --ours ,$(wildcard tb/models/*.sv)) $(1)

# EQUIVALENCE
# Arguments: netlist, work folder, sources, synthesis folder (default
# build/synth). The scan outputs are removed from both sides, because the
# RTL ties them low and the netlist drives them from the chains.
comma := ,
empty :=
space := $(empty) $(empty)
liberty_list = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))

define prove_equivalence
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ref --top meq $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3)
scripts/drop_output.tcl $(1) $(2)/in/net.v scan_out
cp -r $(or $(4),build/synth)/stages $(2)/in/stages
sed "s|@LIBERTY@|$(liberty_list)|" tools/eqcheck.yaml.in > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef
EQUIV_FILES := tools/meq.mk tools/eqcheck.yaml.in scripts/drop_output.tcl
