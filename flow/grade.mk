# The 1.25 GHz speed grade, included by the top Makefile
#
# The grade is the released function (the RTL with both ECOs' patches, the copy that ECO 2's sign-off
# reads) built afresh at an 800 ps core period on the release's outline, macros and pins, under its own
# folder. A second make runs the release's own stages there with two changes: the core period, which
# the constraints read from CORE_PERIOD_PS, and the grade's layout settings (flow/grade_1250.tcl, read
# after flow/settings.tcl). Synthesis takes the release's script and settings at that period. The
# released layouts see neither change.

GRADE_NAME := 1250
GRADE_PERIOD_PS := 800
GRADE_DIR := $(BUILD)/$(GRADE_NAME)
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_SYNTH_DIR := $(GRADE_DIR)/syn
GRADE_HANDOFF_DIR := $(GRADE_DIR)/handoff
GRADE_SETTINGS := flow/grade_$(GRADE_NAME).tcl
GRADE_SIGNOFF_CONFIG := signoff/cepheus_rce_$(GRADE_NAME).toml
# the grade's committed timing models; LEF and pin order are the release's
GRADE_RELEASE_DIR := handoff/$(GRADE_NAME)

GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  LAYOUT_GRADE_SETTINGS=$(GRADE_SETTINGS) RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(GRADE_SYNTH_DIR) \
  LAYOUT_DIR=$(GRADE_LAYOUT_DIR) STAMP_DIR=$(GRADE_DIR)/stamps HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
  HANDOFF_RELEASE_DIR=$(GRADE_RELEASE_DIR) EQ_DIR=$(GRADE_DIR)/eq

# Inside the second make, the grade's layout settings and its period (in a file rewritten only when it
# changes) count among every stage's inputs.
ifneq ($(GRADE),)
GRADE_INPUTS := $(LAYOUT_GRADE_SETTINGS) $(STAMP_DIR)/core_period.txt

$(STAMP_DIR)/core_period.txt: FORCE
	@mkdir -p $(STAMP_DIR)
	@echo "$(CORE_PERIOD_PS)" >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

ifeq ($(GRADE),)
grade-synth: eco2-copy
	$(GRADE_MAKE) synth

grade-place: eco2-copy
	$(GRADE_MAKE) place

grade-eq-placed: eco2-copy
	$(GRADE_MAKE) eq-placed

grade-early: eco2-copy
	$(GRADE_MAKE) early SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) EARLY_OUT=$(GRADE_DIR)/signoff-early

grade-floorplan-check: eco2-copy
	$(GRADE_MAKE) floorplan-check

grade-cts: eco2-copy
	$(GRADE_MAKE) cts

grade-route: eco2-copy
	$(GRADE_MAKE) route

grade-layout: eco2-copy
	$(GRADE_MAKE) final

# Made views do not follow an old layout, so they are removed first and always made again.
grade-handoff: grade-layout
	rm -rf $(GRADE_HANDOFF_DIR)
	$(GRADE_MAKE) handoff

# the grade's timing models into the repository, after a pass that is to be released
grade-handoff-release: grade-handoff
	mkdir -p $(GRADE_RELEASE_DIR)
	cp $(GRADE_HANDOFF_DIR)/cepheus_rce.slow.lib $(GRADE_HANDOFF_DIR)/cepheus_rce.typical.lib \
	  $(GRADE_HANDOFF_DIR)/cepheus_rce.fast.lib $(GRADE_RELEASE_DIR)/

grade-own-checks: grade-layout
	$(GRADE_MAKE) own-checks

grade-handoff-checks: grade-handoff
	$(GRADE_MAKE) handoff-checks

grade-signoff: grade-layout
	signoff run $(GRADE_SIGNOFF_CONFIG)

# Lock and design of the grade's configuration, as CI runs them. Its bench would repeat ECO 2's on the same
# RTL, which CI already runs (signoff-eco2-bench), so it is left to the whole sign-off.
signoff-grade-lock: eco2-copy
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-grade-lock

.PHONY: grade-synth grade-place grade-eq-placed grade-early grade-floorplan-check grade-cts grade-route grade-layout \
  grade-handoff grade-handoff-release grade-own-checks grade-handoff-checks grade-signoff signoff-grade-lock
endif

# Planning survey: a routed database timed at the grade's period, one corner a session (scripts/timing_survey.tcl),
# summarized by scripts/timing_survey.py. grade-survey-release times release 1.4's layout (ECO 2's) as it
# stands; grade-survey times the grade's own. Neither rebuilds the layout that it reads.
GRADE_SURVEY_DIR := $(GRADE_DIR)/survey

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
	$(call timing_survey,$(ECO2_LAYOUT_DIR),$(GRADE_SURVEY_DIR)/release)

grade-survey:
	$(call timing_survey,$(GRADE_LAYOUT_DIR),$(GRADE_SURVEY_DIR)/grade)

.PHONY: grade-survey-release grade-survey
