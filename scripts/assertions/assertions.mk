# ----------------------------------------------------------------------
# assertions.mk
# Bench runs of vce_top with RTL assertions enabled
# ----------------------------------------------------------------------

ASSERTIONS_ROOT ?= $(CURDIR)

.PHONY: check-assertions

check-assertions:
	scripts/assertions/assertions.sh $(ASSERTIONS_ROOT)
