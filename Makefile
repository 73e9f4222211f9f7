DESIGN = mcrx_chip
NUM_CORES ?= 8
BUILD ?= build

WORK = $(BUILD)/$(DESIGN)
RESULTS = $(WORK)/results/ihp-sg13g2/$(DESIGN)/base
OBJECTS = $(WORK)/objects/ihp-sg13g2/$(DESIGN)/base
LOGS = $(WORK)/logs/ihp-sg13g2/$(DESIGN)/base

SYNTH_ODB = $(RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(RESULTS)/2_floorplan.odb
PLACED_ODB = $(RESULTS)/3_3_place_gp.odb
CTS_ODB = $(RESULTS)/4_cts.odb
GRT_ODB = $(RESULTS)/5_1_grt.odb
ROUTED_ODB = $(RESULTS)/5_route.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
MERGED_GDS = $(RESULTS)/6_1_merged.gds
FINAL_GDS = $(RESULTS)/6_final.gds
PLAN = $(OBJECTS)/floorplan_plan.tcl

# OpenROAD-flow-scripts runs inside the build folder, so everything it writes stays there
ORFS = cd $(WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=. NUM_CORES=$(NUM_CORES)
ORFS_VARIABLE = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) print-$(1)

FLOW_SCRIPTS = $(wildcard flow/*.tcl) flow/config.mk flow/floorplan.py

# eco reruns the ECO alone on 5_route_pre_eco.odb
.PHONY: synth floorplan place cts grt route eco final gds early check-place clock-report clock-report-final scan-shift fourstate pinout em-check tm2-spacing cases test-model bench ci signoff clean-flow

synth: $(SYNTH_ODB)

floorplan: $(FLOORPLAN_ODB)

place: $(PLACED_ODB)

$(SYNTH_ODB): FORCE
	mkdir -p $(WORK)
	$(ORFS) synth

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_SCRIPTS)
	openroad -python -exit flow/floorplan.py --odb $(SYNTH_ODB) --plan $(PLAN) --fastroute flow/fastroute.tcl \
		--liberty $$($(call ORFS_VARIABLE,LIB_FILES) | sed -n "s/^LIB_FILES: //p") \
		--rtl $$($(call ORFS_VARIABLE,VERILOG_FILES) | sed -n "s/^VERILOG_FILES: //p")
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cts: $(CTS_ODB)

grt: $(GRT_ODB)

route: $(ROUTED_ODB)

final: $(FINAL_ODB)

gds: $(FINAL_GDS)

$(CTS_ODB): $(PLACED_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

$(GRT_ODB): $(CTS_ODB)
	$(ORFS) do-5_1_grt

# the ECO repairs what extraction of the routed database still shows, and routes it again
$(ROUTED_ODB): $(GRT_ODB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(ROUTED_ODB) $(RESULTS)/5_route_pre_eco.odb
	$(MAKE) eco

eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func MCRX_ECO_PASS=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift MCRX_ECO_PASS=shift

$(FINAL_ODB) $(FINAL_NETLIST): $(ROUTED_ODB)
	$(ORFS) do-finish

# the stream from the routed database, then the seal ring and fill on the GDS alone
$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds
	flow/seal_fill.sh $(MERGED_GDS) $(FINAL_GDS) $(WORK)/gds_finish $(PLAN)

CLOCK_REPORT = openroad -python -exit scripts/clock_report.py --sdc constraints/$(DESIGN).func.sdc \
	--slow $$($(call ORFS_VARIABLE,SLOW_LIB_FILES) | sed -n "s/^SLOW_LIB_FILES: //p") \
	--fast $$($(call ORFS_VARIABLE,FAST_LIB_FILES) | sed -n "s/^FAST_LIB_FILES: //p")

# skew and insertion delay of each clock at both corners, after the tree and after routing
clock-report: $(CTS_ODB)
	$(CLOCK_REPORT) --odb $(CTS_ODB) --out $(WORK)/clock_report_cts.txt

clock-report-final: $(FINAL_ODB)
	$(CLOCK_REPORT) --odb $(FINAL_ODB) --spef $(RESULTS)/6_final.spef $(RESULTS)/6_final.spef \
		--out $(WORK)/clock_report_final.txt

scan-shift: $(FINAL_NETLIST)
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(RESULTS)/scan_chains.txt --work $(WORK)/scan_shift

# pad table of the final layout, committed as doc/pinout.rst
pinout: $(FINAL_ODB)
	openroad -python -exit scripts/pinout.py --odb $(FINAL_ODB) --out doc/pinout.rst --commit $$(git rev-parse --short HEAD)

# four-state simulation of the synthesised netlist, trst_n held high
fourstate: $(SYNTH_ODB)
	scripts/fourstate.sh $(RESULTS)/1_2_yosys.v

early: $(PLACED_ODB)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_ODB)

check-place: $(PLACED_ODB)
	openroad -python -exit scripts/check_placed.py --odb $(PLACED_ODB) --config flow/config.mk

cases:
	python3 model/gen_cases.py --out tests/cases

test-model:
	python3 -m pytest -q model/test_model.py

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# continuous integration: model tests, the bench on RTL, the flow through global placement and its checks
ci: test-model bench place early check-place

# strap and via current density from the sign-off run's current files, and the TopMetal2 wide-line spacing
SIGNOFF_OUT = build/signoff/$(DESIGN)
em-check:
	openroad -python -no_splash -exit scripts/em_check.py --odb $(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/ir

tm2-spacing: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL_GDS)

# the whole sign-off from a clean checkout: the layout, the command and the own checks
# the own checks run even when the command finds open items, and make fails if any of them fails
signoff: gds
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES); status=$$?; \
	$(MAKE) check-place scan-shift clock-report-final fourstate pinout em-check tm2-spacing || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK)

FORCE:
