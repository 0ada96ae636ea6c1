# ============================================================================
# checks.mk : the project's own checks on the final database
# ============================================================================

# Included by the top Makefile after flow/backend.mk. The netlists and
# databases that a check judges are not its prerequisites, so that it never
# starts synthesis or layout, and a missing one fails it. Only the bad
# floorplan is made from the flow's own floorplan.

CHECKS_DIR        ?= build/checks
FINAL_DB          ?= $(PNR_DIR)/final.odb
FINAL_NETLIST     ?= $(PNR_DIR)/final.v
XCHECK_NETLIST    ?= $(NETLIST)
SCAN_NETLIST      ?= $(FINAL_NETLIST)
XCHECK_BAD        ?= tests/cases/xcheck_axi_ready_no_reset.patch
SCAN_BAD          ?= tests/cases/scan_bad_netlist.py
SLVT_BAD          ?= tests/cases/slvt_bad_netlist.v
FLOORPLAN_BAD     ?= tests/cases/fp_bad_floorplan.py
FLOORPLAN_GOOD    ?= $(PNR_DIR)/1_floorplan.odb
OWN_CHECK_TIMEOUT ?= 7200

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-final xcheck-fails scan-shift scan-shift-fails deq-rate \
  slvt-share slvt-share-fails floorplan-final floorplan-fails own-checks

# ============================================================================
# Four-state reset check
# ============================================================================

xcheck: xcheck-rtl xcheck-netlist xcheck-final

xcheck-rtl:
	scripts/xcheck.sh rtl

xcheck-netlist:
	scripts/xcheck.sh netlist $(XCHECK_NETLIST)

xcheck-final:
	scripts/xcheck.sh netlist $(FINAL_NETLIST)

# The bad case leaves the AXI write-ready flop without reset. The rule passes
# only when the check fails on it and names that output.
xcheck-fails:
	@rm -rf $(CHECKS_DIR)/xcheck_bad && mkdir -p $(CHECKS_DIR)/xcheck_bad
	@cp -r rtl $(CHECKS_DIR)/xcheck_bad/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/xcheck_bad < $(XCHECK_BAD) \
	  || { echo "$(XCHECK_BAD) no longer applies to rtl/"; exit 1; }
	@if XCHECK_NAME=bad_ready XCHECK_OUT=$(CHECKS_DIR)/xcheck_bad/run \
	    scripts/xcheck.sh rtl $(CHECKS_DIR)/xcheck_bad/rtl > $(CHECKS_DIR)/xcheck_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/xcheck_bad/check.log; echo "xcheck passed a ready flop without reset"; exit 1; \
	fi
	@grep -m2 "^XCHECK MISS s_axi_\(aw\|w\)ready" $(CHECKS_DIR)/xcheck_bad/check.log \
	  || { cat $(CHECKS_DIR)/xcheck_bad/check.log; echo "xcheck failed for another reason"; exit 1; }
	@echo "xcheck refused the ready flop without reset, as it must"

# ============================================================================
# Dequeue rate under spread traffic
# ============================================================================

# The testbench's run deq_rate on the RTL, the two forms that the workload
# run ends with, built at -O0 for a quick build.
deq-rate:
	scripts/deq_rate.sh

# ============================================================================
# Scan shift
# ============================================================================

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# Two faults made from the good netlist: a scan input tied low must stop the
# chain trace, and a chain flop without clock must fail the shift itself.
scan-shift-fails:
	@rm -rf $(CHECKS_DIR)/scan_bad && mkdir -p $(CHECKS_DIR)/scan_bad
	@python3 $(SCAN_BAD) si $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/si.v
	@if SCAN_NAME=bad_si SCAN_OUT=$(CHECKS_DIR)/scan_bad/si \
	    scripts/scan_shift.sh $(CHECKS_DIR)/scan_bad/si.v > $(CHECKS_DIR)/scan_bad/si.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad/si.log; echo "scan_shift passed a broken chain"; exit 1; \
	fi
	@grep "miss: chain [0-9]* broken" $(CHECKS_DIR)/scan_bad/si.log \
	  || { cat $(CHECKS_DIR)/scan_bad/si.log; echo "scan_shift failed for another reason"; exit 1; }
	@python3 $(SCAN_BAD) clock $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/clock.v
	@if SCAN_NAME=bad_clock SCAN_OUT=$(CHECKS_DIR)/scan_bad/clock \
	    scripts/scan_shift.sh $(CHECKS_DIR)/scan_bad/clock.v > $(CHECKS_DIR)/scan_bad/clock.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad/clock.log; echo "scan_shift passed a chain flop without clock"; exit 1; \
	fi
	@grep "^SCAN MISS" $(CHECKS_DIR)/scan_bad/clock.log \
	  || { cat $(CHECKS_DIR)/scan_bad/clock.log; echo "scan_shift failed for another reason"; exit 1; }
	@echo "scan_shift refused both broken netlists, as it must"

