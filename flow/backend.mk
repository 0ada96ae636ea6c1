# ============================================================================
# backend.mk : clock tree, routing, finishing and hand-off rules
# ============================================================================

# Included by the top Makefile after flow/pnr.mk, whose tools, folders and
# kit settings these rules share.

# ============================================================================
# Settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

PLACED_STAGE         ?= 3_place
TRUNK_BUFFER         ?= BUFx16f_ASAP7_75t_L
TRUNK_STEP           ?= 60
TRUNK_OFFSET         ?= 1.08
CTS_ROOT_BUFFER      ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_BUFFER     ?= BUFx16f_ASAP7_75t_L
CTS_MACRO_LEAD       ?= 20
CTS_DELAY_BUFFER     ?= BUFx2_ASAP7_75t_R
CTS_TOLERANCE        ?= 10
CTS_PORT_WINDOW      ?= 20
HOLD_MARGIN          ?= 10

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

CLOCK_TREE_LAYERS    ?= M5-M6
GRT_ADJUSTMENT       ?= 0.25
DRT_ITERATIONS       ?= 64

# ----------------------------------------------------------------------------
# ECO, finish and extraction
# ----------------------------------------------------------------------------

ECO_SETUP_MARGIN     ?= 5
ECO_HOLD_MARGIN      ?= 5
ROUTED_STAGE         ?= 7_eco
FILL_CELLS           ?= FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
GDS_ALLOW_EMPTY      ?= fakeregfile_.*
RCX_RULES            ?= $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Measured results and views
# ----------------------------------------------------------------------------

RC_FACTORS           ?= flow/kit/rc_factors.tcl
RC_TABLE             ?= runs/rc_correlation.txt
SLACK_TABLE          ?= runs/slack_by_stage.txt
SLACK_ENDPOINTS      ?= 2000
VIEWS_DIR            ?= build/views

BACKEND_SETTINGS = PLACED_STAGE TRUNK_BUFFER TRUNK_STEP TRUNK_OFFSET CTS_ROOT_BUFFER CTS_BUFFERS \
  CTS_MACRO_BUFFER CTS_MACRO_LEAD CTS_DELAY_BUFFER CTS_TOLERANCE CTS_PORT_WINDOW HOLD_MARGIN \
  CLOCK_TREE_LAYERS GRT_ADJUSTMENT DRT_ITERATIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ROUTED_STAGE \
  FILL_CELLS GDS_ALLOW_EMPTY RCX_RULES VIEWS_DIR KIT_DIR
export $(BACKEND_SETTINGS)

# ============================================================================
# Stages
# ============================================================================

BACKEND_TARGETS = cts grt route eco finish rcx endpoints views correlation

.PHONY: cts grt route eco finish rcx endpoints views rc-correlation rc-fit slack-by-stage \
  correlation rc-correlation-fails slack-by-stage-fails

cts:    $(PNR_DIR)/4_cts.odb
grt:    $(PNR_DIR)/5_grt.odb
route:  $(PNR_DIR)/6_route.odb
eco:    $(PNR_DIR)/7_eco.odb
finish: $(PNR_DIR)/final.odb
rcx:    $(PNR_DIR)/final.spef

BACKEND_TCL = flow/backend.tcl flow/lib/pnr.tcl $(KIT_FILES)

$(PNR_DIR)/4_cts.odb: flow/cts.tcl $(BACKEND_TCL) $(PNR_DIR)/$(PLACED_STAGE).odb
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/4_cts.log flow/cts.tcl

$(PNR_DIR)/5_grt.odb: flow/grt.tcl $(BACKEND_TCL) $(PNR_DIR)/4_cts.odb
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/5_grt.log flow/grt.tcl

$(PNR_DIR)/6_route.odb: flow/drt.tcl $(BACKEND_TCL) $(PNR_DIR)/5_grt.odb
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/6_route.log flow/drt.tcl

# The ECO reads the routed database's own extraction.
$(PNR_DIR)/6_route.spef: flow/rcx.tcl $(BACKEND_TCL) $(PNR_DIR)/6_route.odb
	RCX_STAGE=6_route $(OPENROAD_RUN) -log $(PNR_DIR)/logs/6_rcx.log flow/rcx.tcl

$(PNR_DIR)/7_eco.odb: flow/eco.tcl $(BACKEND_TCL) $(PNR_DIR)/6_route.odb $(PNR_DIR)/6_route.spef
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/7_eco.log flow/eco.tcl

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds &: \
    flow/finish.tcl flow/stream_gds.py $(BACKEND_TCL) $(PNR_DIR)/$(ROUTED_STAGE).odb
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/8_finish.log flow/finish.tcl

