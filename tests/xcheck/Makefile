# RXLL reset X check

SEED ?= 1

.PHONY: xcheck
xcheck:
	SEED=$(SEED) bash $(CURDIR)/run.sh
