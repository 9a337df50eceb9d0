# ECO 1 (STATUS.overrun) on the released routed database, included by the top Makefile
#
# The released RTL and bench stay as they are. The patches in eco/ go onto a copy of them under
# $(ECO_DIR), which synthesis, the bench and the sign-off's second configuration read.

ECO_DIR := $(BUILD)/eco1
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/cepheus_rce.v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_SIGNOFF_CONFIG := signoff/cepheus_rce_eco1.toml

$(eval $(call content_stamp,eco_copy,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES)))

# patched copy
$(ECO_DIR)/copy.done: $(STAMP_DIR)/eco_copy.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) <$$patch || exit 1; done
	touch $@

eco-copy: $(ECO_DIR)/copy.done

# synthesis of the patched RTL, with the release's script and settings, by a second make whose synthesis
# folder is the ECO's
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/copy.done FORCE
	$(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_DIR)/stamps \
	  $(ECO_SYNTH_NETLIST)
endif

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-copy eco-synth

# layout
# The cells to add are the new registers' cones in the patched synthesis, each joined to the released
# net that computes the same signal. The layout script puts them into the released routed database.
ECO_CELLS := $(ECO_LAYOUT_DIR)/eco_cells.tcl
ECO_FINAL_DEF := $(ECO_LAYOUT_DIR)/6_final.def
ECO_FINAL_ODB := $(ECO_LAYOUT_DIR)/6_final.odb
ECO_FINAL_NETLIST := $(ECO_LAYOUT_DIR)/6_final.v
ECO_FINAL_SPEF := $(ECO_LAYOUT_DIR)/6_final.spef
ECO_FINAL_GDS := $(ECO_LAYOUT_DIR)/6_final.gds
ECO_LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_ODB=$(FINAL_ODB) \
  $(filter LAYOUT_HOOKS=%,$(LAYOUT_ENV))

$(ECO_CELLS): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_NETLIST) flow/eco1_cones.py
	mkdir -p $(ECO_LAYOUT_DIR)
	$(PYTHON) flow/eco1_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) $@

# The second make below takes the ECO's layout folder as its own, and must not see these rules.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/fakeram_256x64.lef: $(MACRO_VIEW)
	mkdir -p $(ECO_LAYOUT_DIR)
	cp $< $@

$(eval $(call content_stamp,eco1_layout,$(FINAL_DEF) $(ECO_CELLS) flow/eco1.tcl flow/bus_layers.tcl doc/bus_plan.rst \
  $(ROUTE_STAGE_TCL)))

$(ECO_FINAL_DEF) $(ECO_FINAL_ODB) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) &: $(STAMP_DIR)/eco1_layout.sha \
  $(ECO_LAYOUT_DIR)/fakeram_256x64.lef
	start=$$(date +%s); \
	$(ECO_LAYOUT_ENV) timeout $$(( $(ROUTE_TIME_LIMIT) + 1800 )) $(ROUTER) $(ROUTER_FLAGS) -exit flow/eco1.tcl \
	  >$(ECO_LAYOUT_DIR)/6_final.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR|Error' $(ECO_LAYOUT_DIR)/6_final.log | tail -20; echo "failed, see $(ECO_LAYOUT_DIR)/6_final.log"; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_DIR)/6_final.log
	grep -E '^ECO' $(ECO_LAYOUT_DIR)/6_final.log
	head -7 $(ECO_LAYOUT_DIR)/6_final.rpt

$(eval $(call content_stamp,eco1_gds,$(ECO_FINAL_DEF) flow/gds.py))

$(ECO_FINAL_GDS): $(STAMP_DIR)/eco1_gds.sha
	PLATFORM_DIR=$(LAYOUT_PLATFORM) GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_EMPTY_ALLOWED=fakeram_256x64 \
	  timeout 900 $(GDS_TOOL) -zz -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$@ -r flow/gds.py >$(ECO_LAYOUT_DIR)/6_final.gds.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT_DIR)/6_final.gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_LAYOUT_DIR)/6_final.gds.log

endif

eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

.PHONY: eco-layout

# hand-off and own checks on the ECO's layout
# A second make runs them with the ECO's layout folder as its own. The stages before the ECO are the
# release's, so their results are copied in. The second make keeps its content stamps in a folder of its
# own, written beforehand with the checksums that it will find and dated before every result, so that it
# finds every stage current and never runs a stage recipe there, and the release's stamps stay untouched.
ECO_RELEASED_STAGES := 2_floorplan.def 2_floorplan.odb 3_place.def 3_place.v 3_place.odb 4_cts.def 5_route.def \
  5_eco.def supply_points.toml supply_points.VDD.csv supply_points.VSS.csv
ECO_CHECK_STAMPS := $(ECO_DIR)/check_stamps
ECO_STAMP_NAMES := synth floorplan place cts route eco final gds
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) STAMP_DIR=$(ECO_CHECK_STAMPS)

$(ECO_LAYOUT_DIR)/released.done: $(addprefix $(LAYOUT_DIR)/,$(ECO_RELEASED_STAGES)) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) \
  $(ECO_LAYOUT_DIR)/fakeram_256x64.lef
	for file in $(ECO_RELEASED_STAGES); do cp -p $(LAYOUT_DIR)/$$file $(ECO_LAYOUT_DIR)/$$file || exit 1; done
	rm -rf $(ECO_CHECK_STAMPS)
	mkdir -p $(ECO_CHECK_STAMPS)
	$(ECO_MAKE) -n $(patsubst %,$(ECO_CHECK_STAMPS)/%.sha,$(ECO_STAMP_NAMES)) \
	  | grep -E '^sha256sum .* >$(ECO_CHECK_STAMPS)/[a-z0-9_]+\.sha\.new$$' >$(ECO_CHECK_STAMPS)/stamps.sh
	test $$(wc -l <$(ECO_CHECK_STAMPS)/stamps.sh) -eq $(words $(ECO_STAMP_NAMES))
	sh $(ECO_CHECK_STAMPS)/stamps.sh
	for stamp in $(ECO_CHECK_STAMPS)/*.sha.new; do mv $$stamp $${stamp%.new}; done
	touch -d @0 $(ECO_CHECK_STAMPS)/*.sha
	touch $@

# Made views do not follow an old layout, so they are removed first and always made again from the ECO's.
eco-handoff: $(ECO_LAYOUT_DIR)/released.done
	rm -f $(HANDOFF_VIEWS)
	$(ECO_MAKE) handoff

eco-own-checks: $(ECO_LAYOUT_DIR)/released.done
	$(ECO_MAKE) own-checks

eco-handoff-checks: $(ECO_LAYOUT_DIR)/released.done
	$(ECO_MAKE) handoff-checks

# the patched bench, as CI runs it
signoff-eco-bench: eco-copy
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco-bench

.PHONY: eco-handoff eco-own-checks eco-handoff-checks signoff-eco-bench
