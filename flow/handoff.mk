# Hand-off views for chip integration, made from the final database, and their own checks

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/settings.tcl flow/handoff_setup.tcl
# The routed bus-plan check writes this table into the layout folder.
BUS_PLAN_REPORT ?= $(LAYOUT_DIR)/check_bus_plan.nets.txt
# the committed release views, which the sign-off compares with the ones just built
HANDOFF_RELEASE_DIR := handoff

HANDOFF_ENV = $(LAYOUT_ENV) LAYOUT_THREADS=$(TOOL_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)

# $(1): script, $(2): log, $(3): time limit in seconds, $(4): further environment
define handoff_session
	mkdir -p $$(dirname $(2)) && $(HANDOFF_ENV) $(4) timeout $(3) $(OPENROAD_EXE) $(ROUTER_FLAGS) -exit $(1) >$(2) 2>&1 \
	  || { grep -E 'HANDOFF-FAIL|ERROR|Error' $(2) | tail -5; echo "failed, see $(2)"; exit 1; }
endef

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cepheus_rce.$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/cepheus_rce.$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/cepheus_rce.gds $(HANDOFF_DIR)/cepheus_rce.lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/cepheus_rce.v $(HANDOFF_DIR)/cepheus_rce.supplies.v $(HANDOFF_DIR)/cepheus_rce.spef $(HANDOFF_SDCS) \
  $(HANDOFF_DIR)/cepheus_rce.pins.txt $(HANDOFF_DIR)/cepheus_rce.bus_plan.txt

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# copies of the final layout
$(HANDOFF_DIR)/cepheus_rce.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/cepheus_rce.v: $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ASAP7's extraction rules hold one corner, so the final SPEF stands for all three.
$(HANDOFF_DIR)/cepheus_rce.spef: $(FINAL_SPEF)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/cepheus_rce.supplies.v: $(FINAL_ODB) flow/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff_netlist.tcl,$(HANDOFF_DIR)/logs/netlist.log,600,)

$(HANDOFF_DIR)/cepheus_rce.lef: $(FINAL_ODB) flow/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff_lef.tcl,$(HANDOFF_DIR)/logs/lef.log,600,)

$(HANDOFF_DIR)/cepheus_rce.pins.txt: $(FINAL_DEF) flow/pin_order.py flow/handoff_def.py
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) flow/pin_order.py $(FINAL_DEF) $@

# The bus plan is the table that the routed bus-plan check leaves in the layout folder. The check runs
# first only where that table is missing or older than the routed DEF. Its inputs are current by then, so
# the inner make need not look at their stamps again. The check's verdict counts among the own checks, so
# a failing item does not stop the hand-off, but a table that the check did not write does.
$(HANDOFF_DIR)/cepheus_rce.bus_plan.txt: $(ROUTED_DEF) $(MACRO_VIEW)
	test $(BUS_PLAN_REPORT) -nt $(ROUTED_DEF) \
	  || $(MAKE) --no-print-directory -o $(ROUTED_DEF) -o $(MACRO_VIEW) LAYOUT_THREADS=$(TOOL_THREADS) bus-plan-check-routed \
	  || echo "the routed bus-plan check failed an item; its table is handed off as it stands"
	test $(BUS_PLAN_REPORT) -nt $(ROUTED_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUS_PLAN_REPORT) $@

# SDC of each mode, the port delays against reference pins of the final layout
$(HANDOFF_DIR)/cepheus_rce.%.sdc: $(FINAL_ODB) $(FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc.$*.log,900,HANDOFF_MODE=$* \
	  HANDOFF_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)))

# Liberty of each corner, one session each
$(HANDOFF_DIR)/cepheus_rce.%.lib: $(HANDOFF_DIR)/cepheus_rce.func.sdc $(FINAL_ODB) $(FINAL_SPEF) flow/handoff_timing.tcl \
  $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff_timing.tcl,$(HANDOFF_DIR)/logs/timing.$*.log,900,HANDOFF_CORNER=$*)
	grep -E '^derated|^worst slack' $(HANDOFF_DIR)/logs/timing.$*.log

