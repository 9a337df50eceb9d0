# Tool commands of the Cepheus-RCE build

SYNTHESIS := gatesyn
SIMULATOR := poppy
ROUTER := laypnr
EQUIVALENCE := eqcheck

# The flow's OpenROAD scripts run on the router.
export OPENROAD_EXE := $(shell command -v $(ROUTER))

# The router's own commands, which the flow's stages call through these procedures
LAYOUT_ENV += LAYOUT_HOOKS=tools/layout_hooks.tcl

TOOL_THREADS ?= 4

# four-state runs of a netlist testbench (scan flush, reset check)
NETLIST_SIMULATION ?= tools/simulate_netlist.sh

# slow-corner libraries
# The standard cells come before the SRAM, whose nanosecond unit must not set the run's time unit.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs = $(foreach flavour,$(1),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))
SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_FLAVOURS ?= RVT LVT SLVT
SYNTH_LIBS = $(call slow_libs,$(SYNTH_FLAVOURS)) $(SRAM_LIB)
LAYOUT_LIBS = $(call slow_libs,RVT LVT SLVT) $(SRAM_LIB)

# synthesis
SYNTH_EFFORT ?= medium
SYNTH_FLOORPLAN ?=

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(GRADE_INPUTS)))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json $@
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FLOORPLAN=$(SYNTH_FLOORPLAN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	timeout 1800 $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/synth.log | tail -20; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log

# equivalence
# The checker refuses links in its paths and inputs in its own folder, so each job runs in the real
# folder with its inputs one level down. Only exit 0 counts as a pass. Where the RTL leaves a value
# open (x, undriven, full_case), the reference's x may take any value, and the job prints where.
EQ_BUDGET_S ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)

# $(1): job folder, $(2): libraries, $(3): extra reference options
define prepare_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	timeout 600 $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(2)) $(3) -o $(1)/in/reference.v \
	  --findings $(1)/in/reference.findings $(RTL_FILES) >$(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(2)))|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck/job.yaml >$(1)/job.yaml
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.findings; then \
	  echo 'the RTL leaves the values above open, so the netlist may take any value there (golden_x: dont_care)'; \
	  sed -i 's|^golden_x: free|golden_x: dont_care|' $(1)/job.yaml; \
	fi
endef

define run_equivalence
	cd $$(realpath $(1)) && timeout $$(( $(EQ_BUDGET_S) + 120 )) $(EQUIVALENCE) --config job.yaml >run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log | tail -1; exit $$status
endef

# Two syntheses compared register by register, for an ECO: the checker lists the register inputs that
# differ and the registers without a partner. That is a difference (exit 1) or, with new registers, no
# verdict (exit 2); a pass would mean that the patch changed nothing.
# $(1): job folder, $(2): released netlist, $(3): patched netlist
COMPARE_JOB := tools/eqcheck/compare.yaml

define compare_syntheses
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/released.v
	cp $(3) $(1)/in/patched.v
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' $(COMPARE_JOB) >$(1)/job.yaml
	cd $$(realpath $(1)) && timeout $$(( $(EQ_BUDGET_S) + 120 )) $(EQUIVALENCE) --config job.yaml >run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log | tail -1; test $$status -eq 1 -o $$status -eq 2 && test -s report.json
endef

EQ_DIR ?= $(BUILD)/eq

eq-synth: $(SYNTH_NETLIST)
	$(call prepare_equivalence,$(EQ_DIR)/synth,$(SYNTH_LIBS),)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/netlist.v
	$(call run_equivalence,$(EQ_DIR)/synth)

# The placed netlist has scan. Shift is held off, and the scan outputs leave both designs, because the
# RTL ties them low while the netlist drives them from the chains.
EQ_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_R

eq-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prepare_equivalence,$(EQ_DIR)/placed,$(LAYOUT_LIBS),--remove-port scan_out)
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(PLACED_NETLIST) >$(EQ_DIR)/placed/in/netlist.v
	sed -e 's|@IGNORED@|$(EQ_IGNORED_CELLS)|' tools/eqcheck/scan.yaml >>$(EQ_DIR)/placed/job.yaml
	$(call run_equivalence,$(EQ_DIR)/placed)

# simulation
TEST ?= workload
SEED ?= 1

sim:
	mkdir -p $(BUILD)/sim
	timeout 600 $(SIMULATOR) sim --cache $(BUILD)/sim $(RTL_FILES) tb/models/*.sv $(BENCH_FILES) --top $(BENCH_TOP) \
	  --seed $(SEED) +test=$(TEST)

.PHONY: eq-synth eq-placed sim
