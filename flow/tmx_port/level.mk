# PATHS
PORT_NAME := tmx_port$(GRADE_SUFFIX)
PORT_BUILD := build/$(PORT_NAME)
PORT_FLOW := flow/tmx_port
PORT_FUNC_SDC := constraints/$(PORT_NAME).func.sdc
PORT_SHIFT_SDC := constraints/$(PORT_NAME).shift.sdc
PORT_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(PORT_NAME).json'))['files']))")
PORT_DESKEW_DEPTH ?= default
PORT_NETLIST := $(PORT_BUILD)/synth/tmx_port.v
PORT_WORK := $(CURDIR)/$(PORT_BUILD)/orfs
PORT_RESULTS := $(PORT_WORK)/results/asap7/tmx_port/base
PORT_DEF := $(PORT_BUILD)/def
PORT_PLACED_DEF := $(PORT_DEF)/3_place.def

# The platform's list is replaced on the command line, since its config.mk overwrites DONT_USE_CELLS.
# DFFHQx4 and DFFLQx4 have no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
PORT_FLOW_ARGS = DESIGN_CONFIG=$(CURDIR)/$(PORT_FLOW)/config.mk WORK_HOME=$(PORT_WORK) \
    DONT_USE_CELLS='$(PORT_DONT_USE)' $(if $(GRADE),GRADE=$(GRADE) PORT_BUILD=$(PORT_BUILD) PORT_FUNC_SDC=$(PORT_FUNC_SDC)) \
    $(PORT_FLOW_EXTRA)

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-eco port-final port-layout port-def port-outline port-check-place port-views port-picture \
    ci-port eq-port early-port check-floorplan test-checks

# SYNTHESIS
$(PORT_NETLIST): $(call stamp,$(PORT_RTL) $(PORT_FUNC_SDC) tools/synth_port.tcl)
	@mkdir -p $(@D)
	$(SYNTH_PORT) $(@D) $(PORT_FUNC_SDC) $(PORT_DESKEW_DEPTH) $(PORT_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	python3 $(PORT_FLOW)/cells.py $@ | tee $(@D)/cells.txt

port-synth: $(PORT_NETLIST)

# OUTLINE
# Sized from the synthesized netlist by the plan's rule. outline.json is generated and committed,
# so that the top and the checks see the outline without a synthesis; it is rewritten only when
# its content changes, and git then shows a new outline with the netlist that made it.
$(STAMPS)/$(PORT_NETLIST).sha256: $(PORT_NETLIST)

# A speed grade keeps the released outline, so its netlist never rewrites it.
ifeq ($(GRADE),)
$(PORT_FLOW)/outline.json: $(call stamp,$(PORT_NETLIST) $(PORT_FLOW)/floorplan.py)
	python3 $(PORT_FLOW)/floorplan.py outline $(PORT_NETLIST) --write > /dev/null
	touch $@
endif

$(STAMPS)/$(PORT_FLOW)/outline.json.sha256: $(PORT_FLOW)/outline.json

port-outline: $(PORT_FLOW)/outline.json
	cat $<

# FLOORPLAN AND PLACEMENT
$(PORT_FLOW)/generated/pins.tcl $(PORT_FLOW)/generated/floorplan.mk: $(call stamp,$(PORT_FLOW)/floorplan.py $(PORT_FLOW)/outline.json flow/geometry.py)
	python3 $(PORT_FLOW)/floorplan.py tcl

# The flow takes the netlist as its synthesis result; a new netlist restarts every stage.
$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST)
	@mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_*
	cp $< $@

$(PORT_RESULTS)/1_2_yosys.sdc: $(call stamp,$(PORT_FUNC_SDC))
	@mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_*
	cp $(PORT_FUNC_SDC) $@

