FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

export FLOW_BUILD
export RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
export RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' 2>/dev/null)

FLOW_COMMON := flow/settings.tcl flow/load.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

SYNTH_INPUTS := flow/synth.tcl flow/gate_map.v flow/settings.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/synth.v
SCAN_INPUTS := flow/scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/synth_unscanned.txt
PDN_INPUTS := flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/scan.odb
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/pdn.odb
DETAIL_PLACE_INPUTS := flow/detail_place.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/global_place.odb
CTS_INPUTS := flow/cts.tcl flow/scan_reorder.tcl flow/clock_arrivals.tcl flow/clock_balance.tcl flow/clock_cell_tables.py $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/place.odb
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl flow/clock_arrivals.tcl flow/hold_area.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/cts.odb
DETAIL_ROUTE_INPUTS := flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/global_route.odb
ECO_INPUTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_access.tcl flow/eco_check.tcl flow/clock_arrivals.tcl flow/clock_balance.tcl flow/clock_cell_tables.py $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/route.odb
ECO_SWAP_INPUTS := flow/eco_swap.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.spef
FINAL_INPUTS := flow/final.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/eco_swap.odb
GDS_INPUTS := flow/gds.py $(FLOW_BUILD)/final.def
VIEWS_INPUTS := flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl flow/views_check_netlist.tcl flow/views_check.py \
  $(FLOW_COMMON) $(SDC_FILES) \
  $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.gds

# a stage reruns when the checksum of its inputs changes, not their dates
define checksum
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan scan pdn global_place place cts global_route route eco eco_swap final gds views insertion-table clock-power check-floorplan FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
eco_swap: $(FLOW_BUILD)/eco_swap.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views.done

define stage_sum
$(FLOW_BUILD)/$(1).sum: $(filter $(FLOW_BUILD)/%,$(2)) FORCE
	$$(call checksum,$(2))
endef

$(eval $(call stage_sum,synth,$(SYNTH_INPUTS)))
$(eval $(call stage_sum,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_sum,scan,$(SCAN_INPUTS)))
$(eval $(call stage_sum,pdn,$(PDN_INPUTS)))
$(eval $(call stage_sum,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stage_sum,detail_place,$(DETAIL_PLACE_INPUTS)))
$(eval $(call stage_sum,cts,$(CTS_INPUTS)))
$(eval $(call stage_sum,global_route,$(GLOBAL_ROUTE_INPUTS)))
$(eval $(call stage_sum,detail_route,$(DETAIL_ROUTE_INPUTS)))
$(eval $(call stage_sum,eco,$(ECO_INPUTS)))
$(eval $(call stage_sum,eco_swap,$(ECO_SWAP_INPUTS)))
$(eval $(call stage_sum,final,$(FINAL_INPUTS)))
$(eval $(call stage_sum,gds,$(GDS_INPUTS)))
$(eval $(call stage_sum,views,$(VIEWS_INPUTS)))

FORCE:

$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synth_unscanned.txt &: $(FLOW_BUILD)/synth.sum
	$(YOSYS) -c flow/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/floorplan.log; exit 1)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sum
	$(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/scan.log 2>&1 || (tail -20 $(FLOW_BUILD)/scan.log; exit 1)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.sum
	$(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/pdn.log 2>&1 || (tail -20 $(FLOW_BUILD)/pdn.log; exit 1)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.sum
	$(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/global_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/global_place.log; exit 1)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/detail_place.sum
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_BUILD)/detail_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/detail_place.log; exit 1)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sum
	$(OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/cts.log; exit 1)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.sum
	$(OPENROAD) flow/global_route.tcl > $(FLOW_BUILD)/global_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/global_route.log; exit 1)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/detail_route.sum
	$(OPENROAD) flow/detail_route.tcl > $(FLOW_BUILD)/detail_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/detail_route.log; exit 1)

# eco.odb from the route and eco.spef from the check are one target, and
# both go on any failure, so that the swap stage never reads a stale pair
ECO_OUTPUTS := $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.spef
$(ECO_OUTPUTS) &: $(FLOW_BUILD)/eco.sum
	@rm -f $(ECO_OUTPUTS)
	$(OPENROAD) flow/eco_extract.tcl > $(FLOW_BUILD)/eco_extract.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_extract.log; exit 1)
	$(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco.log; exit 1)
	$(OPENROAD) flow/eco_route.tcl > $(FLOW_BUILD)/eco_route.log 2>&1 || (grep 'eco route:' $(FLOW_BUILD)/eco_route.log; tail -5 $(FLOW_BUILD)/eco_route.log; rm -f $(ECO_OUTPUTS); exit 1)
	$(OPENROAD) flow/eco_check.tcl > $(FLOW_BUILD)/eco_check.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_check.log; rm -f $(ECO_OUTPUTS); exit 1)