# The release views are committed from the last full pass and compared at sign-off ([[rebuilt]]).
handoff-release: $(HANDOFF_DIR)/cepheus_rce.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/cepheus_rce.pins.txt
	mkdir -p $(HANDOFF_RELEASE_DIR)
	cp $^ $(HANDOFF_RELEASE_DIR)/

.PHONY: handoff handoff-release

# own checks of the views
# Each check has a test that feeds it a broken copy and passes only if the check fails on it.
HANDOFF_TEST_DIR = $(HANDOFF_DIR)/tests

handoff-lef-check: $(HANDOFF_DIR)/cepheus_rce.lef $(FINAL_DEF)
	$(PYTHON) scripts/check_handoff_lef.py --lef $(HANDOFF_DIR)/cepheus_rce.lef --def $(FINAL_DEF)

# one pin moved by three M4 tracks and no obstruction on M5, then a signal wire in a supply column
handoff-lef-check-test: $(HANDOFF_DIR)/cepheus_rce.lef $(FINAL_DEF)
	mkdir -p $(HANDOFF_TEST_DIR)
	awk -f tests/cases/handoff_lef_broken.awk $(HANDOFF_DIR)/cepheus_rce.lef >$(HANDOFF_TEST_DIR)/broken.lef
	! $(PYTHON) scripts/check_handoff_lef.py --lef $(HANDOFF_TEST_DIR)/broken.lef --def $(FINAL_DEF) \
	  >$(HANDOFF_TEST_DIR)/lef.log 2>&1
	grep -E '^FAIL pin_shapes: 1 pins .* pix_eof$$' $(HANDOFF_TEST_DIR)/lef.log
	grep -E '^FAIL obstruction: .* missing on M5$$' $(HANDOFF_TEST_DIR)/lef.log
	awk -v column_x=$$(awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" { printf "%d", ($$2 + $$4) * 500; exit }' \
	  $(HANDOFF_DIR)/cepheus_rce.lef) -f tests/cases/handoff_def_column_wire.awk $(FINAL_DEF) >$(HANDOFF_TEST_DIR)/column_wire.def
	! $(PYTHON) scripts/check_handoff_lef.py --lef $(HANDOFF_DIR)/cepheus_rce.lef --def $(HANDOFF_TEST_DIR)/column_wire.def \
	  >$(HANDOFF_TEST_DIR)/column_wire.log 2>&1
	grep -E '^FAIL supply_columns: .*, 1 in a column: ' $(HANDOFF_TEST_DIR)/column_wire.log

handoff-pins-check: $(HANDOFF_LIBS) $(HANDOFF_DIR)/cepheus_rce.lef $(FINAL_NETLIST)
	$(PYTHON) scripts/check_handoff_pins.py --lef $(HANDOFF_DIR)/cepheus_rce.lef --netlist $(FINAL_NETLIST) $(HANDOFF_LIBS)

# one pin renamed and one turned round in a copy of the slow model
handoff-pins-check-test: $(HANDOFF_DIR)/cepheus_rce.slow.lib $(HANDOFF_DIR)/cepheus_rce.lef $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_TEST_DIR)
	awk -f tests/cases/handoff_liberty_pins_broken.awk $(HANDOFF_DIR)/cepheus_rce.slow.lib >$(HANDOFF_TEST_DIR)/pins.lib
	! $(PYTHON) scripts/check_handoff_pins.py --lef $(HANDOFF_DIR)/cepheus_rce.lef --netlist $(FINAL_NETLIST) \
	  $(HANDOFF_TEST_DIR)/pins.lib >$(HANDOFF_TEST_DIR)/pins.log 2>&1
	grep -E "^FAIL liberty_lef pins.lib: .*1 missing \['pix_eof'\], 1 extra \['pix_eof_late'\], 1 of another direction \['out_last'\]" \
	  $(HANDOFF_TEST_DIR)/pins.log