# The stock flow does not see our settings and hooks, so a change to one removes the results of
# its stage and of every later one.
PORT_PLACE_SETTINGS := $(PORT_FLOW)/config.mk $(wildcard $(PORT_FLOW)/config_$(GRADE).mk) $(PORT_FLOW)/pdn.tcl \
    $(PORT_FLOW)/wire_rc.tcl $(PORT_FLOW)/scan_swap.tcl $(PORT_FLOW)/scan_stitch.tcl
PORT_CTS_SETTINGS := $(PORT_FLOW)/post_cts.tcl $(PORT_FLOW)/clock_report.tcl

$(PORT_RESULTS)/settings_place.done: $(call stamp,$(PORT_PLACE_SETTINGS))
	@mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_* $(PORT_RESULTS)/4_*
	touch $@

$(PORT_RESULTS)/settings_cts.done: $(call stamp,$(PORT_CTS_SETTINGS))
	@mkdir -p $(@D)
	rm -f $(PORT_RESULTS)/4_*
	touch $@

PORT_FLOW_INPUTS = $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc \
    $(PORT_FLOW)/generated/pins.tcl $(PORT_FLOW)/generated/floorplan.mk \
    $(PORT_RESULTS)/settings_place.done $(PORT_RESULTS)/settings_cts.done
PORT_KEEP = -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

# RELEASED PINS
# A speed grade keeps the released partition's pins: its settings fix them just ahead of the pin
# placer, which then has none left to place. New pins restart the placement.
ifneq ($(GRADE),)
PORT_RELEASED_DEF := build/tmx_port/def/6_final.def
$(PORT_BUILD)/floorplan/pins.tcl: $(PORT_RELEASED_DEF) $(call stamp,flow/grade/pins.py)
	@mkdir -p $(@D) $(PORT_RESULTS)
	python3 flow/grade/pins.py $< > $@.part
	cmp -s $@.part $@ && rm $@.part || { mv $@.part $@; rm -f $(PORT_RESULTS)/3_*; }

PORT_FLOW_INPUTS += $(PORT_BUILD)/floorplan/pins.tcl
endif

port-floorplan: $(PORT_FLOW_INPUTS)
	$(PNR_FLOW) $(PORT_FLOW_ARGS) $(PORT_KEEP) floorplan
	$(MAKE) --no-print-directory port-def PORT_STAGES="2_floorplan"

port-place: $(PORT_FLOW_INPUTS)
	$(PNR_FLOW) $(PORT_FLOW_ARGS) $(PORT_KEEP) place
	$(MAKE) --no-print-directory port-def PORT_STAGES="2_floorplan 3_3_place_gp 3_place"

# CLOCK TREE, ROUTING, ECO AND GDS
# Each stage starts from the saved database of the one before, so a change reruns only what follows it.
port-cts: $(PORT_FLOW_INPUTS)
	$(PNR_FLOW) $(PORT_FLOW_ARGS) $(PORT_KEEP) cts
	$(MAKE) --no-print-directory port-def PORT_STAGES="4_cts"

port-grt: $(PORT_FLOW_INPUTS)
	$(PNR_FLOW) $(PORT_FLOW_ARGS) $(PORT_KEEP) grt

port-route: $(PORT_FLOW_INPUTS)
	$(PNR_FLOW) $(PORT_FLOW_ARGS) $(PORT_KEEP) $(PORT_RESULTS)/5_3_fillcell.odb
	$(MAKE) --no-print-directory port-def PORT_STAGES="5_3_fillcell"