$(FLOW_BUILD)/eco_swap.odb: $(FLOW_BUILD)/eco_swap.sum
	$(OPENROAD) flow/eco_swap.tcl > $(FLOW_BUILD)/eco_swap.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_swap.log; exit 1)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef &: $(FLOW_BUILD)/final.sum
	$(OPENROAD) flow/final.tcl > $(FLOW_BUILD)/final.log 2>&1 || (tail -20 $(FLOW_BUILD)/final.log; exit 1)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.sum
	$(PYTHON) flow/gds.py > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)

$(FLOW_BUILD)/views.done: $(FLOW_BUILD)/views.sum
	@rm -f $@
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/views_slow.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_slow.log; exit 1)
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/views_fast.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_fast.log; exit 1)
	VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl > $(FLOW_BUILD)/views_func.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_func.log; exit 1)
	VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl > $(FLOW_BUILD)/views_shift.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_shift.log; exit 1)
	cp $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/volturno_prs_slow.spef
	cp $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/volturno_prs_fast.spef
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/volturno_prs.gds
	$(OPENROAD) flow/views_check.tcl > $(FLOW_BUILD)/views_check.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_check.log; exit 1)
	$(PYTHON) flow/views_check.py > $(FLOW_BUILD)/views_check_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_check_gds.log; exit 1)
	VIEW_MODE=func $(OPENROAD) flow/views_check_netlist.tcl > $(FLOW_BUILD)/views_check_func.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_check_func.log; exit 1)
	VIEW_MODE=shift $(OPENROAD) flow/views_check_netlist.tcl > $(FLOW_BUILD)/views_check_shift.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_check_shift.log; exit 1)
	@for log in views_check views_check_gds views_check_func views_check_shift; do tail -1 $(FLOW_BUILD)/$$log.log; done
	touch $@

# clock insertion table of the integration notes, from a named final
# database and the SPEF beside it (or one named), so that delivered views
# can be read without the flow. The clock tree script's verdict on skew does not matter here, only
# the table it writes before it.
INSERTION_DB ?= $(FLOW_BUILD)/final.odb
INSERTION_SPEF ?= $(basename $(INSERTION_DB)).spef
insertion-table:
	@test -n "$(RUN)" || (echo "insertion-table: name the run, as in RUN='run 11'"; exit 1)
	@for file in $(INSERTION_DB) $(INSERTION_SPEF); do test -f $$file || { echo "insertion-table: no $$file"; exit 1; }; done
	@mkdir -p build/own/clock
	@rm -f build/own/clock/clock_insertion.csv
	CHECK_DB=$(INSERTION_DB) CHECK_SPEF=$(INSERTION_SPEF) INSERTION_FROM_PIN=1 $(OPENROAD) scripts/clock_tree_report.tcl > build/own/insertion_table.log 2>&1; \
	grep '^hand-off table' build/own/insertion_table.log || (tail -20 build/own/insertion_table.log; exit 1)
	$(PYTHON) scripts/insertion_table.py build/own/clock/clock_insertion.csv doc/insertion_table.rst "$(RUN)"

# power of the clock tree by role and hold buffers by endpoint, from a
# named database, its SPEF (CHECK_SPEF, else the extraction that the own
# checks keep in build/own/parasitics) and the workload activity that
# idle-power leaves
CHECK_DB ?= $(FLOW_BUILD)/final.odb
POWER_VCD ?= build/own/power/workload.vcd
clock-power:
	@mkdir -p build/own
	@CHECK_DB=$(CHECK_DB) POWER_VCD=$(POWER_VCD) $(OPENROAD) -threads 4 scripts/clock_tree_power.tcl > build/own/clock_tree_power.log 2>&1; status=$$?; \
	grep -E '^(standard cells|clock tree|hold buffers|clock_tree_power): ' build/own/clock_tree_power.log \
	  || { tail -20 build/own/clock_tree_power.log; status=1; }; \
	exit $$status

check-floorplan: $(FLOW_BUILD)/global_place.odb $(FLOW_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/global_place.odb $(FLOW_BUILD)/place.odb

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
include mk/project.mk
