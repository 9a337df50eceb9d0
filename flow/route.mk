# Layout stages from the clock tree to the GDS, included after flow/flow.mk

ROUTE_TIME_LIMIT ?= 1200
GDS_TOOL ?= klayout
PYTHON ?= python3
export ROUTE_TIME_LIMIT

FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
FINAL_ODB := $(LAYOUT_DIR)/6_final.odb
FINAL_SPEF := $(LAYOUT_DIR)/6_final.spef

# scripts that every stage from the clock tree on reads
ROUTE_STAGE_TCL := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/trace.tcl flow/stage_report.tcl flow/scan_hops.tcl \
  tools/layout_hooks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_INPUTS)

$(eval $(call content_stamp,cts,$(PLACED_DEF) flow/cts.tcl $(ROUTE_STAGE_TCL)))
$(eval $(call content_stamp,route,$(LAYOUT_DIR)/4_cts.def flow/route.tcl flow/scan_legs.tcl flow/bus_layers.tcl doc/bus_plan.rst $(ROUTE_STAGE_TCL)))
$(eval $(call content_stamp,eco,$(LAYOUT_DIR)/5_route.def flow/eco.tcl flow/bus_layers.tcl doc/bus_plan.rst $(ROUTE_STAGE_TCL)))
$(eval $(call content_stamp,final,$(LAYOUT_DIR)/5_eco.def flow/finish.tcl $(ROUTE_STAGE_TCL)))
$(eval $(call content_stamp,gds,$(FINAL_DEF) flow/gds.py))

$(LAYOUT_DIR)/4_cts.def: $(STAMP_DIR)/cts.sha
	$(call layout_stage,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log,2400)
	head -7 $(LAYOUT_DIR)/4_cts.rpt

$(LAYOUT_DIR)/5_route.def: $(STAMP_DIR)/route.sha
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/5_route.log,$$(( $(ROUTE_TIME_LIMIT) + 1800 )))
	head -7 $(LAYOUT_DIR)/5_2_global_route.rpt
	grep -E 'Number of violations' $(LAYOUT_DIR)/5_route.log | tail -1

$(LAYOUT_DIR)/5_eco.def: $(STAMP_DIR)/eco.sha
	$(call layout_stage,flow/eco.tcl,$(LAYOUT_DIR)/5_eco.log,$$(( $(ROUTE_TIME_LIMIT) + 1800 )))
	head -7 $(LAYOUT_DIR)/5_eco.rpt

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_ODB) $(FINAL_SPEF) &: $(STAMP_DIR)/final.sha
	$(call layout_stage,flow/finish.tcl,$(LAYOUT_DIR)/6_final.log,1800)
	head -7 $(LAYOUT_DIR)/6_final.rpt

# The cells' layouts come from the platform's GDS of each flavor. The SRAM has none, so it stays an
# empty cell, which the checks take as a black box.
GDS_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(MACRO_VIEW)
GDS_CELLS := $(foreach flavor,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(FINAL_GDS): $(STAMP_DIR)/gds.sha
	PLATFORM_DIR=$(LAYOUT_PLATFORM) GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_EMPTY_ALLOWED=fakeram_256x64 \
	  timeout 900 $(GDS_TOOL) -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -r flow/gds.py >$(LAYOUT_DIR)/6_final.gds.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/6_final.gds.log; rm -f $@; exit 1; }
	tail -1 $(LAYOUT_DIR)/6_final.gds.log

$(LAYOUT_DIR)/6_final.png: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ \
	  timeout 300 $(PICTURE_TOOL) -no_init -exit flow/picture.tcl >$(LAYOUT_DIR)/6_final.picture.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/6_final.picture.log; exit 1; }

# overview picture for the README: density, macros, stations, pins and the long M4 and M6 runs
OVERVIEW_PYTHON ?= $(PYTHON_EXE)

$(LAYOUT_DIR)/6_final.overview.png: $(FINAL_DEF) $(MACRO_VIEW) flow/overview.py
	PLATFORM_DIR=$(LAYOUT_PLATFORM) timeout 300 $(OVERVIEW_PYTHON) flow/overview.py $(FINAL_DEF) $(LAYOUT_DIR) $@ \
	  >$(LAYOUT_DIR)/6_final.overview.log 2>&1 || { tail -5 $(LAYOUT_DIR)/6_final.overview.log; rm -f $@; exit 1; }
	tail -1 $(LAYOUT_DIR)/6_final.overview.log