# The ECO repairs the routed and filled database, first in shift mode, whose port inputs have no
# hold budget and which the flow's repairs never see, then in functional mode. It saves 5_4_eco;
# the flow's finishing steps read 5_route, so that copy is replaced (5_3_fillcell keeps the route).
# Given sign-off's parasitics (ECO_SPEF_DIR=OUT/parasitics), it starts from the final database that
# sign-off judged, and port-final must follow.
PORT_ECO_INPUT = $(if $(ECO_SPEF_DIR),6_final,5_3_fillcell)
PORT_ECO_ENV = ECO_DONT_USE='$(PORT_DONT_USE)' PORT_FLOW_DIR=$(CURDIR)/$(PORT_FLOW) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(ECO_SPEF_DIR))
port-eco:
	@mkdir -p $(PORT_BUILD)/logs
	$(PORT_ECO_ENV) ECO_DB=$(PORT_RESULTS)/$(PORT_ECO_INPUT).odb ECO_OUT=$(PORT_RESULTS)/5_4_eco_shift.odb \
	    ECO_SDC=$(PORT_SHIFT_SDC) ECO_REPORTS=$(PORT_BUILD)/reports/eco_shift \
	    $(PNR_SCRIPT) $(PORT_FLOW)/eco.tcl > $(PORT_BUILD)/logs/eco_shift.log 2>&1 \
	    || { tail -30 $(PORT_BUILD)/logs/eco_shift.log; exit 1; }
	$(PORT_ECO_ENV) ECO_DB=$(PORT_RESULTS)/5_4_eco_shift.odb ECO_OUT=$(PORT_RESULTS)/5_4_eco.odb \
	    ECO_SDC=$(PORT_FUNC_SDC) ECO_REPORTS=$(PORT_BUILD)/reports/eco_func \
	    $(PNR_SCRIPT) $(PORT_FLOW)/eco.tcl > $(PORT_BUILD)/logs/eco_func.log 2>&1 \
	    || { tail -30 $(PORT_BUILD)/logs/eco_func.log; exit 1; }
	grep -h "^eco" $(PORT_BUILD)/logs/eco_shift.log $(PORT_BUILD)/logs/eco_func.log
	cp $(PORT_RESULTS)/5_4_eco.odb $(PORT_RESULTS)/5_route.odb
	cp $(PORT_RESULTS)/5_1_grt.sdc $(PORT_RESULTS)/5_route.sdc

port-final:
	$(PNR_FLOW) $(PORT_FLOW_ARGS) do-finish do-gds
	cp $(PORT_RESULTS)/6_final.def $(PORT_DEF)/6_final.def

port-layout: port-place port-cts port-grt port-route port-eco port-final port-views

# A DEF of each stage, for sign-off and the open tools, which can't read the router's database.
PORT_STAGES ?= 2_floorplan 3_3_place_gp 3_place
port-def:
	@mkdir -p $(PORT_DEF)
	for stage in $(PORT_STAGES); do \
	    STAGE_DB=$(PORT_RESULTS)/$$stage.odb STAGE_DEF=$(PORT_DEF)/$$stage.def \
	        $(PNR_SCRIPT) $(PORT_FLOW)/write_def.tcl > $(PORT_DEF)/$$stage.log 2>&1 || exit 1; \
	done

# CHECKS
# Placement gate: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies.
PORT_CHECK_SDC ?= $(PORT_FUNC_SDC)
port-check-place:
	@mkdir -p $(PORT_BUILD)/reports
	STAGE_DB=$(PORT_RESULTS)/3_place.odb REPORT_DIR=$(PORT_BUILD)/reports SDC=$(PORT_CHECK_SDC) $(PORT_CHECK_FAULT) \
	    $(PNR_SCRIPT) $(PORT_FLOW)/check_place.tcl > $(PORT_BUILD)/reports/check_place.log 2>&1; \
	    status=$$?; grep -E "^(placement:|PASS|FAIL|unconnected)" $(PORT_BUILD)/reports/check_place.log; \
	    if grep -E "\[WARNING STA-[0-9]+\] .* not found" $(PORT_BUILD)/reports/check_place.log; then \
	        echo "FAIL a constraint matches nothing"; exit 1; fi; \
	    exit $$status

ci-port:
	rm -rf $(PORT_WORK) $(PORT_DEF)
	$(MAKE) --no-print-directory port-place PORT_FLOW_EXTRA="SKIP_REPORT_METRICS=1"
	$(MAKE) --no-print-directory port-check-place

