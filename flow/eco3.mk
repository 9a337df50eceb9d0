# The repaired RTL and bench, included by the top Makefile
#
# The third set of patches goes onto a copy of the RTL and bench that already carries ECO 1's and ECO 2's.
# Both repaired layouts (flow/grade.mk), their sign-off configurations and the unit benches read that copy.

ECO3_DIR := $(BUILD)/eco3
ECO3_PATCHES := eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_DIR)/rtl/%,$(RTL_FILES))
ECO3_UNIT_DIR := $(ECO3_DIR)/unit

$(eval $(call content_stamp,eco3_copy,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES) $(ECO2_PATCHES) \
  $(ECO3_PATCHES)))

# patched copy
$(ECO3_DIR)/copy.done: $(STAMP_DIR)/eco3_copy.sha
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb
	mkdir -p $(ECO3_DIR)
	cp -r rtl tb $(ECO3_DIR)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO3_DIR) <$$patch || exit 1; \
	done
	touch $@

eco3-copy: $(ECO3_DIR)/copy.done

# the repaired bench, with coverage and mutants, as CI runs it
signoff-eco3-function: eco3-copy
	signoff run $(eco3_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-eco3-function

# unit benches (store and coder, the store alone, the registers), on the repaired copy
# The vectors come from the project's own generator, which finds the reference model beside it.
eco3-unit-benches: eco3-copy
	mkdir -p $(ECO3_UNIT_DIR)/vectors
	test -s $(ECO3_UNIT_DIR)/vectors/dense/meta.hex || \
	  timeout 600 $(PYTHON) tb/unit/back_vectors.py --dense $(ECO3_UNIT_DIR)/vectors/dense >$(ECO3_UNIT_DIR)/vectors_dense.log
	test -s $(ECO3_UNIT_DIR)/vectors/natural/meta.hex || \
	  timeout 600 $(PYTHON) tb/unit/back_vectors.py $(ECO3_UNIT_DIR)/vectors/natural >$(ECO3_UNIT_DIR)/vectors_natural.log
	JOBS=$(TOOL_THREADS) sh $(ECO3_DIR)/tb/unit/run_back.sh $(abspath $(ECO3_UNIT_DIR)/runs) $(abspath $(ECO3_UNIT_DIR)/vectors)

.PHONY: eco3-copy signoff-eco3-function eco3-unit-benches
