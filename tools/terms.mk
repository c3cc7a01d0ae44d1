# The three timings of release 1.2's layout on the same paths, taken apart input by input. It reads
# the final database and a sign-off run as they stand and remakes neither.
TERMS_SIGNOFF ?= $(BUILD)/signoff/r13_base_timing

.PHONY: timing-terms

timing-terms:
	tools/timing_terms.sh $(BUILD) $(TERMS_SIGNOFF)
