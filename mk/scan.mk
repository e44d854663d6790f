# Scan chain trace and shift simulation of one database

.PHONY: check-scan scan-sim

# These two default to the routed database. An ODB given to make wins.
ifeq ($(origin ODB),file)
check-scan scan-sim: ODB = $(RESULTS)/6_final.odb
endif

check-scan:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_scan.tcl \
		RUN_LOG_NAME_STEM=check_scan MOORHEN_ODB=$(ODB) run

# The simulation takes the chain lengths from the trace of the same database.
scan-sim: check-scan
	bash tests/scan/run.sh $(ODB) $(REPORTS)/scan_chains.rpt