# $(1): corner, $(2): view, $(3): folder, $(4): further environment
define port_timing
	$(call handoff_session,scripts/check_handoff_timing.tcl,$(3)/ports.$(2).$(1).log,900,HANDOFF_CORNER=$(1) \
	  HANDOFF_VIEW=$(2) HANDOFF_CHECK_DIR=$(3) $(4))
endef

# $(1): corner, $(2): Liberty, $(3): folder
define compare_port_timing
	$(PYTHON) scripts/check_handoff_timing.py --corner $(1) --liberty $(2) --load-ff $(PORT_LOAD_FF) \
	  --flat $(3)/ports.flat.$(1).tsv --model $(3)/ports.model.$(1).tsv
endef

# the load that the constraints put on every port
PORT_LOAD_FF = $$(awk '$$1 == "set_load" { print $$2 }' $(FUNC_SDC))

# Every corner is checked, even when one fails.
handoff-timing-check: $(HANDOFF_LIBS) $(HANDOFF_DIR)/cepheus_rce.lef $(HANDOFF_DIR)/cepheus_rce.func.sdc $(FINAL_ODB) $(FINAL_SPEF)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  ( $(call port_timing,$$corner,flat,$(HANDOFF_DIR)/checks,) ) || { status=1; continue; }; \
	  ( $(call port_timing,$$corner,model,$(HANDOFF_DIR)/checks,) ) || { status=1; continue; }; \
	  $(call compare_port_timing,$$corner,$(HANDOFF_DIR)/cepheus_rce.$$corner.lib,$(HANDOFF_DIR)/checks) || status=1; \
	done; \
	exit $$status

# Two broken models: the slow one in place of the fast one, as a session with both corners loaded would
# write it, and a copy of the slow one with the clock-to-output arcs of out_valid 5 ps late.
handoff-timing-check-test: $(HANDOFF_LIBS) $(HANDOFF_DIR)/cepheus_rce.lef $(HANDOFF_DIR)/cepheus_rce.func.sdc $(FINAL_ODB) \
  $(FINAL_SPEF)
	mkdir -p $(HANDOFF_TEST_DIR)/timing
	$(call port_timing,fast,flat,$(HANDOFF_TEST_DIR)/timing,)
	$(call port_timing,fast,model,$(HANDOFF_TEST_DIR)/timing,HANDOFF_MODEL_LIB=$(HANDOFF_DIR)/cepheus_rce.slow.lib)
	! $(call compare_port_timing,fast,$(HANDOFF_DIR)/cepheus_rce.slow.lib,$(HANDOFF_TEST_DIR)/timing) \
	  >$(HANDOFF_TEST_DIR)/timing.corner.log 2>&1
	grep -E '^FAIL (setup|clock_to_output_max): fast, ' $(HANDOFF_TEST_DIR)/timing.corner.log
	awk -f tests/cases/handoff_liberty_arc_late.awk $(HANDOFF_DIR)/cepheus_rce.slow.lib >$(HANDOFF_TEST_DIR)/timing/late.lib
	$(call port_timing,slow,flat,$(HANDOFF_TEST_DIR)/timing,)
	$(call port_timing,slow,model,$(HANDOFF_TEST_DIR)/timing,HANDOFF_MODEL_LIB=$(HANDOFF_TEST_DIR)/timing/late.lib)
	! $(call compare_port_timing,slow,$(HANDOFF_TEST_DIR)/timing/late.lib,$(HANDOFF_TEST_DIR)/timing) \
	  >$(HANDOFF_TEST_DIR)/timing.late.log 2>&1
	grep -E '^FAIL clock_to_output_max: slow, .* 2 outside: out_valid (rise|fall) .* out_valid (rise|fall) ' \
	  $(HANDOFF_TEST_DIR)/timing.late.log
	grep -E '^FAIL clock_to_output_min: slow, .* 2 outside: out_valid' $(HANDOFF_TEST_DIR)/timing.late.log

