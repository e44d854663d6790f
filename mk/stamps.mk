# Stage stamps

# mk/stage.sh keeps <stage>.inputs beside the stage's results and runs the
# stage only when the hashes of its inputs differ from those. Every input
# list takes in the stamp and result of the stage before, so a change
# carries down the flow.
ADOPT ?= 0
STAGE = MOORHEN_ADOPT=$(ADOPT) bash mk/stage.sh $(RESULTS)

SYNTH_INPUTS = flow/config.mk flow/config/synth.mk design.json flow/scripts/synth.tcl \
	$(addprefix constraints/moorhen_det_,flow.sdc func.sdc common.sdc)
FLOORPLAN_INPUTS = flow/config.mk flow/config/floorplan.mk flow/pin_order.txt \
	$(addprefix flow/scripts/,pin_order.tcl pins.tcl scan_swap.tcl macro_place.tcl pdn.tcl post_pdn.tcl)
GLOBAL_PLACE_INPUTS = flow/config.mk flow/config/place.mk \
	$(addprefix flow/scripts/,post_global_place.tcl scan_stitch.tcl)
PLACE_INPUTS = flow/config.mk flow/config/place.mk flow/scripts/post_detail_place.tcl
CTS_INPUTS = flow/config.mk flow/config/cts.mk \
	$(addprefix flow/scripts/,clock_tree.tcl clock_tree_util.tcl post_cts.tcl)
ROUTE_INPUTS = flow/config.mk flow/config/route.mk flow/scripts/pre_global_route.tcl
FINISH_INPUTS = flow/config.mk flow/config/finish.mk flow/scripts/pre_final_report.tcl

# Pin metal in the GDS, a stage after the one that streams a variant. Its stamp
# lies beside the variant's results and follows PINS_PREVIOUS, the streaming
# stage's stamp (relative to those results), and its stream 6_1_merged.gds.
# The pinned stream is the variant's 6_final.gds.
PINS_INPUTS = flow/scripts/draw_pins.py
PINS_VARIANT ?= $(FLOW_VARIANT)
PINS_RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(PINS_VARIANT)
DRAW_PINS = $(PYTHON_EXE) flow/scripts/draw_pins.py

# Settings from the make command line that a stage follows
SYNTH_SETTINGS = DONT_USE_CELLS=$(DONT_USE)
GLOBAL_PLACE_SETTINGS = GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) GPL_ROUTABILITY_DRIVEN=$(GPL_ROUTABILITY_DRIVEN)

.PHONY: stage-inputs pins pins-run

# Never adopted: an unpinned 6_final.gds from before this stage would pass as
# its result, and drawing takes seconds.
pins:
	test -n "$(PINS_PREVIOUS)" || { echo "pins: PINS_PREVIOUS must name the stamp of the stage that streams $(PINS_VARIANT)"; exit 1; }
	@+MOORHEN_ADOPT=0 bash mk/stage.sh $(PINS_RESULTS) pins 6_final.gds $(PINS_PREVIOUS) 6_1_merged.gds '' $(PINS_INPUTS) -- \
		$(MAKE) --no-print-directory pins-run PINS_VARIANT=$(PINS_VARIANT)

pins-run:
	$(DRAW_PINS) $(PINS_RESULTS)/6_1_merged.gds $(PINS_RESULTS)/6_final.gds $(TECH_LEF)

stage-inputs:
	@for file in $(SYNTH_INPUTS); do echo "synth $$file"; done
	@for file in $(FLOORPLAN_INPUTS); do echo "floorplan $$file"; done
	@for file in $(GLOBAL_PLACE_INPUTS); do echo "global_place $$file"; done
	@for file in $(PLACE_INPUTS); do echo "place $$file"; done
	@for file in $(CTS_INPUTS); do echo "cts $$file"; done
	@for file in $(ROUTE_INPUTS); do echo "route $$file"; done
	@for file in $(FINISH_INPUTS); do echo "finish $$file"; done
