# Generated documents
# SPARES_ODB names the database that the spare-cell map is read from.

SPARES_ODB ?= build/flow/final.odb
SPARES_DIR := build/spares_doc

.PHONY: spares-doc

# Measure the farthest row site, then write the map and its picture from the same database
# The check exits 1 on a miss, and the map then records its FAIL, so only a log without a verdict
# stops the map.
spares-doc:
	@mkdir -p $(SPARES_DIR)
	CHECK_ODB=$(SPARES_ODB) openroad -exit -no_splash scripts/check_spares.tcl > $(SPARES_DIR)/check_spares.log 2>&1 || true
	@grep "^check" $(SPARES_DIR)/check_spares.log || true
	SPARES_ODB=$(SPARES_ODB) SPARES_CHECK_LOG=$(SPARES_DIR)/check_spares.log \
	  openroad -exit -no_splash scripts/spares.tcl
