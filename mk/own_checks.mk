# the project's own checks of the targets that the sign-off command does not
# judge; each prints one result line and fails on a miss or when it cannot run
OWN_DB ?= $(FLOW_BUILD)/final.odb
OWN_CHAIN_LIST ?= $(FLOW_BUILD)/scan_chains.txt
IDLE_LIMIT_RATIO ?= 0.15
OWN_CHECKS := scan-shift clock-tree hold-share vt-share idle-power xcheck check-floorplan release-targets

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, and any failure fails the target
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift:
	@bash scripts/scan_shift.sh $(OWN_DB) $(OWN_CHAIN_LIST)

idle-power:
	@bash scripts/idle_power.sh $(OWN_DB) $(IDLE_LIMIT_RATIO)

# an OpenROAD check: the log is kept, the result line is shown
define own_tcl_check
	@mkdir -p build/own
	@CHECK_DB=$(OWN_DB) $(OPENROAD) $(1) > build/own/$(2).log 2>&1; status=$$?; \
	grep '^$(2): ' build/own/$(2).log || echo "$(2): FAIL no result, see build/own/$(2).log"; \
	exit $$status
endef

clock-tree:
	$(call own_tcl_check,scripts/clock_tree_report.tcl,clock_tree)

hold-share:
	$(call own_tcl_check,scripts/hold_share.tcl,hold_share)

vt-share:
	$(call own_tcl_check,scripts/vt_share.tcl,vt_share)

# the clock tree and power targets of release 1.3, from the reports of the
# checks above and of the flow; the power tables need idle-power's activity
release-targets:
	@$(MAKE) --no-print-directory clock-power CHECK_DB=$(OWN_DB)
	@$(PYTHON) scripts/release_targets.py build/own $(FLOW_BUILD)
