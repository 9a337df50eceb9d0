# Layout stages through placement, included by the top Makefile

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_THREADS ?= 8
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ROUTER_FLAGS ?= -no_init
PICTURE_TOOL ?= openroad
LAYOUT_TCL := $(addprefix flow/,settings.tcl setup.tcl trace.tcl floorplan.tcl scan_swap.tcl macros.tcl pins.tcl \
  stations.tcl pdn.tcl floorplan_checks.tcl place.tcl scan_stitch.tcl scan_hops.tcl report.tcl report_shift.tcl) $(GRADE_INPUTS)

PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v
PLACE_TARGET := place
FLOORPLAN_CHECK_TARGET := floorplan-check

LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

# $(1): stage script, $(2): log, $(3): time limit in seconds
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	start=$$(date +%s); \
	$(LAYOUT_ENV) timeout $(3) $(ROUTER) $(ROUTER_FLAGS) -exit $(1) >$(2) 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR|Error' $(2) | tail -20; echo "failed, see $(2)"; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

# The SRAM view with room at the pins is made from the kit's at every build, and is never committed.
MACRO_VIEW := $(LAYOUT_DIR)/fakeram_256x64.lef

$(MACRO_VIEW): flow/macro_view.py $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef
	mkdir -p $(LAYOUT_DIR)
	$(PYTHON) flow/macro_view.py $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef $@

$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_TCL) $(MACRO_VIEW)))

$(LAYOUT_DIR)/2_floorplan.def: $(STAMP_DIR)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,$(LAYOUT_DIR)/2_floorplan.log,1200)
	grep -E '^(floorplan|scan swap|station|pins|supply points)' $(LAYOUT_DIR)/2_floorplan.log

$(eval $(call content_stamp,place,$(LAYOUT_DIR)/2_floorplan.def $(SHIFT_SDC) $(LAYOUT_TCL)))

$(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMP_DIR)/place.sha
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/3_place.log,2400)
	$(call layout_stage,flow/report_shift.tcl,$(LAYOUT_DIR)/3_place.shift.log,600)
	head -12 $(LAYOUT_DIR)/3_place.func.rpt $(LAYOUT_DIR)/3_place.shift.rpt

$(LAYOUT_DIR)/3_place.png: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ \
	  timeout 300 $(PICTURE_TOOL) -no_init -exit flow/picture.tcl >$(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }

floorplan: $(LAYOUT_DIR)/2_floorplan.def

place: $(PLACED_DEF) $(LAYOUT_DIR)/3_place.png

# $(1): DEF, $(2): stage
define floorplan_check
	$(LAYOUT_ENV) CHECK_DEF=$(1) CHECK_STAGE=$(2) timeout 600 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/check_floorplan.tcl \
	  >$(LAYOUT_DIR)/check_floorplan.$(2).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)|Error' $(LAYOUT_DIR)/check_floorplan.$(2).log; exit $$status
endef

# Both stages are checked, even when the first fails.
floorplan-check: $(LAYOUT_DIR)/2_floorplan.def $(PLACED_DEF)
	status=0; \
	( $(call floorplan_check,$(LAYOUT_DIR)/2_floorplan.def,floorplan) ) || status=1; \
	( $(call floorplan_check,$(PLACED_DEF),place) ) || status=1; \
	exit $$status

# $(1): DEF, $(2): stage, $(3): log
define bus_plan_check
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) CHECK_DEF=$(1) CHECK_STAGE=$(2) timeout 600 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/check_bus_plan.tcl \
	  >$(3) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP|check_bus_plan)|Error' $(3); exit $$status
endef

bus-plan-check: $(PLACED_DEF) $(MACRO_VIEW)
	$(call bus_plan_check,$(PLACED_DEF),place,$(LAYOUT_DIR)/check_bus_plan.log)

# The final DEF of the route stages by default. It is named here, since flow/route.mk comes later.
ROUTED_DEF ?= $(LAYOUT_DIR)/6_final.def

bus-plan-check-routed: $(ROUTED_DEF) $(MACRO_VIEW)
	$(call bus_plan_check,$(ROUTED_DEF),route,$(LAYOUT_DIR)/check_bus_plan.route.log)

# The check must take its rules from the bus plan's tables. With the store read's layers changed in a copy of
# the document, it must fail that bus's layers item on the routed design, measured against M6. With a layers
# cell that is not a range, it must stop on the table.
BUS_PLAN_TABLE_DIR = $(LAYOUT_DIR)/bus_plan_table_test

# $(1): case, $(2): bus cell of the row, $(3): new layers cell, $(4): line that the check must print
define bus_plan_table_case
	awk -v bus='$(2)' -v layers='$(3)' -f tests/cases/bus_plan_broken_table.awk doc/bus_plan.rst \
	  >$(BUS_PLAN_TABLE_DIR)/$(1).rst
	$(LAYOUT_ENV) LAYOUT_DIR=$(BUS_PLAN_TABLE_DIR) BUS_PLAN_DOC=$(BUS_PLAN_TABLE_DIR)/$(1).rst CHECK_DEF=$(ROUTED_DEF) \
	  CHECK_STAGE=route timeout 600 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/check_bus_plan.tcl \
	  >$(BUS_PLAN_TABLE_DIR)/$(1).log 2>&1; \
	  test $$? -eq 1 || { echo "the check did not fail with $(BUS_PLAN_TABLE_DIR)/$(1).rst"; exit 1; }; \
	  grep -E '$(4)' $(BUS_PLAN_TABLE_DIR)/$(1).log \
	    || { echo "no line of $(BUS_PLAN_TABLE_DIR)/$(1).log matches '$(4)'"; exit 1; }
