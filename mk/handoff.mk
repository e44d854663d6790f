# Hand-off views of the final block, of the variant given (make signoff
# passes FLOW_VARIANT=eco, the ECO stage's block). The GDS is the variant's
# own, with the pin metal that its pin stage drew.
FINAL = $(RESULTS)
HANDOFF = $(CURDIR)/build/handoff
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PYTHON_EXE ?= python3
LOGS = $(WORK_HOME)/logs/asap7/moorhen_det/$(FLOW_VARIANT)

HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff

.PHONY: handoff handoff-sdc check-abutment pin-order

handoff:
	$(MAKE) --no-print-directory liberty ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef
	mkdir -p $(HANDOFF)
	rm -rf $(HANDOFF)/moorhen_det* $(HANDOFF)/sdc_check

	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_lef.tcl RUN_LOG_NAME_STEM=write_lef \
		MOORHEN_ODB=$(FINAL)/6_final.odb MOORHEN_LEF=$(HANDOFF)/moorhen_det.lef run
	test -s $(HANDOFF)/moorhen_det.lef
	cp $(FINAL)/6_final.gds $(HANDOFF)/moorhen_det.gds
	cmp $(FINAL)/6_final.gds $(HANDOFF)/moorhen_det.gds
	$(DRAW_PINS) --check $(HANDOFF)/moorhen_det.gds $(TECH_LEF)

	cp $(FINAL)/6_final.v $(HANDOFF)/moorhen_det.v
	cp $(FINAL)/6_final.spef $(HANDOFF)/moorhen_det.spef
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEWS)/moorhen_det_$$corner.lib $(VIEWS)/moorhen_det_$${corner}_min.lib $(HANDOFF)/ || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-sdc

	$(MAKE) --no-print-directory check-abutment
	$(MAKE) --no-print-directory check-floorplan ODB=$(FINAL)/6_final.odb MOORHEN_HANDOFF_LEF=$(HANDOFF)/moorhen_det.lef
	ls -l $(HANDOFF)

# One session a mode and corner writes the SDC from the flow's, with the
# clock arrivals of the routed block, and a second one in sta reads it on the
# hand-off netlist and compares the slack at every port.
handoff-sdc:
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    settings="MOORHEN_MODE=$$mode MOORHEN_CORNER=$$corner MOORHEN_HANDOFF=$(HANDOFF)"; \
	    rm -f $(LOGS)/check_handoff_sdc_$${mode}_$$corner.log; \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner \
	      $$settings MOORHEN_SDC_STEP=write MOORHEN_ODB=$(FINAL)/6_final.odb MOORHEN_SPEF=$(FINAL)/6_final.spef \
	      run >/dev/null && \
	    $(ORFS) OPENROAD_EXE=$(STA_EXE) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_sdc.tcl \
	      RUN_LOG_NAME_STEM=check_handoff_sdc_$${mode}_$$corner $$settings MOORHEN_SDC_STEP=check \
	      MOORHEN_NETLIST=$(HANDOFF)/moorhen_det.v MOORHEN_SPEF=$(HANDOFF)/moorhen_det.spef run >/dev/null \
	      || { echo "hand-off SDC $$mode $$corner failed, see $(LOGS)"; status=1; }; \
	    grep -h "^FAIL\|port checks\|^check_handoff_sdc" $(LOGS)/check_handoff_sdc_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Four instances in a row, from the hand-off LEF and GDS
check-abutment:
	$(PYTHON_EXE) flow/scripts/check_abutment.py --lef $(HANDOFF)/moorhen_det.lef --gds $(HANDOFF)/moorhen_det.gds \
		--tech-lef $(TECH_LEF) --def $(FINAL)/6_final.def > $(HANDOFF)/moorhen_det_abutment.rpt; \
	status=$$?; cat $(HANDOFF)/moorhen_det_abutment.rpt; exit $$status

# The committed pin order description, written from a database
pin-order:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_pin_order.py RUN_LOG_NAME_STEM=write_pin_order \
		MOORHEN_ODB=$(ODB) MOORHEN_PIN_DESCRIPTION=$(CURDIR)/doc/pin_order.txt run
