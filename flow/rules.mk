# Implementation flow, one stage a script, each with its database under build/LEVEL
#   make LEVEL=rjd_bank synth           netlist build/LEVEL/synth.v and reports/synth_stat.txt
#   make LEVEL=rjd_bank floorplan       outline, SRAMs, pins and taps in floorplan.odb
#   make LEVEL=rjd_bank pdn             power grid in pdn.odb
#   make LEVEL=rjd_bank place           scan flops, placement, scan chains and setup repair in place.odb
#   make LEVEL=rjd_bank cts             clock tree, setup repair at SS and hold repair at FF in cts.odb
#   make LEVEL=rjd_bank grt             global route and repair on its parasitics in grt.odb
#   make LEVEL=rjd_bank route           fill, detailed route and antenna check in route.odb
#   make LEVEL=rjd_bank eco             hold, slew and clock ECO on the routed database's extraction (eco_placed.odb), routed again (eco.odb)
#   make LEVEL=rjd_bank postroute       Vt swaps on the ECO's extraction, with no new wires, in postroute.odb
#   make LEVEL=rjd_bank finish          final.odb, final.def, final.v, final.spef and their timing reports
#   make LEVEL=rjd_bank gds             final.gds, streamed out by KLayout with the kit's cell layouts
#   make LEVEL=rjd_bank views           views/LEVEL.lef and the Liberty models LEVEL_{slow,fast,typical}.lib
#   make LEVEL=rjd_bank views-early     views/LEVEL.lef from place.odb, for the floorplan of the level above
#   make LEVEL=rjd_bank signoff-inputs  every file that signoff/LEVEL.toml names, with the views
#   make LEVEL=rjd_bank flow-clean      removes the level's databases, views, stamps, logs and reports
# THREADS (default 4) is fixed for every tool run, so that runs repeat exactly.
# A stage reruns when the content of its inputs changes. Each stage from place
# on also sources flow/LEVEL/STAGE.tcl where the level has one, and that file
# then counts among its inputs. reports/summary.txt keeps one line a stage.

LEVEL ?= rjd_bank
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
export FLOW_HOME

FLOW_BUILD := build/$(LEVEL)
FLOW_RTL = $(shell jq -r '.files[]' designs/$(LEVEL).json)
FLOW_SDC := constraints/$(LEVEL)_func.sdc
FLOW_SETTINGS := flow/settings.tcl flow/$(LEVEL)/settings.tcl
FLOW_YOSYS_VERSION = $(shell $(YOSYS) -V)
FLOW_OPENROAD_VERSION = $(shell $(OPENROAD) -version)
flow_hook = $(wildcard flow/$(LEVEL)/$(1).tcl)

.PHONY: synth floorplan pdn place cts grt route eco postroute finish gds views views-early signoff-inputs flow-clean flow-force

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
postroute: $(FLOW_BUILD)/postroute.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

