# ----------------------------------------------------------------------------
# model.mk    Model check of the stripe overlap
# ----------------------------------------------------------------------------

.PHONY: stripe-check stripe-check-bad

STRIPE_LOGS := $(CHECKS)/model

# Stripes of 1040 columns overlapping by 36 against one 2000-column stripe
stripe-check:
	@mkdir -p $(STRIPE_LOGS)
	python3 model/stripe_check.py --overlap 36 2>&1 | tee $(STRIPE_LOGS)/stripe_check.log

# An overlap of 32 columns must fail on kept samples. A check that cannot
# run fails this target too.
stripe-check-bad:
	@mkdir -p $(STRIPE_LOGS)
	-python3 model/stripe_check.py --overlap 32 2>&1 | tee $(STRIPE_LOGS)/stripe_check_bad.log
	@if grep -q '^stripe check: FAIL, [1-9][0-9]* kept samples differ' $(STRIPE_LOGS)/stripe_check_bad.log; then \
	    echo "stripe-check-bad: PASS, an overlap of 32 columns fails"; \
	else \
	    echo "stripe-check-bad: FAIL, an overlap of 32 columns did not fail on kept samples"; exit 1; \
	fi