$(PNR_DIR)/final.spef $(PNR_DIR)/rc/final.nets.csv $(PNR_DIR)/endpoints/final.txt &: \
    flow/rcx.tcl $(BACKEND_TCL) $(PNR_DIR)/final.odb
	RCX_STAGE=final $(OPENROAD_RUN) -log $(PNR_DIR)/logs/9_rcx.log flow/rcx.tcl

# ============================================================================
# Measured results
# ============================================================================

# Endpoint slack at each checkpoint, timed as that stage timed it.
ENDPOINT_FILES = $(foreach stage,3_place 4_cts 5_grt final,$(PNR_DIR)/endpoints/$(stage).txt)
endpoints: $(ENDPOINT_FILES)

$(PNR_DIR)/endpoints/%.txt: flow/endpoints.tcl $(BACKEND_TCL) $(PNR_DIR)/%.odb
	ENDPOINT_STAGE=$* $(OPENROAD_RUN) -log $(PNR_DIR)/logs/endpoints_$*.log flow/endpoints.tcl

# The tables are written whatever the result, and the rule fails on a miss.
RC_FIT = python3 scripts/rc_fit.py $(PNR_DIR)/rc/final.nets.csv --rc $(RC_TCL) \
  $(if $(wildcard $(RC_FACTORS)),--factors $(RC_FACTORS)) --table $(RC_TABLE)

rc-correlation: scripts/rc_fit.py $(PNR_DIR)/rc/final.nets.csv $(RC_TCL)
	$(RC_FIT)

# Refits the per-layer factors from this database. The kit is rebuilt from
# them, and the flow must run again from placement before they count.
rc-fit: scripts/rc_fit.py $(PNR_DIR)/rc/final.nets.csv $(RC_TCL)
	$(RC_FIT) --write-factors $(RC_FACTORS)

slack-by-stage: scripts/slack_by_stage.py $(ENDPOINT_FILES)
	python3 scripts/slack_by_stage.py --signoff $(PNR_DIR)/endpoints/final.txt \
	  --stage place:$(PNR_DIR)/endpoints/3_place.txt:$(PLACE_SETUP_MARGIN) \
	  --stage cts:$(PNR_DIR)/endpoints/4_cts.txt:$(CTS_SETUP_MARGIN) \
	  --stage grt:$(PNR_DIR)/endpoints/5_grt.txt:$(GRT_SETUP_MARGIN) \
	  --count $(SLACK_ENDPOINTS) --table $(SLACK_TABLE)

correlation: rc-correlation slack-by-stage

# Each check must refuse its bad case: these rules pass only when it fails.
rc-correlation-fails:
	@mkdir -p build/tests
	@if python3 scripts/rc_fit.py tests/cases/rc_nets_bad.csv --rc tests/cases/rc_layers.tcl \
	    --table build/tests/rc_correlation_bad.txt; then \
	  echo "rc_fit passed a bad net table"; exit 1; \
	else \
	  echo "rc_fit refused the bad net table, as it must"; \
	fi

slack-by-stage-fails:
	@mkdir -p build/tests
	@if python3 scripts/slack_by_stage.py --signoff tests/cases/rc_slack_signoff.txt \
	    --stage place:tests/cases/rc_slack_place.txt:90 --stage grt:tests/cases/rc_slack_grt.txt:30 \
	    --count 4 --table build/tests/slack_by_stage_bad.txt; then \
	  echo "slack_by_stage passed a bad endpoint table"; exit 1; \
	else \
	  echo "slack_by_stage refused the bad endpoint table, as it must"; \
	fi

# ============================================================================
# Hand-off views
# ============================================================================

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _func.sdc _slow.lib _typical.lib _fast.lib .spef .gds)
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc &: \
    flow/views.tcl $(BACKEND_TCL) $(PNR_DIR)/final.odb $(SDC_FUNC)
	VIEW_CORNER=abstract $(OPENROAD_RUN) -log $(PNR_DIR)/logs/views_abstract.log flow/views.tcl

$(VIEWS_DIR)/$(TOP)_%.lib: flow/views.tcl $(BACKEND_TCL) $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(SDC_FUNC)
	VIEW_CORNER=$* $(OPENROAD_RUN) -log $(PNR_DIR)/logs/views_$*.log flow/views.tcl

$(VIEWS_DIR)/$(TOP).spef: $(PNR_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