# ============================================================================
# SLVT share
# ============================================================================

# The cell-list check of placement, on the final database: the kit's cap on
# SLVT instances, and no cell that the kit's list drops.
slvt-share: $(KIT_FILES)
	CHECK_INPUT=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -exit flow/kit/check_cells.tcl

slvt-share-fails: $(KIT_FILES)
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	@if CHECK_INPUT=$(SLVT_BAD) $(OPENROAD) -no_init -no_splash -exit flow/kit/check_cells.tcl \
	    > $(CHECKS_DIR)/slvt_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/slvt_bad/check.log; echo "check_cells passed half the instances SLVT"; exit 1; \
	fi
	@grep "^check_cells: FAIL SLVT share over the cap" $(CHECKS_DIR)/slvt_bad/check.log \
	  || { cat $(CHECKS_DIR)/slvt_bad/check.log; echo "check_cells failed for another reason"; exit 1; }
	@echo "check_cells refused the SLVT-heavy netlist, as it must"

# ============================================================================
# Outline, utilization, pin sides and scan on the final database
# ============================================================================

floorplan-final:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --stage final $(FINAL_DB)

# The bad floorplan carries one fault for each target, and the rule passes
# only when the check names every one of them. Taken as a final database, it
# must also be refused for want of routing.
FLOORPLAN_MISSES = "die ratio" "floorplan utilization" "recorded cell area" "does not face" \
  "below the core top" "lmw0_valid is not on the north edge" "enq1_valid is not on the south edge" \
  "clk is not on the west edge"

floorplan-fails: $(FLOORPLAN_GOOD)
	@rm -rf $(CHECKS_DIR)/floorplan_bad && mkdir -p $(CHECKS_DIR)/floorplan_bad
	@$(OPENROAD) -python -exit $(FLOORPLAN_BAD) $(FLOORPLAN_GOOD) $(CHECKS_DIR)/floorplan_bad/bad.odb \
	  > $(CHECKS_DIR)/floorplan_bad/make.log 2>&1 \
	  || { cat $(CHECKS_DIR)/floorplan_bad/make.log; echo "$(FLOORPLAN_BAD) failed"; exit 1; }
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --stage floorplan \
	    $(CHECKS_DIR)/floorplan_bad/bad.odb > $(CHECKS_DIR)/floorplan_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/floorplan_bad/check.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for miss in $(FLOORPLAN_MISSES); do \
	  grep -q "^miss: .*$$miss" $(CHECKS_DIR)/floorplan_bad/check.log \
	    || { cat $(CHECKS_DIR)/floorplan_bad/check.log; echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --stage final \
	    $(CHECKS_DIR)/floorplan_bad/bad.odb > $(CHECKS_DIR)/floorplan_bad/final.log 2>&1; then \
	  cat $(CHECKS_DIR)/floorplan_bad/final.log; echo "check_floorplan passed an unrouted final database"; exit 1; \
	fi
	@grep -q "^miss: the final database holds no routed signal net" $(CHECKS_DIR)/floorplan_bad/final.log \
	  || { cat $(CHECKS_DIR)/floorplan_bad/final.log; echo "check_floorplan missed the unrouted database"; exit 1; }
	@echo "check_floorplan refused the bad floorplan for each of its faults"

# ============================================================================
# All own checks
# ============================================================================

# One row per key of signoff/pending. Each runs its check and its bad case.
# The built inputs are named with -o, so that no key rebuilds the layout; a
# missing one fails its key.
OWN_CHECKS = \
  xcheck="xcheck-rtl xcheck-netlist xcheck-final xcheck-fails" \
  scan_shift="scan-shift scan-shift-fails" \
  slvt_share="slvt-share slvt-share-fails" \
  utilization="-o $(FLOORPLAN_GOOD) floorplan-final floorplan-fails" \
  rc_correlation="-o $(PNR_DIR)/rc/final.nets.csv rc-correlation rc-correlation-fails" \
  slack_by_stage="$(addprefix -o ,$(ENDPOINT_FILES)) slack-by-stage slack-by-stage-fails" \
  views_check="views-check views-check-fails"

own-checks:
	@MAKE="$(MAKE)" OWN_CHECK_TIMEOUT=$(OWN_CHECK_TIMEOUT) scripts/own_checks.sh $(CHECKS_DIR)/own $(OWN_CHECKS)
