# Top level targets
#   make LEVEL=rjd_top trunks             global route of the trunks alone, then of all nets, on the placed top
#   make LEVEL=rjd_top bank-views-early   bank Liberty views from its global-routed database, one session a corner

# The bank's abstract and model are read from the floorplan on, so a new view
# remakes the floorplan and every later stage.
$(FLOW_BUILD)/stamps/bank_views: flow-force
	@scripts/stamp.sh $@ $(wildcard build/rjd_bank/views/rjd_bank.lef build/rjd_bank/views/rjd_bank_*.lib \
	    build/rjd_top/bank_views/rjd_bank_*.lib)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/bank_views

# The tree's bank branch leads each bank by the insertion that its views report.
FLOW_CTS_INPUTS := flow/rjd_top/bank_clock.tcl $(wildcard build/rjd_bank/views/rjd_bank_clock_*.txt \
    build/rjd_top/bank_views/rjd_bank_clock_*.txt)

# Trunk route
.PHONY: trunks
trunks: $(FLOW_BUILD)/reports/trunk_route.txt

$(FLOW_BUILD)/stamps/trunks: $(FLOW_BUILD)/place.odb flow-force
	@scripts/stamp.sh $@ $< flow/rjd_top/trunk_route.tcl flow/load.tcl $(FLOW_SDC) $(FLOW_SETTINGS) \
	    -- "$(FLOW_OPENROAD_VERSION)" "threads $(THREADS)"

$(FLOW_BUILD)/reports/trunk_route.txt: $(FLOW_BUILD)/stamps/trunks
	$(call flow_stage,trunks,$(FLOW_OPENROAD_RUN) flow/rjd_top/trunk_route.tcl)

# Early bank views
# Each corner gets a session of its own, since with several loaded every view
# would take the slow corner's clock to output.
BANK_EARLY := build/rjd_top/bank_views
.PHONY: bank-views-early
bank-views-early:
	@mkdir -p $(BANK_EARLY)
	cp build/rjd_bank/grt.odb $(BANK_EARLY)/rjd_bank_grt.odb
	$(call flow_stage,bank_view_slow,CORNER=SS $(FLOW_OPENROAD_RUN) flow/rjd_top/bank_view.tcl)
	$(call flow_stage,bank_view_fast,CORNER=FF $(FLOW_OPENROAD_RUN) flow/rjd_top/bank_view.tcl)
	$(call flow_stage,bank_view_typical,CORNER=TT $(FLOW_OPENROAD_RUN) flow/rjd_top/bank_view.tcl)

# Bank clock arrivals on the final database
.PHONY: bank-clock
bank-clock: $(FLOW_BUILD)/reports/final_bank_clock.txt

$(FLOW_BUILD)/reports/final_bank_clock.txt: $(FLOW_BUILD)/final.odb flow/rjd_top/bank_clock.tcl flow/rjd_top/bank_clock_report.tcl
	$(call flow_stage,bank_clock,$(FLOW_OPENROAD_RUN) flow/rjd_top/bank_clock_report.tcl)

# The ECO's clock balance reads the same clock reports, and its repair of
# the nets near the slew limit the slew ECO's procedures.
FLOW_ECO_INPUTS := $(FLOW_CTS_INPUTS) flow/rjd_top/slew_nets.tcl

# The finish hook's port register skew step
FLOW_FINISH_INPUTS := flow/rjd_top/port_skew.tcl flow/rjd_top/bank_clock.tcl flow/clock_report.tcl

# The synthesis hook names the scoreboard's array flip-flops after the RTL.
FLOW_SYNTH_INPUTS := flow/rjd_top/register_names.tcl

# Slew ECO on the post-route database: buffers each signal net near or over
# the slew limit, routes every net again from its guides, and makes the
# post-route stage's hold and setup Vt swaps once more on its extraction;
# the swaps are applied to its database as written (slew_eco_apply). The
# post-route hook and the slew ECO share their Vt swap procedures.
FLOW_POSTROUTE_INPUTS := flow/rjd_top/slew_eco.tcl flow/rjd_top/slew_eco_apply.tcl flow/rjd_top/vt_swaps.tcl \
    flow/rjd_top/slew_nets.tcl
define FLOW_POSTROUTE_ECO
$(call flow_stage,slew_eco,$(FLOW_OPENROAD_RUN) flow/rjd_top/slew_eco.tcl)
$(call flow_stage,slew_eco_apply,$(FLOW_OPENROAD_RUN) flow/rjd_top/slew_eco_apply.tcl)
endef
