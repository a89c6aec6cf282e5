# -----------------------------------------------------------------------------
# release.mk  Every result of a release from a clean checkout
# -----------------------------------------------------------------------------

.PHONY: release

# One after the other, because each long run takes its own cores
release:
	$(MAKE) test
	$(MAKE) model
	$(MAKE) accuracy
	$(MAKE) tb-full
	$(MAKE) tb-random
	$(MAKE) coverage
	$(MAKE) tb-netlist
	$(MAKE) pnr-seeds
