NUM_CORES ?= 4
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/homam_sqr/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RTL = $(wildcard rtl/*.sv)
SDC = $(wildcard flow/constraints/*.sdc)

PLACED = $(RESULTS)/3_3_place_gp.odb
CHECK = CHECK_DATABASE=$(PLACED) openroad -no_init -exit

.PHONY: synth floorplan global-place place cts route final ci-place check-floorplan clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(PLACED)
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

$(RESULTS)/1_2_yosys.v: $(RTL) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

# A constraint change needs no new netlist, only a new database and canonical SDC.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC)
	cp flow/constraints/homam_sqr_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/scripts/pre_floorplan.tcl flow/scripts/scan_replace.tcl \
		flow/scripts/outline.tcl flow/scripts/l_outline.tcl flow/scripts/post_floorplan.tcl \
		flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl flow/scripts/macro_place.tcl flow/scripts/pdn.tcl
	$(ORFS) do-floorplan

$(PLACED): $(RESULTS)/2_floorplan.odb flow/scripts/post_global_place.tcl flow/scripts/capture_place.tcl \
		flow/scripts/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(PLACED)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/scripts/post_cts.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-final

ci-place: $(PLACED)
	CHECK_SDC=flow/constraints/homam_sqr.sdc $(CHECK) scripts/check_placed.tcl
	CHECK_SDC=flow/constraints/homam_sqr_shift.sdc $(CHECK) scripts/check_placed.tcl
	$(CHECK) scripts/check_floorplan.tcl

check-floorplan: $(PLACED)
	$(CHECK) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)
