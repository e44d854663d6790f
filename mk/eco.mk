# ECO on the routed block: repair with extracted parasitics, routing of the
# changed nets and fill, then the final report and GDS of the ECO variant
ECO_SOURCE_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_SOURCE_RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(ECO_SOURCE_VARIANT)
ECO_SOURCE = $(ECO_SOURCE_RESULTS)/6_1_fill.odb
ECO_RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(ECO_VARIANT)
ECO_INPUTS = flow/config.mk $(addprefix flow/scripts/,eco_repair.tcl eco_util.tcl eco_extract.tcl)
# Setup is repaired to 12 ps. The routed block is to keep at least 10 ps of
# setup at SS, since the Liberty views and the two-instance timing inherit
# it and the sign-off's record allows 2% of the period between runs. The
# ECO's own extraction read the same 6.6 ps as the sign-off on run 11's
# block.
ECO_SETUP_MARGIN ?= 12
ECO_HOLD_MARGIN ?= 5

# Each round is a full detailed route. Past the fourth iteration the router
# turns to stubborn tiles, minutes each, while a violation against held wires
# waits for the next round anyway.
ECO_ROUTE_ROUNDS ?= 3
ECO_ROUTE_ITERATIONS ?= 4

ECO_SETTINGS = DONT_USE_CELLS=$(DONT_USE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

# Every round of the route is a session of its own (flow/scripts/eco_repair.tcl)
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
	MOORHEN_ECO_SOURCE=$(ECO_SOURCE) MOORHEN_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	MOORHEN_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MOORHEN_ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	MOORHEN_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

.PHONY: eco eco-run

# A stage like the others (mk/stamps.mk): its stamp lies beside the source
# block's results, and it follows the finish stage's stamp and the filled
# database. Its result is the ECO variant's stream (6_1_merged.gds), into
# which the pin stage then draws the pin metal as 6_final.gds. The pin stage
# only reads that stream, so a failed pin drawing never costs a new ECO run.
eco: finish
	test -n "$(ECO_VARIANT)" && test "$(ECO_VARIANT)" != "$(ECO_SOURCE_VARIANT)" || \
	  { echo "eco: ECO_VARIANT must name a variant of its own"; exit 1; }
	@+MOORHEN_ADOPT=$(ADOPT) bash mk/stage.sh $(ECO_SOURCE_RESULTS) eco_$(ECO_VARIANT) \
		../$(ECO_VARIANT)/6_1_merged.gds finish 6_1_fill.odb '$(ECO_SETTINGS)' $(ECO_INPUTS) -- \
		$(MAKE) --no-print-directory eco-run
	@+$(MAKE) --no-print-directory pins PINS_VARIANT=$(ECO_VARIANT) \
		PINS_PREVIOUS=../$(ECO_SOURCE_VARIANT)/eco_$(ECO_VARIANT)

eco-run:
	test -e $(ECO_SOURCE) || { echo "eco: no routed block $(ECO_SOURCE)"; exit 1; }
	rm -rf $(ECO_RESULTS)
	round=1; \
	while $(ECO_RUN) RUN_LOG_NAME_STEM=eco_repair_$$round run && test -e $(ECO_RESULTS)/eco_round.tcl; do \
	  round=$$((round + 1)); done; \
	test ! -e $(ECO_RESULTS)/eco_round.tcl && test -e $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# Names-only ECO: the scan port cells of a block stitched before their names
# lost the bit index (flow/scripts/eco_rename.tcl)
RENAME_VARIANT ?= names
RENAME_RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(RENAME_VARIANT)

.PHONY: eco-rename

eco-rename:
	test -e $(ECO_SOURCE) || { echo "eco-rename: no routed block $(ECO_SOURCE), run make finish first"; exit 1; }
	rm -rf $(RENAME_RESULTS)
	$(ORFS) FLOW_VARIANT=$(RENAME_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_rename.tcl \
		RUN_LOG_NAME_STEM=eco_rename MOORHEN_ECO_SOURCE=$(ECO_SOURCE) run
	test -e $(RENAME_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(RENAME_VARIANT) do-6_final.sdc do-6_report do-gds
	cp $(WORK_HOME)/reports/asap7/moorhen_det/$(ECO_SOURCE_VARIANT)/synth_stat.txt \
		$(WORK_HOME)/reports/asap7/moorhen_det/$(RENAME_VARIANT)/
