# ECO 2 (bodies held to their headers, a command queue that cannot overflow) on ECO 1's routed
# database, included by the top Makefile
#
# ECO 2's patches go onto a copy of the RTL and bench that already carries ECO 1's. Synthesis, the
# bench and the sign-off's third configuration read that copy.

ECO2_DIR := $(BUILD)/eco2
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(RTL_FILES))
ECO2_SYNTH_DIR := $(ECO2_DIR)/syn
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/cepheus_rce.v
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_SIGNOFF_CONFIG := signoff/cepheus_rce_eco2.toml

$(eval $(call content_stamp,eco2_copy,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES) $(ECO2_PATCHES)))

# patched copy
$(ECO2_DIR)/copy.done: $(STAMP_DIR)/eco2_copy.sha
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	mkdir -p $(ECO2_DIR)
	cp -r rtl tb $(ECO2_DIR)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_DIR) <$$patch || exit 1; done
	touch $@

eco2-copy: $(ECO2_DIR)/copy.done

# synthesis of the patched RTL, with the release's script and settings
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH_DIR))
$(ECO2_SYNTH_NETLIST): $(ECO2_DIR)/copy.done FORCE
	$(MAKE) --no-print-directory RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR) STAMP_DIR=$(ECO2_DIR)/stamps \
	  $(ECO2_SYNTH_NETLIST)
endif

eco2-synth: $(ECO2_SYNTH_NETLIST)

.PHONY: eco2-copy eco2-synth

# registers that the patch changes
# The two syntheses are compared register by register. The cone script takes from the comparison the
# register inputs that differ, the new registers and the registers that read them.
ECO2_COMPARISON := $(ECO2_DIR)/compare/report.json

$(ECO2_COMPARISON): $(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(COMPARE_JOB)
	$(call compare_syntheses,$(ECO2_DIR)/compare,$(ECO_SYNTH_NETLIST),$(ECO2_SYNTH_NETLIST))

eco2-compare: $(ECO2_COMPARISON)

# layout
# The new and changed registers' cones from the patched synthesis, joined to the nets of ECO 1's layout
# that compute the same signals, go into ECO 1's routed database.
ECO2_CELLS := $(ECO2_LAYOUT_DIR)/eco_cells.tcl
ECO2_FINAL_DEF := $(ECO2_LAYOUT_DIR)/6_final.def
ECO2_FINAL_ODB := $(ECO2_LAYOUT_DIR)/6_final.odb
ECO2_FINAL_NETLIST := $(ECO2_LAYOUT_DIR)/6_final.v
ECO2_FINAL_SPEF := $(ECO2_LAYOUT_DIR)/6_final.spef
ECO2_FINAL_GDS := $(ECO2_LAYOUT_DIR)/6_final.gds
ECO2_LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_LAYOUT_DIR=$(ECO2_LAYOUT_DIR) ECO_START_ODB=$(ECO_FINAL_ODB) \
  $(filter LAYOUT_HOOKS=%,$(LAYOUT_ENV))

$(ECO2_CELLS): $(ECO2_COMPARISON) $(ECO2_SYNTH_NETLIST) $(ECO_FINAL_NETLIST) flow/eco2_cones.py flow/eco1_cones.py
	mkdir -p $(ECO2_LAYOUT_DIR)
	$(PYTHON) flow/eco2_cones.py $(ECO2_SYNTH_NETLIST) $(ECO_FINAL_NETLIST) $(ECO2_COMPARISON) $@

# The second make below takes ECO 2's layout folder as its own, and must not see these rules.
ifneq ($(LAYOUT_DIR),$(ECO2_LAYOUT_DIR))
$(ECO2_LAYOUT_DIR)/fakeram_256x64.lef: $(MACRO_VIEW)
	mkdir -p $(ECO2_LAYOUT_DIR)
	cp $< $@

$(eval $(call content_stamp,eco2_layout,$(ECO_FINAL_DEF) $(ECO2_CELLS) flow/eco2.tcl flow/eco_common.tcl \
  flow/bus_layers.tcl doc/bus_plan.rst $(ROUTE_STAGE_TCL)))

$(ECO2_FINAL_DEF) $(ECO2_FINAL_ODB) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_SPEF) &: $(STAMP_DIR)/eco2_layout.sha \
  $(ECO2_LAYOUT_DIR)/fakeram_256x64.lef $(ECO_FINAL_ODB)
	start=$$(date +%s); \
	$(ECO2_LAYOUT_ENV) timeout $$(( $(ROUTE_TIME_LIMIT) + 1800 )) $(ROUTER) $(ROUTER_FLAGS) -exit flow/eco2.tcl \
	  >$(ECO2_LAYOUT_DIR)/6_final.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR|Error' $(ECO2_LAYOUT_DIR)/6_final.log | tail -20; echo "failed, see $(ECO2_LAYOUT_DIR)/6_final.log"; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_LAYOUT_DIR)/6_final.log
	grep -E '^ECO' $(ECO2_LAYOUT_DIR)/6_final.log
	head -7 $(ECO2_LAYOUT_DIR)/6_final.rpt