# $(1): mode, $(2): corner, $(3): folder, $(4): further environment
# The hand-off SDC and the committed SDC of the mode are timed in one session, on the hand-off SPEF.
define sdc_timing
	$(call handoff_session,scripts/check_handoff_sdc.tcl,$(3)/sdc.$(1).$(2).log,900,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_CHECK_DIR=$(3) $(4))
endef

# $(1): mode, $(2): folder
define compare_sdc_timing
	$(PYTHON) scripts/check_handoff_sdc.py --mode $(1) --offsets $(HANDOFF_DIR)/work/reference.$(1).tsv --folder $(2)
endef

# Every mode and corner is checked, even when one fails.
handoff-sdc-check: $(HANDOFF_SDCS) $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/cepheus_rce.v $(HANDOFF_DIR)/cepheus_rce.spef \
  $(MACRO_VIEW)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    ( $(call sdc_timing,$$mode,$$corner,$(HANDOFF_DIR)/checks,) ) || status=1; \
	  done; \
	  $(call compare_sdc_timing,$$mode,$(HANDOFF_DIR)/checks) || status=1; \
	done; \
	exit $$status

# Three broken copies of the func SDC: the maximum output delay of out_valid 1 ps later, the pixel inputs without
# their delays, and the output delays against the clock port rather than the reference pin.
handoff-sdc-check-test: $(HANDOFF_DIR)/cepheus_rce.func.sdc $(FUNC_SDC) $(HANDOFF_DIR)/cepheus_rce.v \
  $(HANDOFF_DIR)/cepheus_rce.spef $(MACRO_VIEW)
	mkdir -p $(HANDOFF_TEST_DIR)/late $(HANDOFF_TEST_DIR)/unconstrained $(HANDOFF_TEST_DIR)/reference
	sed -E '/^set_output_delay .* -max 400 \[get_ports \{out_valid / { p; s/-max 400 \[get_ports \{[^}]*\}\]/-max 401 [get_ports out_valid]/ }' \
	  $(HANDOFF_DIR)/cepheus_rce.func.sdc >$(HANDOFF_TEST_DIR)/late.sdc
	grep -E '^set_output_delay .* -max 401 \[get_ports out_valid\]$$' $(HANDOFF_TEST_DIR)/late.sdc
	grep -v -E '^set_input_delay .*pix_valid' $(HANDOFF_DIR)/cepheus_rce.func.sdc >$(HANDOFF_TEST_DIR)/unconstrained.sdc
	sed -E '/^set_output_delay/ s/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_DIR)/cepheus_rce.func.sdc \
	  >$(HANDOFF_TEST_DIR)/reference.sdc
	status=0; \
	for case in late unconstrained reference; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call sdc_timing,func,$$corner,$(HANDOFF_TEST_DIR)/$$case,HANDOFF_SDC=$(HANDOFF_TEST_DIR)/$$case.sdc); \
	  done; \
	  ! $(call compare_sdc_timing,func,$(HANDOFF_TEST_DIR)/$$case) >$(HANDOFF_TEST_DIR)/$$case.log 2>&1 || status=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  grep -E "^FAIL constraints $$corner: func, 1 only in the hand-off SDC \(set_output_delay 401\.0+ .*\{out_valid\}\]\)" \
	    $(HANDOFF_TEST_DIR)/late.log || status=1; \
	  grep -E "^FAIL setup $$corner: func, 1 of [0-9]+ setup slacks .*: out_valid from " $(HANDOFF_TEST_DIR)/late.log || status=1; \
	done; \
	grep -E '^FAIL endpoints slow: func, [0-9]+ setup endpoints timed with the committed SDC only' \
	  $(HANDOFF_TEST_DIR)/unconstrained.log || status=1; \
	grep -E '^FAIL setup slow: func, [0-9]+ of [0-9]+ setup slacks .*: (ft_)?out_' $(HANDOFF_TEST_DIR)/reference.log || status=1; \
	exit $$status

