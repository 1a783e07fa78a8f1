# -----------------------------------------------------------------------------
# views_check.mk
# Corner order of the copy unit's timing views
# -----------------------------------------------------------------------------

# A view written with several corners loaded can hold the slow corner's
# delays under the fast corner's name and hide hold misses at the chip.
# scripts/check_views.py compares every delay table of the slow, typ and
# fast views arc by arc. views-check reads the copy unit's built views;
# views-check-bad gives it the slow view as the fast one, which must fail;
# views-check-cases runs the check on the hand-written views in
# tests/cases/views, in order and with the slow clock-to-output in the fast
# view, and needs no layout (CI).

VIEWS_CHECK_DIR   := $(BUILD)/lzs_copy/views
VIEWS_CHECK_CASES := tests/cases/views
VIEWS_CHECK_OUT   := $(BUILD)/views_check

.PHONY: views-check views-check-bad views-check-cases

views-check: views-check-bad
	@mkdir -p $(VIEWS_CHECK_OUT)
	$(PYTHON) scripts/check_views.py $(foreach corner,slow typ fast,$(VIEWS_CHECK_DIR)/lzs_copy_$(corner).lib) \
	  | tee $(VIEWS_CHECK_OUT)/lzs_copy.txt; test $${PIPESTATUS[0]} -eq 0

views-check-bad:
	@mkdir -p $(VIEWS_CHECK_OUT)
	$(PYTHON) scripts/check_views.py $(foreach corner,slow typ slow,$(VIEWS_CHECK_DIR)/lzs_copy_$(corner).lib) \
	  > $(VIEWS_CHECK_OUT)/lzs_copy_bad.txt 2>&1; test $$? -eq 1
	grep -q "^views check: FAIL" $(VIEWS_CHECK_OUT)/lzs_copy_bad.txt
	@echo "views check failed the slow view given as the fast one"

views-check-cases:
	@mkdir -p $(VIEWS_CHECK_OUT)
	$(PYTHON) scripts/check_views.py $(foreach corner,slow typ fast,$(VIEWS_CHECK_CASES)/block_$(corner).lib)
	$(PYTHON) scripts/check_views.py $(VIEWS_CHECK_CASES)/block_slow.lib $(VIEWS_CHECK_CASES)/block_typ.lib \
	  $(VIEWS_CHECK_CASES)/block_fast_slow_clkq.lib > $(VIEWS_CHECK_OUT)/cases_bad.txt 2>&1; test $$? -eq 1
	grep -q "^views check: FAIL" $(VIEWS_CHECK_OUT)/cases_bad.txt
	@echo "views check failed the fast view with the slow clock-to-output"