cts: $(LAYOUT_DIR)/4_cts.def

route: $(LAYOUT_DIR)/5_route.def

final: $(FINAL_DEF) $(FINAL_GDS) $(LAYOUT_DIR)/6_final.png $(LAYOUT_DIR)/6_final.overview.png

# The top Makefile's recipe runs the sign-off; this only makes sure the layout it reads is current.
signoff: $(FINAL_DEF) $(FINAL_GDS)

.PHONY: cts route final

# own checks of the final netlist
# Each runs once more on a netlist broken on purpose and must fail there: the scan flush with the
# SI pin of the 5,000th scan flip-flop tied low, the reset check on each of the cases below.
CHECK_DIR := $(LAYOUT_DIR)/checks
CHECK_ENV = NETLIST_SIMULATION=$(NETLIST_SIMULATION) SIMULATOR=$(SIMULATOR) PLATFORM_DIR=$(LAYOUT_PLATFORM)

scan-flush: $(FINAL_NETLIST)
	$(CHECK_ENV) scripts/scan_flush.sh $(FINAL_NETLIST) $(CHECK_DIR)/scan_flush

reset-check: $(FINAL_NETLIST)
	$(CHECK_ENV) scripts/reset_check.sh $(FINAL_NETLIST) $(CHECK_DIR)/reset_check

scan-flush-test: $(FINAL_NETLIST)
	mkdir -p $(CHECK_DIR)/scan_flush_broken
	perl -pe 'if (/^\s*SDFH/) { $$count++ } if ($$count == 5000 && !$$done && s/\.SI\([^()]*\)/.SI(1'"'"'b0)/) { $$done = 1 }' \
	  $(FINAL_NETLIST) >$(CHECK_DIR)/scan_flush_broken/netlist.v
	! $(CHECK_ENV) scripts/scan_flush.sh $(CHECK_DIR)/scan_flush_broken/netlist.v $(CHECK_DIR)/scan_flush_broken

# $(1): folder of the broken netlist, $(2) and $(3): patterns of errors that the check must report there
define reset_check_must_fail
	! $(CHECK_ENV) scripts/reset_check.sh $(1)/netlist.v $(1)
	grep -m 1 -E '^reset_check: ERROR.*$(2)' $(1)/reset_check.log
	$(if $(3),grep -m 1 -E '^reset_check: ERROR.*$(3)' $(1)/reset_check.log)
endef

# $(1): station 2, 3 or 4, whose valid is fed from an inverter on the QN of station $(2) before it
define station_without_reset
	perl -0777 -p -e '/\\u_feedthrough\.valid\[$(2)\]\$$_DFF_P_\s*\([^;]*?\.QN\(\s*([^()]*?)\s*\)/ or die "no valid[$(2)] flip-flop\n"; $$qn = $$1;' \
	  -e 's/(\\u_feedthrough\.valid\[$(1)\]\$$_DFF_P_\s*\([^;]*?\.D\()[^()]*\)/$$1reset_check_valid_$(1))/ or die "no valid[$(1)] flip-flop\n";' \
	  -e 's/\nendmodule\b/\n wire reset_check_valid_$(1);\n INVx1_ASAP7_75t_R reset_check_inverter (.A($$qn ), .Y(reset_check_valid_$(1)));\nendmodule/ or die "no end of module\n"' \
	  $(FINAL_NETLIST) >$(RESET_CHECK_TEST)/station_$(1)/netlist.v
endef

# Broken cases of the reset check, each a copy of the final netlist with one reset lost or one name gone:
#   synchronizer  the core reset synchronizer's clears tied off, so that no core register resets
#   station_1     the first feedthrough station's valid fed straight from ft_in_valid
#   station_2..4  the station's valid fed from an inverter on the QN of the station before it
#   ring_node     the ring node's output valid fed straight from ring_in_valid
#   renamed       the third station's valid flip-flop renamed, which must stop the check before the run
# These valid flip-flops reset through an AND or NOR gate in front of D, and each edit is that gate
# with its reset term tied off. A lost reset in the second or third station never reaches the ports,
# because the stations on either side clear it, so the check also reads every station's flip-flop.
RESET_CHECK_TEST := $(CHECK_DIR)/reset_check_broken