handoff-pin-order-check: $(HANDOFF_DIR)/cepheus_rce.pins.txt $(HANDOFF_DIR)/cepheus_rce.lef
	$(PYTHON) scripts/check_handoff_pin_order.py --table $(HANDOFF_DIR)/cepheus_rce.pins.txt --lef $(HANDOFF_DIR)/cepheus_rce.lef

# the names of two neighbouring pins swapped
handoff-pin-order-check-test: $(HANDOFF_DIR)/cepheus_rce.pins.txt $(HANDOFF_DIR)/cepheus_rce.lef
	mkdir -p $(HANDOFF_TEST_DIR)
	awk -f tests/cases/handoff_pin_order_broken.awk $(HANDOFF_DIR)/cepheus_rce.pins.txt >$(HANDOFF_TEST_DIR)/pins.txt
	! $(PYTHON) scripts/check_handoff_pin_order.py --table $(HANDOFF_TEST_DIR)/pins.txt --lef $(HANDOFF_DIR)/cepheus_rce.lef \
	  >$(HANDOFF_TEST_DIR)/pin_order.log 2>&1
	grep -E "^FAIL places: 2 rows .*\['ring_clk', 'rst_n'\]" $(HANDOFF_TEST_DIR)/pin_order.log

# GDS, netlists, SPEF and bus plan against the files that they are taken from
HANDOFF_COPIES = --same $(HANDOFF_DIR)/cepheus_rce.gds $(FINAL_GDS) --same $(HANDOFF_DIR)/cepheus_rce.v $(FINAL_NETLIST) \
  --same $(HANDOFF_DIR)/cepheus_rce.spef $(FINAL_SPEF) --same $(HANDOFF_DIR)/cepheus_rce.bus_plan.txt $(BUS_PLAN_REPORT) \
  --supplies $(HANDOFF_DIR)/cepheus_rce.supplies.v $(HANDOFF_DIR)/cepheus_rce.v

handoff-copies-check: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff_copies.py $(HANDOFF_COPIES)

# the bus plan without its last row
handoff-copies-check-test: $(HANDOFF_DIR)/cepheus_rce.bus_plan.txt
	mkdir -p $(HANDOFF_TEST_DIR)
	sed '$$d' $(HANDOFF_DIR)/cepheus_rce.bus_plan.txt >$(HANDOFF_TEST_DIR)/bus_plan.txt
	! $(PYTHON) scripts/check_handoff_copies.py --same $(HANDOFF_TEST_DIR)/bus_plan.txt $(BUS_PLAN_REPORT) \
	  >$(HANDOFF_TEST_DIR)/copies.log 2>&1
	grep -E '^FAIL bus_plan.txt: differs from' $(HANDOFF_TEST_DIR)/copies.log

HANDOFF_CHECKS := handoff-lef-check handoff-lef-check-test handoff-pins-check handoff-pins-check-test \
  handoff-timing-check handoff-timing-check-test handoff-sdc-check handoff-sdc-check-test handoff-pin-order-check \
  handoff-pin-order-check-test handoff-copies-check handoff-copies-check-test

handoff-checks:
	@$(run_steps); for step in $(HANDOFF_CHECKS); do run $$step || true; done; \
	echo "handoff checks: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: handoff-lef-check handoff-lef-check-test handoff-pins-check handoff-pins-check-test handoff-timing-check \
  handoff-timing-check-test handoff-sdc-check handoff-sdc-check-test handoff-pin-order-check handoff-pin-order-check-test \
  handoff-copies-check handoff-copies-check-test handoff-checks
