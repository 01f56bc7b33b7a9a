# Release 2.0, the compact derivative, as a level of its own (settings in flow/djt_compact.mk), run from the base
# level once release 1.2's patched sources exist.
COMPACT_DIR := build/djt_compact

.PHONY: compact compact-place

compact: tag-sum-source
	@$(MAKE) --no-print-directory LEVEL=djt_compact BUILD_DIR=$(COMPACT_DIR) gds views

compact-place: tag-sum-source
	@$(MAKE) --no-print-directory LEVEL=djt_compact BUILD_DIR=$(COMPACT_DIR) place

include scripts/compact_checks.mk