reset-check-test: $(FINAL_NETLIST)
	mkdir -p $(addprefix $(RESET_CHECK_TEST)/,synchronizer station_1 station_2 station_3 station_4 ring_node renamed)
	perl -pe 'if (/\\u_core_reset\.stage\[/) { $$inside = 1 } if ($$inside && s/\.RESETN\([^()]*\)/.RESETN(1'"'"'b1)/) { $$inside = 0 }' \
	  $(FINAL_NETLIST) >$(RESET_CHECK_TEST)/synchronizer/netlist.v
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/synchronizer,clk edge 1 of the core reset.*out_valid x)
	perl -0777 -pe 's/(\\u_feedthrough\.valid\[1\]\$$_DFF_P_\s*\([^;]*?\.D\()[^()]*\)/$$1ft_in_valid)/ or die "no valid[1] flip-flop\n"' \
	  $(FINAL_NETLIST) >$(RESET_CHECK_TEST)/station_1/netlist.v
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/station_1,clk edge 1 of the core reset.*feedthrough station 1 valid x)
	$(call station_without_reset,2,1)
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/station_2,clk edge 1 of the core reset.*feedthrough station 2 valid 1)
	$(call station_without_reset,3,2)
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/station_3,clk edge 1 of the core reset.*feedthrough station 3 valid 1)
	$(call station_without_reset,4,3)
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/station_4,clk edge 1 of the core reset.*ft_out_valid 1,clk edge 1 of the core reset.*feedthrough station 4 valid 1)
	perl -0777 -pe 's/(\\u_ring_node\.ring_out_valid\$$_DFF_P_\s*\([^;]*?\.D\()[^()]*\)/$$1ring_in_valid)/ or die "no ring_out_valid flip-flop\n"' \
	  $(FINAL_NETLIST) >$(RESET_CHECK_TEST)/ring_node/netlist.v
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/ring_node,ring_clk edge 1 of the ring reset.*ring_out_valid x)
	perl -pe 's/\\u_feedthrough\.valid\[3\]/\\u_feedthrough.valid_3/' $(FINAL_NETLIST) >$(RESET_CHECK_TEST)/renamed/netlist.v
	$(call reset_check_must_fail,$(RESET_CHECK_TEST)/renamed,feedthrough station 3. 0 flip-flops)

.PHONY: scan-flush reset-check scan-flush-test reset-check-test

# clock arrival at the port registers of both short edges, one corner a session
# $(1): corner, $(2): log, $(3): further environment
define clock_ends_check
	$(LAYOUT_ENV) CLOCK_ENDS_CORNER=$(1) $(3) timeout 600 $(ROUTER) $(ROUTER_FLAGS) -exit scripts/check_clock_ends.tcl >$(2) 2>&1
endef

# Both corners are checked, even when the first fails.
clock-ends-check: $(FINAL_ODB) $(FINAL_SPEF)
	status=0; \
	for corner in slow fast; do \
	  $(call clock_ends_check,$$corner,$(LAYOUT_DIR)/check_clock_ends.$$corner.log,) || status=1; \
	  grep -E '^(PASS|FAIL|check_clock_ends)|Error' $(LAYOUT_DIR)/check_clock_ends.$$corner.log; \
	done; \
	exit $$status

# The check must fail at both corners on a tree that clocks the east port registers three buffers late.
clock-ends-check-test: $(FINAL_ODB) $(FINAL_SPEF)
	status=0; \
	for corner in slow fast; do \
	  log=$(LAYOUT_DIR)/check_clock_ends.$$corner.test.log; \
	  $(call clock_ends_check,$$corner,$$log,CLOCK_ENDS_DELAY_EAST=3); \
	  test $$? -eq 1 && grep -E "^FAIL clk_ends: $$corner, .*east minus west \+" $$log || status=1; \
	done; \
	exit $$status

.PHONY: clock-ends-check clock-ends-check-test
