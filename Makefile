# ============================================================================
# Makefile : PCP flow from RTL to hand-off views
# ============================================================================

SHELL        := /bin/bash
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR      ?= build/kit
SYNTH_DIR    ?= build/synth
NETLIST      ?= $(SYNTH_DIR)/pcp.v
PNR_DIR      ?= build/pnr
SIGNOFF      ?= signoff

include flow/settings.mk
include flow/pnr.mk

export THREADS PLATFORM_DIR KIT_DIR SYNTH_DIR

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: kit synth cts route finish views model function test ci check-cells early early-synth signoff clean \
  assert-fails FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stamp lists the hashes of a step's inputs and the values of its settings,
# and is rewritten only when they change. A step that depends on its stamp is
# therefore redone when the content of an input changes, never for a date.
define stamp
@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
{ $(foreach name,$(1),echo '$(name) = $($(name))';) sha256sum $(filter-out FORCE,$^); } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ============================================================================
# Kit
# ============================================================================

KIT_FILES := $(addprefix $(KIT_DIR)/,layers.tcl libs.tcl cells.tcl dont_use.txt rc.tcl)

kit: $(KIT_FILES)

$(KIT_DIR)/kit.sha: flow/kit/kit.tcl $(wildcard flow/kit/rc_factors.tcl) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/setRC.tcl FORCE
	$(call stamp,PLATFORM_DIR)

# The builder leaves a file's date alone when its content is unchanged.
$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.sha
	tclsh flow/kit/kit.tcl $(PLATFORM_DIR) $(KIT_DIR)
	@touch $@

$(KIT_FILES): $(KIT_DIR)/kit.done
	@test -f $@ || tclsh flow/kit/kit.tcl $(PLATFORM_DIR) $(KIT_DIR)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SOURCES := $(sort $(wildcard rtl/*.v)) flow/yosys/pcp_icg.v flow/synth.tcl

synth: $(NETLIST) $(SYNTH_DIR)/timing.rpt

$(SYNTH_DIR)/synth.sha: $(SYNTH_SOURCES) $(KIT_DIR)/dont_use.txt FORCE
	$(call stamp,PLATFORM_DIR PREFETCH_DEPTH SYNTH_DELAY_TARGET)

$(NETLIST) $(SYNTH_DIR)/area.rpt &: $(SYNTH_DIR)/synth.sha
	@echo "synth: yosys, log in $(SYNTH_DIR)/synth.log"
	@/usr/bin/time -f "synth: %e s, %M kB" yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

$(SYNTH_DIR)/report.sha: $(NETLIST) constraints/pcp_func.sdc flow/synth_report.tcl $(KIT_DIR)/libs.tcl FORCE
	$(call stamp)

$(SYNTH_DIR)/timing.rpt $(SYNTH_DIR)/cells.rpt &: $(SYNTH_DIR)/report.sha
	sta -no_init -no_splash -exit flow/synth_report.tcl > $(SYNTH_DIR)/report.log 2>&1 || { tail -20 $(SYNTH_DIR)/report.log; exit 1; }
	@grep "^synth:" $(SYNTH_DIR)/report.log

# ============================================================================
# Layout and hand-off views
# ============================================================================

# Floorplan, power grid and placement rules are in flow/pnr.mk. The later
# stages and the views (GDS, LEF, Liberty, netlist, SPEF and SDC) come from
# flow/backend.mk, which names them in BACKEND_TARGETS; until then each of
# them stops here.
-include flow/backend.mk
include flow/checks.mk
NOT_BUILT := $(filter-out $(BACKEND_TARGETS),cts route finish views)

ifneq ($(NOT_BUILT),)
$(NOT_BUILT):
	@echo "$@: not built yet"
	@exit 1
endif

# ============================================================================
# Checks
# ============================================================================

check-cells: $(PNR_DIR)/3_place.odb $(KIT_FILES)
	CHECK_INPUT=$< openroad -no_init -no_splash -exit flow/kit/check_cells.tcl

early: $(PNR_DIR)/3_place.odb
	$(SIGNOFF) run signoff/pcp.toml -j $(THREADS) --early $< --out build/signoff-early

early-synth: $(NETLIST)
	$(SIGNOFF) run signoff/pcp.toml -j $(THREADS) --early $< --out build/signoff-early-synth

# Each overflow assertion of the RTL stays silent at its capacity and fires
# once on one entry more (tests/cases/assert_*_tb.v).
assert-fails:
	scripts/assert_fails.sh build/tests/assert

# The sign-off command's checks of the sources, then the flow through
# placement. This is the test command that CI runs.
function:
	$(SIGNOFF) run signoff/pcp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function

# The function checks keep four threads busy for about nine minutes, while
# synthesis, floorplan, power grid and the bad cases of the floorplan check
# and of the gates before global placement take one thread each, so these
# run beside them. Placement uses four threads of its own and waits for both.
CI_BESIDE_BENCH = synth pdn floorplan-fails place-gates-fail swap-gate-fails
CI_AFTER_BENCH  = place check-floorplan check-cells early

test:
	$(MAKE) --no-print-directory --output-sync=target -j2 function $(CI_BESIDE_BENCH)
	$(MAKE) --no-print-directory --output-sync=target -j2 $(CI_AFTER_BENCH)

# What CI runs besides the function checks.
ci: $(CI_BESIDE_BENCH) $(CI_AFTER_BENCH)

# The whole sign-off from a clean checkout: the flow to GDS and the hand-off
# views, every check of the sign-off command, then the project's own checks
# on the final database. Both verdicts are given before a miss fails make.
signoff: views endpoints $(PNR_DIR)/rc/final.nets.csv $(NETLIST)
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/signoff.failed
	$(SIGNOFF) run signoff/pcp.toml -j $(THREADS) || touch $(CHECKS_DIR)/signoff.failed
	$(MAKE) --no-print-directory own-checks
	@if [ -f $(CHECKS_DIR)/signoff.failed ]; then echo "signoff: the sign-off command failed"; exit 1; fi

# ============================================================================
# Other
# ============================================================================

model:
	$(MAKE) -C model

clean:
	rm -rf $(KIT_DIR) build/synth* $(PNR_DIR) build/signoff* $(CHECKS_DIR) build/tests $(VIEWS_DIR)