endef

bus-plan-table-test: $(ROUTED_DEF) $(MACRO_VIEW) doc/bus_plan.rst tests/cases/bus_plan_broken_table.awk
	mkdir -p $(BUS_PLAN_TABLE_DIR)
	cp $(MACRO_VIEW) $(BUS_PLAN_TABLE_DIR)/
	$(call bus_plan_table_case,layers,store read,M5-M7,^FAIL store_read_layers: .*% on M6 )
	$(call bus_plan_table_case,form,feedthrough,M5 to M7,^FAIL bus_plan_table: .*feedthrough.*M5 to M7)

# The routed check must fail on a copy of the routed DEF with four feedthrough nets broken, one for each of its
# items, and name each net. The copy and its figures go to a folder of their own. The table test runs first.
BUS_PLAN_TEST_DIR = $(LAYOUT_DIR)/bus_plan_test

bus-plan-check-test: $(ROUTED_DEF) $(MACRO_VIEW) bus-plan-table-test
	mkdir -p $(BUS_PLAN_TEST_DIR)
	rm -f $(BUS_PLAN_TEST_DIR)/broken_nets.txt
	cp $(MACRO_VIEW) $(BUS_PLAN_TEST_DIR)/
	awk -v net_file=$(BUS_PLAN_TEST_DIR)/broken_nets.txt -f tests/cases/bus_plan_broken_feedthrough.awk \
	  $(ROUTED_DEF) $(ROUTED_DEF) >$(BUS_PLAN_TEST_DIR)/broken.def
	test $$(wc -l <$(BUS_PLAN_TEST_DIR)/broken_nets.txt) -eq 4
	$(LAYOUT_ENV) LAYOUT_DIR=$(BUS_PLAN_TEST_DIR) CHECK_DEF=$(BUS_PLAN_TEST_DIR)/broken.def CHECK_STAGE=route \
	  timeout 600 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/check_bus_plan.tcl >$(BUS_PLAN_TEST_DIR)/check.log 2>&1; \
	  test $$? -eq 1 || { echo "the check did not fail on $(BUS_PLAN_TEST_DIR)/broken.def"; exit 1; }; \
	  while read item net; do \
	    grep -E "^FAIL feedthrough_$$item: " $(BUS_PLAN_TEST_DIR)/check.log | grep -wF "$$net" \
	      || { echo "no FAIL feedthrough_$$item line names $$net"; exit 1; }; \
	  done <$(BUS_PLAN_TEST_DIR)/broken_nets.txt

# The floorplan check must fail on a macro turned away from the channel.
floorplan-check-test: $(MACRO_VIEW)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) CHECK_DEF=tests/cases/floorplan_macro_turned.def CHECK_STAGE=floorplan \
	  timeout 300 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/check_floorplan.tcl >$(LAYOUT_DIR)/check_floorplan.test.log 2>&1; \
	  test $$? -eq 1 && grep -E '^FAIL macro_orientation: .*u_line_5' $(LAYOUT_DIR)/check_floorplan.test.log

# The SLVT share must fail on a copy of the final DEF whose logic cells are SLVT up to 35.5% of them,
# which would pass at 34.1% if the taps counted.
SLVT_TEST_DIR = $(LAYOUT_DIR)/slvt_share_test

floorplan-check-slvt-test: $(FINAL_DEF) $(MACRO_VIEW) tests/cases/slvt_share_raised.awk
	mkdir -p $(SLVT_TEST_DIR)
	awk -v share=0.355 -f tests/cases/slvt_share_raised.awk $(FINAL_DEF) $(FINAL_DEF) >$(SLVT_TEST_DIR)/raised.def
	$(LAYOUT_ENV) CHECK_DEF=$(SLVT_TEST_DIR)/raised.def CHECK_STAGE=final timeout 600 $(ROUTER) $(ROUTER_FLAGS) \
	  -exit scripts/check_floorplan.tcl >$(SLVT_TEST_DIR)/check.log 2>&1; \
	  test $$? -eq 1 && grep -E '^FAIL slvt_share: 35\.5% of [0-9]+ logic cells' $(SLVT_TEST_DIR)/check.log

outline: $(SYNTH_NETLIST)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) timeout 300 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/outline.tcl >$(LAYOUT_DIR)/outline.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/outline.log; exit 1; }
	grep -E '^outline' $(LAYOUT_DIR)/outline.log

.PHONY: floorplan place floorplan-check bus-plan-check bus-plan-check-routed bus-plan-check-test bus-plan-table-test \
  floorplan-check-test floorplan-check-slvt-test outline

ir-estimate: $(PLACED_DEF)
	$(LAYOUT_ENV) timeout 900 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/ir_estimate.tcl >$(LAYOUT_DIR)/ir_estimate.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(LAYOUT_DIR)/ir_estimate.log | tail -5; exit 1; }
	grep -E 'Total|Worstcase|Average|Percentage' $(LAYOUT_DIR)/ir_estimate.rpt

.PHONY: ir-estimate