$(eval $(call content_stamp,eco2_gds,$(ECO2_FINAL_DEF) flow/gds.py))

$(ECO2_FINAL_GDS): $(STAMP_DIR)/eco2_gds.sha
	PLATFORM_DIR=$(LAYOUT_PLATFORM) GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_EMPTY_ALLOWED=fakeram_256x64 \
	  timeout 900 $(GDS_TOOL) -zz -rd def_file=$(ECO2_FINAL_DEF) -rd gds_file=$@ -r flow/gds.py >$(ECO2_LAYOUT_DIR)/6_final.gds.log 2>&1 \
	  || { tail -5 $(ECO2_LAYOUT_DIR)/6_final.gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO2_LAYOUT_DIR)/6_final.gds.log

endif

eco2-layout: $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS)

.PHONY: eco2-compare eco2-layout

# hand-off and own checks on ECO 2's layout, by a second make as for ECO 1
ECO2_CHECK_STAMPS := $(ECO2_DIR)/check_stamps
ECO2_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_LAYOUT_DIR) STAMP_DIR=$(ECO2_CHECK_STAMPS)

$(ECO2_LAYOUT_DIR)/released.done: $(addprefix $(LAYOUT_DIR)/,$(ECO_RELEASED_STAGES)) $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) \
  $(ECO2_LAYOUT_DIR)/fakeram_256x64.lef
	for file in $(ECO_RELEASED_STAGES); do cp -p $(LAYOUT_DIR)/$$file $(ECO2_LAYOUT_DIR)/$$file || exit 1; done
	rm -rf $(ECO2_CHECK_STAMPS)
	mkdir -p $(ECO2_CHECK_STAMPS)
	$(ECO2_MAKE) -n $(patsubst %,$(ECO2_CHECK_STAMPS)/%.sha,$(ECO_STAMP_NAMES)) \
	  | grep -E '^sha256sum .* >$(ECO2_CHECK_STAMPS)/[a-z0-9_]+\.sha\.new$$' >$(ECO2_CHECK_STAMPS)/stamps.sh
	test $$(wc -l <$(ECO2_CHECK_STAMPS)/stamps.sh) -eq $(words $(ECO_STAMP_NAMES))
	sh $(ECO2_CHECK_STAMPS)/stamps.sh
	for stamp in $(ECO2_CHECK_STAMPS)/*.sha.new; do mv $$stamp $${stamp%.new}; done
	touch -d @0 $(ECO2_CHECK_STAMPS)/*.sha
	touch $@

# Made views do not follow an old layout, so they are removed first and always made again from ECO 2's.
eco2-handoff: $(ECO2_LAYOUT_DIR)/released.done
	rm -f $(HANDOFF_VIEWS)
	$(ECO2_MAKE) handoff

eco2-own-checks: $(ECO2_LAYOUT_DIR)/released.done
	$(ECO2_MAKE) own-checks

eco2-handoff-checks: $(ECO2_LAYOUT_DIR)/released.done
	$(ECO2_MAKE) handoff-checks

# the patched bench, as CI runs it
signoff-eco2-bench: eco2-copy
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco2-bench

.PHONY: eco2-handoff eco2-own-checks eco2-handoff-checks signoff-eco2-bench

# unit benches of ECO 2 (store and coder, the store alone, the registers), on the patched copy
# The vectors come from the project's own generator, which finds the reference model beside it.
ECO2_UNIT_DIR := $(ECO2_DIR)/unit

eco2-unit-benches: eco2-copy
	mkdir -p $(ECO2_UNIT_DIR)/vectors
	test -s $(ECO2_UNIT_DIR)/vectors/dense/meta.hex || \
	  timeout 600 $(PYTHON) tb/unit/back_vectors.py --dense $(ECO2_UNIT_DIR)/vectors/dense >$(ECO2_UNIT_DIR)/vectors_dense.log
	test -s $(ECO2_UNIT_DIR)/vectors/natural/meta.hex || \
	  timeout 600 $(PYTHON) tb/unit/back_vectors.py $(ECO2_UNIT_DIR)/vectors/natural >$(ECO2_UNIT_DIR)/vectors_natural.log
	JOBS=$(TOOL_THREADS) sh $(ECO2_DIR)/tb/unit/run_back.sh $(abspath $(ECO2_UNIT_DIR)/runs) $(abspath $(ECO2_UNIT_DIR)/vectors)

# the hand-made mutants of both ECOs' logic on those benches (about 20 minutes, not in CI)
eco2-unit-mutants: eco2-unit-benches
	$(PYTHON) $(ECO2_DIR)/tb/unit/eco2_mutants.py --jobs 2 --vectors $(ECO2_UNIT_DIR)/vectors $(ECO2_DIR)/mutants

.PHONY: eco2-unit-benches eco2-unit-mutants
