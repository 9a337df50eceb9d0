# Cepheus-RCE build: synthesis, layout, equivalence and sign-off

TOP := cepheus_rce
BUILD := build

RTL_FILES := rtl/rce_pkg.sv $(filter-out rtl/rce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TOP := cepheus_rce_tb
BENCH_FILES := tb/cepheus_rce_tb.sv
FUNC_SDC := constraints/cepheus_rce.func.sdc
SHIFT_SDC := constraints/cepheus_rce.shift.sdc
SIGNOFF_CONFIG := signoff/cepheus_rce.toml

SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/cepheus_rce.v

.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# content stamps
# A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a
# stamp that lists its inputs' checksums and is rewritten only when one of them differs.
STAMP_DIR := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# $(1): stamp name, $(2): input files
define content_stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The layout stages name their results (PLACED_DEF, PLACED_NETLIST, FINAL_DEF) and the targets that CI runs.
include flow/grade.mk
include flow/flow.mk
include flow/route.mk
include tools/tools.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk

# synthesis
synth: $(SYNTH_NETLIST)
	awk '$$1 ~ /_ASAP7_75t_/ { total++; if ($$1 ~ /_SL$$/) slvt++; else if ($$1 ~ /_L$$/) lvt++; else rvt++ } \
	  END { printf "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)\n", total, rvt, lvt, slvt, total ? 100 * slvt / total : 0 }' \
	  $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/flavours.txt
	awk '$$1 ~ /_ASAP7_75t_|^fakeram/ && $$2 != "" { name = $$2; sub(/^\\/, "", name); \
	  unit = split(name, parts, /[.\/]/) > 1 ? parts[1] : "(top level)"; count[unit]++ } \
	  END { for (unit in count) printf "%-16s %6d\n", unit, count[unit] }' $(SYNTH_NETLIST) \
	  | sort -k2 -n -r | tee $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/worst_slack.txt

# sign-off
# The supply points follow the floorplan's M6 straps, so the floorplan stage writes them and this copies
# them into the configuration.
SUPPLY_POINTS := signoff/cepheus_rce.supply.toml

define supply_points_text
	{ echo "# SoC supply points on the $$(grep -o -m 1 'M[0-9]' $(LAYOUT_DIR)/supply_points.toml) straps, written by the floorplan stage and copied by make supply-points"; \
	  echo '[power]'; cat $(LAYOUT_DIR)/supply_points.toml; }
endef

supply-points: $(LAYOUT_DIR)/2_floorplan.def
	$(supply_points_text) >$(SUPPLY_POINTS)

# The committed points must be the ones of the floorplan that is being signed off.
supply-points-check: $(LAYOUT_DIR)/2_floorplan.def
	$(supply_points_text) | cmp -s - $(SUPPLY_POINTS) \
	  || { echo "FAIL $(SUPPLY_POINTS) is not the floorplan's: run make supply-points"; exit 1; }
	@echo "PASS $(SUPPLY_POINTS) is the floorplan's"

# The comparison must fail on a copy of the committed points with the last point dropped.
supply-points-check-test: $(LAYOUT_DIR)/2_floorplan.def
	mkdir -p $(LAYOUT_DIR)/supply_points_test
	awk '{ line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i != NR - 1) print line[i] }' $(SUPPLY_POINTS) \
	  >$(LAYOUT_DIR)/supply_points_test/points.toml
	! $(MAKE) --no-print-directory supply-points-check SUPPLY_POINTS=$(LAYOUT_DIR)/supply_points_test/points.toml \
	  >$(LAYOUT_DIR)/supply_points_test/check.log 2>&1
	grep -E '^FAIL .* is not the floorplan' $(LAYOUT_DIR)/supply_points_test/check.log

signoff-validate:
	signoff validate $(SIGNOFF_CONFIG)

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-design

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# The bench with its coverage and mutants: what CI runs on every landing.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

EARLY_OUT ?= $(BUILD)/signoff-early

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# The hand-off views, which the sign-off compares with the committed ones, then the whole sign-off, the
# project's own checks of what it does not measure, and the checks of the views, which read the sign-off's
# results. Every check runs, and the target fails if any of them does.
OWN_CHECKS := supply-points-check supply-points-check-test floorplan-check floorplan-check-final floorplan-check-test \
  floorplan-check-slvt-test \
  bus-plan-check-routed bus-plan-check-test clock-ends-check clock-ends-check-test \
  scan-flush scan-flush-test reset-check reset-check-test

floorplan-check-final: $(FINAL_DEF)
	$(call floorplan_check,$(FINAL_DEF),final)

own-checks:
	@$(run_steps); for step in $(OWN_CHECKS); do run $$step || true; done; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# The two shipped layouts, both built afresh from the repaired RTL, are signed off one run at a time, since
# two whole sign-offs do not fit in memory side by side. Their hand-off views come first, and the own checks
# and the checks of the views last. Release 1.2's layout and the two ECOs on it (flow/eco1.mk, flow/eco2.mk)
# are no longer part of this build.
signoff: eco3-layout grade-layout
	status=0; $(MAKE) --no-print-directory eco3-handoff || status=1; \
	$(MAKE) --no-print-directory grade-handoff || status=1; \
	signoff run $(eco3_SIGNOFF_CONFIG) || status=1; \
	signoff run $(grade_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco3-own-checks || status=1; \
	$(MAKE) --no-print-directory eco3-handoff-checks || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-handoff-checks || status=1; exit $$status

# continuous integration
# Each step runs on its own, so one failure does not hide the others. A step whose input another step
# failed to make is counted as failed without running.
define run_steps
passed=0; failed=0; \
	run() { \
	  echo "=== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); echo "=== $$1: passed"; return 0; fi; \
	  failed=$$((failed + 1)); echo "=== $$1: FAILED"; return 1; \
	}
endef

ci:
	@$(run_steps); \
	skip() { failed=$$((failed + 1)); echo "=== $$1: FAILED, not run because $$2 failed"; }; \
	run signoff-eco3-function; \
	run eco3-unit-benches; \
	run grade-signoff-lock; \
	for layout in eco3 grade; do \
	  if run $$layout-place; then \
	    run $$layout-eq-placed; \
	    run $$layout-early; \
	    run $$layout-floorplan-check; \
	  else \
	    for step in eq-placed early floorplan-check; do skip $$layout-$$step $$layout-place; done; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: synth supply-points supply-points-check supply-points-check-test floorplan-check-final own-checks signoff-validate signoff-design signoff-bench signoff-function early early-synth signoff ci
