# Liberty views of the block, their check against the flat design and the
# timing of two abutted instances

VIEWS ?= $(CURDIR)/build/views
LIBERTY_SDC = $(CURDIR)/constraints/moorhen_det_liberty.sdc
STA_EXE ?= $(abspath $(FLOW_HOME)/../tools/install/OpenROAD/bin/sta)

# For trials on a database that is not routed yet, PLACEMENT_SPEF=1 makes
# `liberty` estimate placement parasitics into $(VIEWS)/placement.spef, which
# the other targets then read when given the same setting.
PLACEMENT_SPEF ?= 0

# The top Makefile's own ODB and SPEF defaults are for the placed database.
# These targets take the routed one unless ODB and SPEF are given.
ifneq ($(filter file undefined,$(origin ODB)),)
liberty check-liberty pair-timing: ODB = $(RESULTS)/6_final.odb
endif
ifneq ($(filter file undefined,$(origin SPEF)),)
liberty check-liberty pair-timing: SPEF = $(if $(filter 1,$(PLACEMENT_SPEF)),$(VIEWS)/placement.spef,$(RESULTS)/6_final.spef)
endif

VIEW_CORNERS = ss tt ff
PAIR_CORNERS = ss ff

# Limits in ps: each view against the flat block, and the views' optimism at
# the pair boundary
LIBERTY_TOLERANCE ?= 10
PAIR_TOLERANCE ?= 10

VIEWS_ENV = MOORHEN_ODB=$(ODB) MOORHEN_SPEF=$(SPEF) MOORHEN_VIEWS=$(VIEWS) \
	MOORHEN_LIBERTY_SDC=$(LIBERTY_SDC)

.PHONY: liberty check-liberty pair-timing scan-port-timing

# Each corner gets its view and a companion for min analysis, to be read with
# read_liberty -max and -min.
liberty:
	placement=$(PLACEMENT_SPEF); \
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_liberty.tcl \
	    RUN_LOG_NAME_STEM=write_liberty_$$corner $(VIEWS_ENV) \
	    MOORHEN_CORNER=$$corner MOORHEN_PLACEMENT_SPEF=$$placement run || exit 1; \
	  placement=0; \
	done

# The flat side runs in openroad on the database, the view side in sta on a
# top that holds only the view.
check-liberty:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_liberty.tcl \
	    RUN_LOG_NAME_STEM=check_liberty_flat_$$corner $(VIEWS_ENV) \
	    MOORHEN_CORNER=$$corner MOORHEN_CHECK_SIDE=flat MOORHEN_LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) run && \
	  $(ORFS) OPENROAD_EXE=$(STA_EXE) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_liberty.tcl \
	    RUN_LOG_NAME_STEM=check_liberty_view_$$corner $(VIEWS_ENV) \
	    MOORHEN_CORNER=$$corner MOORHEN_CHECK_SIDE=view MOORHEN_LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) run || status=1; \
	done; \
	exit $$status

pair-timing:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/pair_timing.tcl \
	  RUN_LOG_NAME_STEM=pair_netlist $(VIEWS_ENV) MOORHEN_PAIR_STEP=netlist run
	status=0; \
	for corner in $(PAIR_CORNERS); do \
	  for step in flat view; do \
	    $(ORFS) OPENROAD_EXE=$(STA_EXE) RUN_SCRIPT=$(CURDIR)/flow/scripts/pair_timing.tcl \
	      RUN_LOG_NAME_STEM=pair_timing_$${step}_$$corner $(VIEWS_ENV) \
	      MOORHEN_CORNER=$$corner MOORHEN_PAIR_STEP=$$step MOORHEN_PAIR_TOLERANCE=$(PAIR_TOLERANCE) run \
	      || { status=1; break; }; \
	  done; \
	done; \
	exit $$status

# Scan port timing of the views for the integration notes: scan_in hold,
# scan_out earliest and latest at 10 fF
scan-port-timing:
	$(PYTHON_EXE) flow/scripts/scan_port_timing.py $(VIEWS) > $(VIEWS)/scan_port_timing.rpt; \
	status=$$?; cat $(VIEWS)/scan_port_timing.rpt; exit $$status
