NUM_CORES ?= 4
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/homam_sqr/$(FLOW_VARIANT)
STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RTL = $(sort $(wildcard rtl/*.sv))
SDC = $(sort $(wildcard flow/constraints/*.sdc))
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,layer_rc.tcl pre_floorplan.tcl scan_replace.tcl outline.tcl l_outline.tcl \
	post_floorplan.tcl make_tracks.tcl fastroute.tcl macro_place.tcl pdn.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,post_global_place.tcl capture_place.tcl scan_stitch.tcl merge_ties.tcl)

PLACED = $(RESULTS)/3_3_place_gp.odb
CHECK = CHECK_DATABASE=$(PLACED) openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: synth floorplan global-place place cts route final eco views check-views power-sources signoff ci ci-place formal \
	check-floorplan check-routed clean-flow FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(PLACED)
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# stage inputs
# A stage runs again when the content of its inputs changes, whatever their dates, so that a new checkout over
# an old build folder rebuilds nothing. Each stamp holds a hash of the stage's files and of the config.mk lines
# that it reads, and is rewritten only when that hash changes. Settings of a later stage are left out of an
# earlier one's hash; any other line counts for every stage.
FLOORPLAN_SETTINGS = FLOORPLAN|PRE_FLOORPLAN|POST_FLOORPLAN|HOMAM_(DIE|NOTCH|CORE_MARGIN|RING_CHANNEL|STORE_CHANNEL|MACRO_HALO)|MAKE_TRACKS|FASTROUTE_TCL|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MACRO_PLACE|PDN_TCL|TAPCELL|CORE_|DIE_|IO_
PLACE_SETTINGS = PLACE_|GPL_|PRE_GLOBAL_PLACE|POST_GLOBAL_PLACE|HOMAM_SCAN_CHAINS|CELL_PAD|DETAIL_PLACE|PRE_RESIZE|POST_RESIZE|PRE_DETAIL_PLACE|POST_DETAIL_PLACE
CTS_SETTINGS = CTS_|PRE_CTS|POST_CTS|SKIP_CTS|SKIP_REPORT_METRICS|SKIP_INCREMENTAL|SKIP_LAST_GASP|HOMAM_SDC|HOLD_|SETUP_|TNS_|MAX_REPAIR|REPAIR_|GLOBAL_ROUTE|PRE_GLOBAL_ROUTE|POST_GLOBAL_ROUTE|GRT_|ROUTING_LAYER_ADJUSTMENT|DETAILED_ROUTE|PRE_DETAIL_ROUTE|POST_DETAIL_ROUTE|DRT_|FILL|DENSITY_FILL|PRE_FINAL|POST_FINAL|GDS_|KLAYOUT|ANTENNA

define stamp
	@mkdir -p $(@D)
	@{ $(if $(1),sha1sum $(1);) grep -Ev '^[[:space:]]*(#|$$)' flow/config.mk $(if $(2),| grep -Ev '^(export +)?($(2))'); } | sha1sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL),$(FLOORPLAN_SETTINGS)|$(PLACE_SETTINGS)|$(CTS_SETTINGS))

$(STAMPS)/constraints: FORCE
	$(call stamp,$(SDC),$(FLOORPLAN_SETTINGS)|$(PLACE_SETTINGS)|$(CTS_SETTINGS))

$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_SCRIPTS),$(PLACE_SETTINGS)|$(CTS_SETTINGS))

$(STAMPS)/global-place: FORCE
	$(call stamp,$(PLACE_SCRIPTS),$(CTS_SETTINGS))

$(STAMPS)/place: FORCE
	$(call stamp,,$(CTS_SETTINGS))

$(STAMPS)/cts: FORCE
	$(call stamp,flow/scripts/pre_cts.tcl flow/scripts/clock_tree.tcl flow/scripts/post_cts.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/skew_schedule.tcl flow/scripts/skew_plan.tcl $(SDC),)

$(STAMPS)/route: FORCE
	$(call stamp,flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/pre_final_report.tcl,)

$(STAMPS)/eco: FORCE
	$(call stamp,flow/scripts/eco.tcl flow/scripts/skew_plan.tcl flow/scripts/layer_rc.tcl flow/scripts/spef_splits.tcl,)

# stages
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

# A constraint change needs no new netlist, only a new database and canonical SDC.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/constraints
	cp flow/constraints/homam_sqr_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

$(PLACED): $(RESULTS)/2_floorplan.odb $(STAMPS)/global-place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(PLACED) $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/route
	$(ORFS) do-final do-gds

# timing ECO on the routed database
# Up to three rounds of repair against extracted parasitics with sign-off's capacitance spread, each on the routes
# of the one before, written as the filled database of a variant of its own, which the flow then reports and streams.
# A later round that finds nothing to repair on its extraction passes its input on. The third round is there because
# on run route-7a73d0c the second round's routes read -0.264 ns of setup at sign-off, at registers that its estimates
# had at +0.064 ns and that no round extracted again. The flow's run target pipes the session into tee, which hides
# its exit status, so each round must leave its database.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/homam_sqr/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/eco_1.odb $(ECO_RESULTS)/eco_2.odb $(ECO_RESULTS)/6_1_fill.odb
	ECO_ODB=$(RESULTS)/6_final.odb ECO_ROUND=1 ECO_OUTPUT=$(ECO_RESULTS)/eco_1.odb \
		$(ECO_ORFS) RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_1 run
	test -f $(ECO_RESULTS)/eco_1.odb
	ECO_ODB=$(ECO_RESULTS)/eco_1.odb ECO_ROUND=2 ECO_OUTPUT=$(ECO_RESULTS)/eco_2.odb \
		$(ECO_ORFS) RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_2 run
	test -f $(ECO_RESULTS)/eco_2.odb
	ECO_ODB=$(ECO_RESULTS)/eco_2.odb ECO_ROUND=3 ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
		$(ECO_ORFS) RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_3 run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

# checks of the routed design
# Sign-off judges the ECO's database unless another variant is named.
SIGNED_VARIANT ?= $(ECO_VARIANT)
FINAL = $(FLOW_WORK)/results/ihp-sg13g2/homam_sqr/$(SIGNED_VARIANT)/6_final.odb
check-routed: $(FINAL)
	CHECK_DATABASE=$(FINAL) CHECK_CORNER=slow openroad -no_init -exit scripts/check_clock_tree.tcl
	CHECK_DATABASE=$(FINAL) CHECK_CORNER=fast openroad -no_init -exit scripts/check_clock_tree.tcl
	CHECK_DATABASE=$(FINAL) openroad -no_init -exit scripts/hold_share.tcl

# hand-off views
# One session for each corner and mode; the functional session extracts the corner's SPEF, which the shift
# session reads.
VIEWS = build/views
VIEW = VIEWS_DATABASE=$(FINAL) VIEWS_FOLDER=$(VIEWS) openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl
views: $(FINAL)
	VIEWS_CORNER=slow VIEWS_MODE=func $(VIEW)
	VIEWS_CORNER=slow VIEWS_MODE=shift $(VIEW)
	VIEWS_CORNER=fast VIEWS_MODE=func $(VIEW)
	VIEWS_CORNER=fast VIEWS_MODE=shift $(VIEW)
	cp $(dir $(FINAL))6_final.gds $(VIEWS)/homam_sqr.gds

check-views:
	@failures=0; for corner in slow fast; do for mode in func shift; do \
		CHECK_VIEWS=$(VIEWS) CHECK_CORNER=$$corner CHECK_MODE=$$mode openroad -no_init -exit scripts/check_views.tcl \
		|| failures=$$((failures + 1)); done; done; [ $$failures -eq 0 ]

# run named in the generated tables of the documents
SKEW_RUN ?= route-$(shell git rev-parse --short=7 HEAD)

# supply feed points
# The committed list follows the floorplan. make signoff stops when it no longer matches the built floorplan.
power-sources: $(RESULTS)/2_floorplan.odb
	CHECK_DATABASE=$(RESULTS)/2_floorplan.odb openroad -no_init -exit scripts/power_sources.tcl

# sign-off
# Every check runs, whatever an earlier one gave, and the target fails at the end if any failed. The verdict
# counts only as SIGNOFF PASS.
OWN_CHECKS = build/own-checks
signoff: views
	mkdir -p $(OWN_CHECKS)
	@failures=0; \
	run() { name=$$1; shift; echo "== $$name"; if "$$@" > $(OWN_CHECKS)/$$name.log 2>&1; then echo "$$name: PASS"; \
		else echo "$$name: FAIL (see $(OWN_CHECKS)/$$name.log)"; failures=$$((failures + 1)); fi; \
		tail -n 5 $(OWN_CHECKS)/$$name.log; }; \
	run power_sources sh -c 'CHECK_DATABASE=$(RESULTS)/2_floorplan.odb SOURCES_FILE=$(OWN_CHECKS)/power.toml \
		openroad -no_init -exit scripts/power_sources.tcl && cmp $(OWN_CHECKS)/power.toml signoff/homam_sqr.power.toml'; \
	run signoff sh -c '$(SIGNOFF) --out build/signoff-full > build/signoff-full.log 2>&1; tail -n 40 build/signoff-full.log; \
		tail -n 1 build/signoff-full.log | grep -q "^SIGNOFF PASS"'; \
	run power_breakdown python3 scripts/power_breakdown.py build/signoff-full; \
	run scan_flush sh scripts/scan_flush.sh $(FINAL); \
	run fourstate sh scripts/fourstate_sim.sh; \
	run clock_tree_slow env CHECK_DATABASE=$(FINAL) CHECK_CORNER=slow CHECK_SPEF=$(VIEWS)/homam_sqr_slow.spef openroad -no_init -exit scripts/check_clock_tree.tcl; \
	run clock_tree_fast env CHECK_DATABASE=$(FINAL) CHECK_CORNER=fast CHECK_SPEF=$(VIEWS)/homam_sqr_fast.spef openroad -no_init -exit scripts/check_clock_tree.tcl; \
	run hold_share env CHECK_DATABASE=$(FINAL) openroad -no_init -exit scripts/hold_share.tcl; \
	run reset_arcs_slow env CHECK_DATABASE=$(FINAL) CHECK_CORNER=slow CHECK_SPEF=$(VIEWS)/homam_sqr_slow.spef openroad -no_init -exit scripts/reset_arcs.tcl; \
	run reset_arcs_fast env CHECK_DATABASE=$(FINAL) CHECK_CORNER=fast CHECK_SPEF=$(VIEWS)/homam_sqr_fast.spef openroad -no_init -exit scripts/reset_arcs.tcl; \
	run floorplan env CHECK_DATABASE=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl; \
	run check_views $(MAKE) --no-print-directory check-views; \
	run skew_table env CHECK_DATABASE=$(FINAL) SKEW_VIEWS=$(VIEWS) SKEW_RUN=$(SKEW_RUN) \
		SKEW_OUTPUT=$(DOC_TABLES)/skew_schedule_measured.rst openroad -no_init -exit scripts/skew_table.tcl; \
	run integration_table env CHECK_DATABASE=$(FINAL) INTEGRATION_VIEWS=$(VIEWS) INTEGRATION_RUN=$(SKEW_RUN) \
		INTEGRATION_OUTPUT=$(DOC_TABLES)/integration_measured.rst openroad -no_init -exit scripts/integration_table.tcl; \
	echo "make signoff: $$failures failed"; [ $$failures -eq 0 ]

# generated tables of the documents
# make signoff writes them under build/doc, so that a run leaves the checkout as it was; this copies them in.
DOC_TABLES = build/doc
.PHONY: doc-tables
doc-tables:
	cp $(DOC_TABLES)/skew_schedule_measured.rst $(DOC_TABLES)/integration_measured.rst doc/

# proof behind the read data's three-period clear arcs in scripts/reset_arcs.tcl
# The proof and its cover must pass, and the proof of a damaged design must fail on its assertion.
FORMAL = build/formal
formal:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)
	(cd formal && sby -f -d ../$(FORMAL)/prove read_block.sby prove > ../$(FORMAL)/prove.log 2>&1); tail -n 3 $(FORMAL)/prove.log; \
		grep -q 'DONE (PASS, rc=0)' $(FORMAL)/prove.log
	(cd formal && sby -f -d ../$(FORMAL)/cover read_block.sby cover > ../$(FORMAL)/cover.log 2>&1); tail -n 3 $(FORMAL)/cover.log; \
		grep -q 'DONE (PASS, rc=0)' $(FORMAL)/cover.log
	(cd formal && sby -f -d ../$(FORMAL)/bad read_block.sby bad > ../$(FORMAL)/bad.log 2>&1); tail -n 3 $(FORMAL)/bad.log; \
		grep -q 'failed assertion' $(FORMAL)/bad.log && grep -q 'DONE (FAIL, rc=2)' $(FORMAL)/bad.log

# timed gate-level run of the resets on the signed database at the slow corner, with the hand-off SPEF
# Outside make signoff, because it takes about a quarter of an hour.
.PHONY: timed-resets
timed-resets: $(FINAL)
	bash scripts/timed_resets.sh $(FINAL)

# checks through global placement
ci-place: $(PLACED)
	CHECK_SDC=flow/constraints/homam_sqr.sdc $(CHECK) scripts/check_placed.tcl
	CHECK_SDC=flow/constraints/homam_sqr_shift.sdc $(CHECK) scripts/check_placed.tcl
	$(CHECK) scripts/check_floorplan.tcl
	$(CHECK) scripts/check_loops.tcl

check-floorplan: $(PLACED)
	$(CHECK) scripts/check_floorplan.tcl

# continuous integration
# Every step stops the target on failure: signoff by its exit status and by its verdict, the last line of its log.
SIGNOFF = signoff run signoff/homam_sqr.toml -j $(NUM_CORES) -D variant=$(SIGNED_VARIANT)
VERDICT = tail -n 1 $(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '

ci:
	mkdir -p build
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff-ci > build/signoff-ci.log 2>&1; \
		status=$$?; cat build/signoff-ci.log; [ $$status -eq 0 ] && $(call VERDICT,build/signoff-ci)
	$(MAKE) --no-print-directory ci-place
	$(SIGNOFF) --early $(PLACED) --out build/signoff-early > build/signoff-early.log 2>&1; \
		status=$$?; cat build/signoff-early.log; [ $$status -eq 0 ] && $(call VERDICT,build/signoff-early)
	sh scripts/fourstate_sim.sh
	$(MAKE) --no-print-directory formal

clean-flow:
	rm -rf $(FLOW_WORK)
