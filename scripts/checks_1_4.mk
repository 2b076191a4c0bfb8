# OWN CHECKS OF RELEASE 1.4
# The checks of the 950 MHz grade's file, run on the final views of the 1.2
# partition and the 1.4 top, with the release's constraints at 850 MHz and
# its copy of the benches. No spare is in use.
RELEASE_1_4_CHECK_VARS = GRADE_950_CHECKS_DIR=build/checks/release_1_4_final \
  GRADE_950_BAD_DIR=build/checks/release_1_4_bad \
  GRADE_950_PARTITION_VIEWS=build/signoff/$(SPARES_PARTITION) GRADE_950_TOP_VIEWS=build/signoff/$(RELEASE_1_4) \
  GRADE_950_PARTITION_DIR=$(PARTITION_DIR) GRADE_950_TOP_DIR=$(RELEASE_1_4_TOP_DIR) \
  GRADE_950_CHECK_SRC=$(RELEASE_1_4_SRC) GRADE_950_CHECK_DESIGN=$(RELEASE_1_4) \
  GRADE_950_CHECK_SDC=constraints/release_1_4
RELEASE_1_4_CHECKS_MAKE = $(MAKE) --no-print-directory $(RELEASE_1_4_CHECK_VARS)

.PHONY: own-checks-1-4 own-checks-1-4-test
own-checks-1-4: $(RELEASE_1_4_SRC)/applied
	@$(RELEASE_1_4_CHECKS_MAKE) own-checks-950

own-checks-1-4-test: $(RELEASE_1_4_SRC)/applied
	@$(RELEASE_1_4_CHECKS_MAKE) own-checks-950-test

# Any single check of the list, such as own-1-4-off-on for own-950-off-on
own-1-4-%: $(RELEASE_1_4_SRC)/applied
	@$(RELEASE_1_4_CHECKS_MAKE) own-950-$*
