# Layouts built afresh from the repaired RTL, included by the top Makefile
#
# The shipped function is the RTL with the three patches of eco/ (the copy under $(ECO3_DIR)). It is laid
# out afresh twice on the release's outline, macros and pins: at the release's 888 ps and as the 1.25 GHz
# grade at 800 ps, each under its own folder. A second make runs the release's own stages there with two
# changes: the core period, which the constraints read from CORE_PERIOD_PS, and the layout settings of
# the repaired layouts (flow/layout_eco3.tcl, read after flow/settings.tcl). Synthesis takes the release's
# script and settings at that period. Release 1.2's layout, which ECO 1 and ECO 2 changed, sees neither.

REPAIRED_SETTINGS := flow/layout_eco3.tcl
REPAIRED_SUPPLY_POINTS := signoff/cepheus_rce_eco3.supply.toml

# $(1): target prefix, $(2): folder under $(BUILD), $(3): core period in ps, $(4): sign-off configuration,
# $(5): folder of the committed views that the build replaces with handoff-release, $(6): the views that it
# commits besides the timing models
define repaired_layout
$(1)_DIR := $$(BUILD)/$(2)
$(1)_SIGNOFF_CONFIG := $(4)
$(1)_MAKE = $$(MAKE) --no-print-directory GRADE=$(2) CORE_PERIOD_PS=$(3) \
  LAYOUT_GRADE_SETTINGS=$$(REPAIRED_SETTINGS) RTL_FILES="$$(ECO3_RTL_FILES)" SYNTH_DIR=$$(BUILD)/$(2)/syn \
  LAYOUT_DIR=$$(BUILD)/$(2)/layout STAMP_DIR=$$(BUILD)/$(2)/stamps HANDOFF_DIR=$$(BUILD)/$(2)/handoff \
  HANDOFF_RELEASE_DIR=$(5) EQ_DIR=$$(BUILD)/$(2)/eq SUPPLY_POINTS=$$(REPAIRED_SUPPLY_POINTS) \
  SIGNOFF_CONFIG=$(4)

ifeq ($$(GRADE),)
$(1)-synth: eco3-copy
	$$($(1)_MAKE) synth

$(1)-place: eco3-copy
	$$($(1)_MAKE) place

$(1)-eq-placed: eco3-copy
	$$($(1)_MAKE) eq-placed

$(1)-early: eco3-copy
	$$($(1)_MAKE) early EARLY_OUT=$$(BUILD)/$(2)/signoff-early

$(1)-floorplan-check: eco3-copy
	$$($(1)_MAKE) floorplan-check

$(1)-cts: eco3-copy
	$$($(1)_MAKE) cts

$(1)-route: eco3-copy
	$$($(1)_MAKE) route

$(1)-layout: eco3-copy
	$$($(1)_MAKE) final

$(1)-supply-points: eco3-copy
	$$($(1)_MAKE) supply-points

# Made views do not follow an old layout, so they are removed first and always made again.
$(1)-handoff: $(1)-layout
	rm -rf $$(BUILD)/$(2)/handoff
	$$($(1)_MAKE) handoff

# the views into the repository, after a pass that is to be released
$(1)-handoff-release: $(1)-handoff
	mkdir -p $(5)
	cp $$(addprefix $$(BUILD)/$(2)/handoff/cepheus_rce.,slow.lib typical.lib fast.lib $(6)) $(5)/

$(1)-own-checks: $(1)-layout
	$$($(1)_MAKE) own-checks

$(1)-handoff-checks: $(1)-handoff
	$$($(1)_MAKE) handoff-checks

$(1)-signoff: $(1)-layout
	signoff run $(4)

# lock and design of the configuration, as CI runs them
$(1)-signoff-lock: eco3-copy
	signoff run $(4) --only lock,design --out $$(BUILD)/$(2)/signoff-lock

.PHONY: $(addprefix $(1)-,synth place eq-placed early floorplan-check cts route layout supply-points handoff \
  handoff-release own-checks handoff-checks signoff signoff-lock)
endif
endef

# the shipped layout at 1.125 GHz, whose views are the release's, and the 1.25 GHz grade, which ships the
# release's LEF and pin order with timing models of its own
$(eval $(call repaired_layout,eco3,eco3,888,signoff/cepheus_rce_eco3.toml,handoff,lef pins.txt))
$(eval $(call repaired_layout,grade,1250_eco3,800,signoff/cepheus_rce_1250_eco3.toml,handoff/1250,))

# Inside the second make, the layout settings and the period (in a file rewritten only when it changes)
# count among every stage's inputs.
ifneq ($(GRADE),)
GRADE_INPUTS := $(LAYOUT_GRADE_SETTINGS) $(STAMP_DIR)/core_period.txt

$(STAMP_DIR)/core_period.txt: FORCE
	@mkdir -p $(STAMP_DIR)
	@echo "$(CORE_PERIOD_PS)" >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# Planning survey: a routed database timed at the grade's period, one corner a session (scripts/timing_survey.tcl),
# summarized by scripts/timing_survey.py. grade-survey-release times the 1.125 GHz layout as it stands;
# grade-survey times the grade's own. Neither rebuilds the layout that it reads.
GRADE_PERIOD_PS := 800
GRADE_SURVEY_DIR := $(grade_DIR)/survey

# $(1): layout folder, $(2): results folder
define timing_survey
	for corner in slow fast; do \
	  mkdir -p $(2) && CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(LAYOUT_ENV) LAYOUT_DIR=$(1) SURVEY_ODB=$(1)/6_final.odb \
	    SURVEY_SPEF=$(1)/6_final.spef SURVEY_CORNER=$$corner SURVEY_DIR=$(2) timeout 1800 $(ROUTER) $(ROUTER_FLAGS) \
	    -exit scripts/timing_survey.tcl >$(2)/survey.$$corner.log 2>&1 \
	    || { grep -E 'SURVEY-FAIL|ERROR|Error' $(2)/survey.$$corner.log | tail -5; exit 1; }; \
	done
	$(PYTHON) scripts/timing_survey.py $(2) | tee $(2)/summary.txt
endef

grade-survey-release:
	$(call timing_survey,$(eco3_DIR)/layout,$(GRADE_SURVEY_DIR)/release)

grade-survey:
	$(call timing_survey,$(grade_DIR)/layout,$(GRADE_SURVEY_DIR)/grade)

.PHONY: grade-survey-release grade-survey