PORT_EQ_NETLIST := $(PORT_DEF)/3_place.v
eq-port:
	@mkdir -p $(PORT_DEF)
	STAGE_DB=$(PORT_RESULTS)/3_place.odb STAGE_DEF=$(PORT_DEF)/3_place.def STAGE_NETLIST=$(PORT_EQ_NETLIST) \
	    $(PNR_SCRIPT) $(PORT_FLOW)/write_def.tcl > $(PORT_DEF)/3_place_netlist.log 2>&1
	$(EQ_PORT) $(PORT_BUILD)/eq $(PORT_EQ_NETLIST) $(PORT_NETLIST) $(PORT_BUILD)/synth/stages \
	    $(PORT_DESKEW_DEPTH) $(PORT_RTL)

early-port: $(PORT_PLACED_DEF)
	signoff run signoff/$(PORT_NAME).toml --early $(PORT_PLACED_DEF) --out $(PORT_BUILD)/early

check-floorplan: $(PORT_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PORT_PLACED_DEF) $(if $(TOP_PLACED_DEF),--top-def $(TOP_PLACED_DEF))

# VIEWS FOR THE TOP
# Timing views come one corner a session, from constraints without the driving cells, which
# write_timing_model would count into every arc. They are functional, so the rx registers'
# latency behind the scan_clk pin in shift mode is measured beside them for the top's tree.
# With PORT_VIEWS_PARASITICS, each corner takes that folder's SPEF of its corner (SS, TT, FF), such as
# the sign-off's, in place of the flow's own extraction. Each log opens with the SPEF that it read.
PORT_VIEWS_DIR := $(PORT_BUILD)/views
PORT_VIEWS_PARASITICS ?=
port_view_spef = $(if $(PORT_VIEWS_PARASITICS),$(PORT_VIEWS_PARASITICS)/$$extraction.spef,$(PORT_RESULTS)/6_final.spef)
port_view_extraction = case $$corner in slow) extraction=SS;; typical) extraction=TT;; *) extraction=FF;; esac; \
    spef=$(port_view_spef); test -f $$spef || { echo "port-views: FAIL no $$spef"; exit 1; }