flow-clean:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/views
	rm -f $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/abc.constr $(FLOW_BUILD)/*.odb
	rm -f $(FLOW_BUILD)/final.* $(FLOW_BUILD)/*.spef

# Stamps are remade on every run but change only with their content.
flow-force:

# One stage: its log, and its run time at the log's end
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	LEVEL=$(LEVEL) THREADS=$(THREADS) $(2) >$(FLOW_BUILD)/logs/$(1).log 2>&1 || \
	    { rm -f $@; tail -n 30 $(FLOW_BUILD)/logs/$(1).log; echo "$(LEVEL): $(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/$(1).log
endef

FLOW_OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
FLOW_STAMP_SETTINGS = -- "$(FLOW_OPENROAD_VERSION)" "threads $(THREADS)"

# Synthesis
$(FLOW_BUILD)/stamps/synth: flow-force
	@scripts/stamp.sh $@ $(FLOW_RTL) designs/$(LEVEL).json flow/synth.tcl $(call flow_hook,synth) $(FLOW_SYNTH_INPUTS) $(FLOW_SETTINGS) -- "$(FLOW_YOSYS_VERSION)"

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth
	$(call flow_stage,synth,RTL_FILES="$(FLOW_RTL)" $(YOSYS) -c flow/synth.tcl)

# Floorplan
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/synth.v flow-force
	@scripts/stamp.sh $@ $< flow/floorplan.tcl flow/load.tcl flow/$(LEVEL)/floorplan.tcl $(FLOW_SDC) $(FLOW_SETTINGS) \
	    -- "$(FLOW_OPENROAD_VERSION)"

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call flow_stage,floorplan,$(FLOW_OPENROAD_RUN) flow/floorplan.tcl)

# Power grid
$(FLOW_BUILD)/stamps/pdn: $(FLOW_BUILD)/floorplan.odb flow-force
	@scripts/stamp.sh $@ $< flow/pdn.tcl flow/load.tcl flow/$(LEVEL)/grid.tcl $(FLOW_SDC) $(FLOW_SETTINGS) \
	    -- "$(FLOW_OPENROAD_VERSION)"

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/stamps/pdn
	$(call flow_stage,pdn,$(FLOW_OPENROAD_RUN) flow/pdn.tcl)

# Placement
$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/pdn.odb flow-force
	@scripts/stamp.sh $@ $< flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/load.tcl \
	    $(call flow_hook,place) $(call flow_hook,global_place) $(call flow_hook,scan_stitch) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stamps/place
	$(call flow_stage,place,$(FLOW_OPENROAD_RUN) flow/place.tcl)

# Clock tree
$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/place.odb flow-force
	@scripts/stamp.sh $@ $< flow/cts.tcl flow/clock_report.tcl flow/load.tcl \
	    $(call flow_hook,cts) $(FLOW_CTS_INPUTS) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/stamps/cts
	$(call flow_stage,cts,$(FLOW_OPENROAD_RUN) flow/cts.tcl)

# Global route
$(FLOW_BUILD)/stamps/grt: $(FLOW_BUILD)/cts.odb flow-force
	@scripts/stamp.sh $@ $< flow/grt.tcl flow/load.tcl \
	    $(call flow_hook,grt) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/stamps/grt
	$(call flow_stage,grt,$(FLOW_OPENROAD_RUN) flow/grt.tcl)

# Detailed route
$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/grt.odb flow-force
	@scripts/stamp.sh $@ $< flow/route.tcl flow/load.tcl \
	    $(call flow_hook,route) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/stamps/route
	$(call flow_stage,route,$(FLOW_OPENROAD_RUN) flow/route.tcl)

# ECO on the routed database: extraction, then repair and routing of the changes
$(FLOW_BUILD)/stamps/eco: $(FLOW_BUILD)/route.odb flow-force
	@scripts/stamp.sh $@ $< flow/eco_extract.tcl flow/eco.tcl flow/load.tcl \
	    $(call flow_hook,eco) $(FLOW_ECO_INPUTS) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/eco_placed.odb: $(FLOW_BUILD)/stamps/eco
	$(call flow_stage,eco_extract,$(FLOW_OPENROAD_RUN) flow/eco_extract.tcl)
	$(call flow_stage,eco,$(FLOW_OPENROAD_RUN) flow/eco.tcl)

# The ECO's routing, which can run again without the repairs
$(FLOW_BUILD)/stamps/eco_route: $(FLOW_BUILD)/eco_placed.odb flow-force
	@scripts/stamp.sh $@ $< flow/eco_route.tcl flow/load.tcl \
	    $(call flow_hook,eco_route_input) $(call flow_hook,eco_route) $(FLOW_ECO_ROUTE_INPUTS) \
	    $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/stamps/eco_route
	$(call flow_stage,eco_route,$(FLOW_OPENROAD_RUN) flow/eco_route.tcl)

# Vt swaps on the ECO's extraction, then the level's own ECO on the result
# where it has one (FLOW_POSTROUTE_ECO, its scripts in FLOW_POSTROUTE_INPUTS)
$(FLOW_BUILD)/stamps/postroute: $(FLOW_BUILD)/eco.odb flow-force
	@scripts/stamp.sh $@ $< flow/postroute.tcl flow/postroute_apply.tcl flow/load.tcl \
	    $(call flow_hook,postroute) $(FLOW_POSTROUTE_INPUTS) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/postroute.odb: $(FLOW_BUILD)/stamps/postroute
	$(call flow_stage,postroute,$(FLOW_OPENROAD_RUN) flow/postroute.tcl)
	$(call flow_stage,postroute_apply,$(FLOW_OPENROAD_RUN) flow/postroute_apply.tcl)
	$(FLOW_POSTROUTE_ECO)

# Final database, DEF, netlist and SPEF
$(FLOW_BUILD)/stamps/finish: $(FLOW_BUILD)/postroute.odb flow-force
	@scripts/stamp.sh $@ $< flow/finish.tcl flow/clock_report.tcl flow/load.tcl \
	    $(call flow_hook,finish) $(FLOW_FINISH_INPUTS) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/stamps/finish
	$(call flow_stage,finish,$(FLOW_OPENROAD_RUN) flow/finish.tcl)

# Stream-out
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb scripts/stream_gds.py
	$(call flow_stage,gds,$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(LEVEL) \
	    -rd def_file=$(FLOW_BUILD)/final.def -rd inputs=$(FLOW_BUILD)/final.stream -rd out_file=$@)

# Views for the level above: the abstract and one Liberty model a corner
FLOW_VIEWS := $(FLOW_BUILD)/views/$(LEVEL).lef $(FLOW_BUILD)/views/$(LEVEL)_slow.lib \
    $(FLOW_BUILD)/views/$(LEVEL)_fast.lib $(FLOW_BUILD)/views/$(LEVEL)_typical.lib

views: $(FLOW_VIEWS)

$(FLOW_BUILD)/stamps/views: $(FLOW_BUILD)/final.odb flow-force
	@scripts/stamp.sh $@ $< $(FLOW_BUILD)/final.spef flow/abstract.tcl flow/timing_view.tcl flow/load.tcl \
	    $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_STAMP_SETTINGS)

$(FLOW_BUILD)/views/$(LEVEL).lef: $(FLOW_BUILD)/stamps/views
	$(call flow_stage,abstract,$(FLOW_OPENROAD_RUN) flow/abstract.tcl)

$(FLOW_BUILD)/views/$(LEVEL)_slow.lib: $(FLOW_BUILD)/stamps/views
	$(call flow_stage,view_slow,CORNER=SS $(FLOW_OPENROAD_RUN) flow/timing_view.tcl)

$(FLOW_BUILD)/views/$(LEVEL)_fast.lib: $(FLOW_BUILD)/stamps/views
	$(call flow_stage,view_fast,CORNER=FF $(FLOW_OPENROAD_RUN) flow/timing_view.tcl)

$(FLOW_BUILD)/views/$(LEVEL)_typical.lib: $(FLOW_BUILD)/stamps/views
	$(call flow_stage,view_typical,CORNER=TT $(FLOW_OPENROAD_RUN) flow/timing_view.tcl)

# The early abstract takes the routed one's place until the next 'make views',
# which the removed stamp forces.
views-early: $(FLOW_BUILD)/place.odb
	@rm -f $(FLOW_BUILD)/stamps/views
	$(call flow_stage,abstract_early,SOURCE=place $(FLOW_OPENROAD_RUN) flow/abstract.tcl)

signoff-inputs: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_VIEWS)

# Targets of the level's own
-include flow/$(LEVEL)/rules.mk