port-views:
	@mkdir -p $(PORT_VIEWS_DIR)
	grep -v set_driving_cell $(PORT_FUNC_SDC) > $(PORT_VIEWS_DIR)/func_views.sdc
	for corner in slow typical fast; do \
	    $(port_view_extraction); echo "views $$corner: parasitics $$spef" > $(PORT_VIEWS_DIR)/$$corner.log; \
	    VIEW_CORNER=$$corner STAGE_DB=$(PORT_RESULTS)/6_final.odb VIEW_SPEF=$$spef \
	        VIEW_SDC=$(PORT_VIEWS_DIR)/func_views.sdc VIEW_DIR=$(PORT_VIEWS_DIR) \
	        $(PNR_SCRIPT) $(PORT_FLOW)/views.tcl >> $(PORT_VIEWS_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(PORT_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	for corner in slow fast; do \
	    $(port_view_extraction); echo "views shift_$$corner: parasitics $$spef" > $(PORT_VIEWS_DIR)/shift_$$corner.log; \
	    VIEW_CORNER=$$corner STAGE_DB=$(PORT_RESULTS)/6_final.odb VIEW_SPEF=$$spef \
	        VIEW_SDC=$(PORT_SHIFT_SDC) VIEW_DIR=$(PORT_VIEWS_DIR) \
	        $(PNR_SCRIPT) $(PORT_FLOW)/shift_latency.tcl >> $(PORT_VIEWS_DIR)/shift_$$corner.log 2>&1 \
	        || { tail -20 $(PORT_VIEWS_DIR)/shift_$$corner.log; exit 1; }; \
	    grep "^shift latency" $(PORT_VIEWS_DIR)/shift_$$corner.log; \
	done
	cp $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS_DIR)/tmx_port.gds

# The routed layout is drawn at 0.4 um a pixel, so that its picture stays under 150 KB.
PORT_PICTURE_STAGE ?= 6_final
PORT_PICTURE_RESOLUTION ?= 0.4
port-picture:
	@mkdir -p $(PORT_BUILD)/pictures
	STAGE_DEF=$(PORT_DEF)/$(PORT_PICTURE_STAGE).def IMAGE=$(PORT_BUILD)/pictures/$(PORT_PICTURE_STAGE).png \
	    RESOLUTION=$(PORT_PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PORT_FLOW)/picture.tcl > $(PORT_BUILD)/pictures/picture.log 2>&1

# BAD INPUTS
# Every case in tests/cases must make its check fail, each for its own reason.
PORT_CASES := $(PORT_BUILD)/cases
expect_failure = { $(1) > $(PORT_CASES)/$(2).log 2>&1 && { echo "FAIL $(2): the check passed"; exit 1; }; \
    grep -q -- "$(3)" $(PORT_CASES)/$(2).log || { echo "FAIL $(2): no '$(3)' in its report"; exit 1; }; \
    echo "pass  $(2) fails as it should ($(3))"; }

test-checks: $(PORT_PLACED_DEF)
	@mkdir -p $(PORT_CASES)
	@$(call expect_failure,$(MAKE) --no-print-directory port-check-place PORT_CHECK_SDC=tests/cases/port_unmatched.sdc,port_unmatched,a constraint matches nothing)
	@$(call expect_failure,$(MAKE) --no-print-directory port-check-place PORT_CHECK_SDC=tests/cases/port_unconstrained.sdc,port_unconstrained,unconstrained endpoints)
	@$(call expect_failure,$(MAKE) --no-print-directory port-check-place PORT_CHECK_FAULT=FAULT=tests/cases/port_unconnected_supply.tcl,port_unconnected_supply,supply pins are unconnected)
	@$(call expect_failure,$(MAKE) --no-print-directory port-check-place PORT_CHECK_FAULT=FAULT=tests/cases/port_illegal_macro.tcl,port_illegal_macro,turned by 90 degrees)
	@for case in pin_in_shadow pin_on_east chain_mixed chain_ends_on_sync; do \
	    python3 tests/cases/floorplan_$$case.py < $(PORT_PLACED_DEF) > $(PORT_CASES)/floorplan_$$case.def || exit 1; \
	done
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_CASES)/floorplan_pin_in_shadow.def,floorplan_pin_in_shadow,pins in the keep-out's shadow: net_bus)
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_CASES)/floorplan_pin_on_east.def,floorplan_pin_on_east,pins on the wrong edge: lane_rx)
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_CASES)/floorplan_chain_mixed.def,floorplan_chain_mixed,scan chain)
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_CASES)/floorplan_chain_ends_on_sync.def,floorplan_chain_ends_on_sync,ends on a synchronizer's first stage)
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_PLACED_DEF) --settings tests/cases/floorplan_layers.mk,floorplan_layers,tmx_port routes M2 to M7)
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_PLACED_DEF) --outline tests/cases/floorplan_outline_sparse.json,floorplan_outline_sparse,45.0% starting utilization)
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(PORT_PLACED_DEF) --top-def tests/cases/floorplan_top_sram_turned.def,floorplan_top_sram_turned,SRAMs turned or unplaced: u_hist0)
	@python3 tests/cases/eq_swapped_gate.py < $(PORT_EQ_NETLIST) > $(PORT_CASES)/eq_swapped_gate.v
	@$(call expect_failure,EQ_JOBS=layout $(EQ_PORT) $(PORT_CASES)/eq $(PORT_CASES)/eq_swapped_gate.v $(PORT_NETLIST) \
	    $(PORT_BUILD)/synth/stages $(PORT_DESKEW_DEPTH) $(PORT_RTL),eq_swapped_gate,failed with exit)
