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
TRUNK_STEP           ?= 90
TRUNK_OFFSET         ?= 1.08
CTS_ROOT_BUFFER      ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_BUFFER     ?= BUFx16f_ASAP7_75t_L
CTS_MACRO_LEAD       ?= 20
CTS_DELAY_BUFFER     ?= BUFx2_ASAP7_75t_R
CTS_TOLERANCE        ?= 10
CTS_OPTIONS          ?= -no_insertion_delay
CTS_GATE_DIRECT      ?= 16
CTS_GATE_SPAN        ?= 25
CTS_GATE_REACH       ?= 30
CTS_GATE_CELL        ?= ICGx4_ASAP7_75t_L
CTS_UNGATED_BUFFER   ?= BUFx4_ASAP7_75t_L
AXI_TRUNK            ?= 1
AXI_TRUNK_OFFSET     ?= 2.16
CTS_PORT_WINDOW      ?= 20
HOLD_MARGIN          ?= 5

# Scan chains are regrouped by clock leaf on the built tree, ahead of repair.
SCAN_REORDER         ?= 1
SCAN_REORDER_WINDOW  ?= 96

# Hold repair takes the shift paths (scan_en free) as well as the functional
# ones, unless this is 0.
HOLD_SHIFT_PATHS     ?= 1

# Setup repair after the tree takes the worst path alone, 50 passes at most,
# as placement does. The full repair made no progress in 47 minutes on
# thousands of endpoints hundreds of ps short (run C2), which the RTL's next
# pipelining must close.
CTS_SETUP_PASSES     ?= 50

# Hold repair after the tree is given a bound of this many endpoint
# iterations, which this OpenROAD does not honour: the full-size block's
# repair went through all 14,477 failing endpoints in about 150 minutes and
# stalled at -55 ps on one scan input.
CTS_HOLD_ITERATIONS  ?= 4000

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# The router counts every net below a clock buffer or gate as a clock net,
# 8,350 of them, leaves included. Held to M5 and M6 they overflowed 7,709
# global-route edges there (trial routes on run C4's database). On M2 to M7
# the global route put tree nets on the thin lower layers, which spread the
# register arrivals from 34 ps at the tree to 89 ps and left hold at -67.6 ps
# at FF (run G6); on M4 to M7 setup was 11 ps and hold 30 ps better (run G7).
# On M4 to M7 the router later took 170 clock nets round the M3 and M4
# congestion of pipe 1, the first levels of both trees among them, and hold
# fell from 0 after the tree to -104.2 ps at FF (run G12). On M5 to M7, where
# M5 and M7 carry 31% and 9% of their capacity, the same tree routed without
# overflow with hold at -62.1 ps and setup 26.7 ps better after repair (run
# G13, judged at global route only).
CLOCK_TREE_LAYERS    ?= M5-M7
# Capacity held back for the detailed router, one share for every signal
# layer or pairs of layer and share. At a flat 0.25 four edges on M2, M4 and
# M6 stayed over after 50 rounds (run G3); at a flat 0.20 the route was
# clean (run G4), but detailed routing left most of its markers on M2 to M4
# (run R1), so the lower layers now hold back more and the upper ones less.
GRT_ADJUSTMENT       ?= M2 0.30 M3 0.20 M4 0.20 M5 0.15 M6 0.15 M7 0.15
# A few edges left over go on to detailed routing, whose markers sign-off's
# DRC then lists, rather than stopping the flow after the extra rounds.
GRT_ALLOW_CONGESTION ?= 1
GRT_SETUP_PASSES     ?= 50

# Global route repairs setup only (GRT_HOLD_REPAIR 0), since a second
# unbounded hold repair would take as long as the tree's. What hold misses
# remain stand in sign-off.
GRT_HOLD_REPAIR      ?= 0
# The router is bounded to eleven rounds (0 to 10) and hands what markers
# are left to finish and sign-off, which list them. Run R2 took 105 minutes
# for seven rounds on 10 threads and left 6,662, still falling by a tenth a
# round; R1 had 8,678 after ten rounds.
DRT_ITERATIONS       ?= 10
DRT_ALLOW_MARKERS    ?= 1

# ----------------------------------------------------------------------------
# ECO, finish and extraction
# ----------------------------------------------------------------------------

ECO_SETUP_MARGIN     ?= 5
ECO_HOLD_MARGIN      ?= 5
# The ECO's repair_design keeps this share (percent) below each slew limit,
# for the rise from the global route's estimate to the routed wires.
ECO_SLEW_MARGIN      ?= 15
# Hold is repaired first by delay cells at the failing endpoints, up to
# ECO_HOLD_PAD_PASSES rounds, and then by the resizer for what is left
# (flow/lib/holdpad.tcl); 0 leaves it all to the resizer, as runs H4 and
# earlier did.
ECO_HOLD_PAD_PASSES  ?= 3
# Rounds of delay cells at the endpoints that the ECO's setup swaps leave
# under the hold margin, in an incremental global route after the swaps
# (flow/eco.tcl); 0 leaves them, as run H7 did.
ECO_HOLD_LATE_PASSES ?= 2
# Pins of unchanged cells that face a new, resized or moved cell across at
# most ECO_EDGE_GAP um of their row, within ECO_EDGE_REACH um of that edge,
# are routed afresh (flow/eco.tcl). Four sites of gap; the two stopped pins
# of H2 and H3 lay 0.135 um from the edge.
ECO_EDGE_GAP         ?= 0.216
ECO_EDGE_REACH       ?= 0.27
# The ECO routes the whole block again from its guides (flow/eco.tcl): its
# incremental route did not converge (run H3). First run with 1: H4.
ECO_ROUTE_ALL        ?= 1
# The stage the ECO repairs: the detailed route, timed on its extraction
# (6_route), or the global route, timed on its estimate (5_grt). The ECO's
# whole route replaces the detailed route's wires in either case, and its
# own timing after repair (-75.6 ps on R6's extraction) did not survive
# them (-128.2 ps in sign-off V8, run H4). From the global route the first
# detailed route is left out, and the ECO's own -82.6 ps came out at
# -77.2 ps on its routed wires (H7).
ECO_FROM             ?= 5_grt
# The clock-pin slew at SS, in ps, over which the ECO gives a register clock
# pin's buffer or clock gate a larger size (flow/lib/clock_sizes.tcl).
# Sign-off's limit is 60 ps at TT: the gate pin that H7 left read 83.3 ps on
# the global route's estimate, 86.1 ps at SS on its routed wires and
# 68.2 ps at TT (V12), so 60 ps at TT is about 73 ps at SS on the estimate.
ECO_CLOCK_SLEW       ?= 70
ECO_INPUTS = $(PNR_DIR)/$(ECO_FROM).odb $(if $(filter 6_route,$(ECO_FROM)),$(PNR_DIR)/6_route.spef)
# The ECO's route is bounded apart from the detailed route's, so that more
# rounds there leave 6_route as it is. H4 stopped at eleven rounds (0 to 10)
# with 1,251 markers, still falling by a quarter a round (2,142, 1,711,
# 1,251) at 5 to 8 minutes a round on 10 threads. H10 ended at 62 after
# fourteen rounds (0 to 13), still falling by a sixth a round (132, 87, 72,
# 62), its last two rounds taking about 3 minutes each on 12 threads: five
# more rounds are about a quarter of an hour.
ECO_DRT_ITERATIONS   ?= 18

# Setup repair on the extracted wires takes the worst path, 50 passes at
# most, as global route does (run G13: -157 to -114 ps, mostly by threshold
# swaps), by threshold swaps alone (flow/eco.tcl). With ECO_ROUTE_ALL the
# whole block is routed again whatever the edits, so the repair costs no
# extra route. With 0, a hold miss alone starts the ECO.
ECO_SETUP_PASSES     ?= 50
# Threshold swaps on the ECO's routed database, timed on its own extraction
# (flow/eco_swap.tcl): first the drivers of pins over their slew limit,
# then every LVT or RVT cell on the worst path of each endpoint under the
# setup margin, SWAP_PASSES rounds at most. The ECO's own timing read
# -75.6 ps after its swaps, on the wires before its route, and the sign-off
# of its routed result -128.2 ps (runs H4, V8). A swap keeps the footprint
# and the pins, so it needs no new route, and this stage's timing is the
# routed database's. On H4's route (run X3) the first round took the total
# from -18.4 to -9.4 ns at SS and the worst from -128.2 to -124.7 ps; rounds
# 2 to 5 gained 0.6 ns together, rounds 6 to 8 under 10 ps each.
SWAP_PASSES          ?= 5
# The clock-path slew limit of the func SDC at SS, in ps (constraints/pcp_func.sdc).
SWAP_CLOCK_SLEW      ?= 75
# The swap stage's last pass slows cells on the fastest path of each
# endpoint under this hold margin (ps, scan_en free), SWAP_HOLD_PASSES
# rounds at most, where every path through the cell keeps the setup margin.
SWAP_HOLD_MARGIN     ?= 5
SWAP_HOLD_PASSES     ?= 3
# Larger drivers on the swap stage's database (flow/eco_size.tcl) for the
# pins that stay over their slew limit there, since an SLVT driver has no
# faster threshold (sign-off V15: 5 pins at SS, 7 at FF, worst 173.6 ps on
# the net of an SLVT NAND2xp5). Each driver takes the smallest larger size
# of its kind and threshold that leaves every pin on its nets
# SIZE_SLEW_MARGIN percent under the limit on the old wires, is legalized
# alone within SIZE_MAX_MOVE um, and its nets alone are routed again. The
# stage fails when a miss stays, the router's markers rise, or setup or
# hold ends more than SIZE_TOLERANCE ps worse than before; more than
# SIZE_MAX_CELLS drivers are left to the ECO's repair.
SIZE_SLEW_MARGIN     ?= 10
SIZE_MAX_MOVE        ?= 5
SIZE_MAX_CELLS       ?= 20
SIZE_TOLERANCE       ?= 1
SIZE_DRT_ITERATIONS  ?= 18
# The flow finishes from the swap stage, on the ECO stage's repair (slew,
# hold and setup by threshold swaps on the routed database's extraction)
# and its whole route from the guides. Against finishing from the detailed
# route (sign-off V6), V8 of the ECO stage alone closes hold (+2.0 ps
# against -53.9), halves the slew misses at SS (227 pins against 514) and
# leaves 1,251 router markers against 2,012, for a worst setup slack of
# -128.2 ps against -119.5 (runs/2026-12-24-eco-whole-route.rst). 6_route
# finishes from the detailed route alone, 7_eco from the ECO without swaps.
# 7_size adds the size stage's larger drivers; on the full database (run
# Z1) its largest driver left the one net over the limit, so the flow still
# finishes from 7_swap.
ROUTED_STAGE         ?= 7_swap
# Fillers of every threshold voltage, since the placer fills each gap with
# the implant of its neighbours (DPL-0050 with the R fillers alone).
FILL_CELLS           ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY      ?= fakeregfile_.*
RCX_RULES            ?= $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Measured results and views
# ----------------------------------------------------------------------------

PICTURE              ?= doc/img/pcp_routed.png
PICTURE_WIDTH        ?= 900
RC_FACTORS           ?= flow/kit/rc_factors.tcl
RC_TABLE             ?= runs/rc_correlation.txt
SLACK_TABLE          ?= runs/slack_by_stage.txt
SLACK_ENDPOINTS      ?= 2000
VIEWS_DIR            ?= build/views

BACKEND_SETTINGS = PLACED_STAGE TRUNK_BUFFER TRUNK_STEP TRUNK_OFFSET CTS_ROOT_BUFFER CTS_BUFFERS CTS_OPTIONS CTS_GATE_DIRECT CTS_GATE_SPAN CTS_GATE_REACH CTS_GATE_CELL CTS_UNGATED_BUFFER AXI_TRUNK AXI_TRUNK_OFFSET \
  CTS_MACRO_BUFFER CTS_MACRO_LEAD CTS_DELAY_BUFFER CTS_TOLERANCE CTS_PORT_WINDOW SCAN_REORDER SCAN_REORDER_WINDOW HOLD_MARGIN HOLD_SHIFT_PATHS \
  CTS_SETUP_PASSES CTS_HOLD_ITERATIONS CLOCK_TREE_LAYERS GRT_ADJUSTMENT GRT_ALLOW_CONGESTION GRT_SETUP_PASSES GRT_HOLD_REPAIR DRT_ITERATIONS DRT_ALLOW_MARKERS \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_PAD_PASSES ECO_HOLD_LATE_PASSES ECO_EDGE_GAP ECO_EDGE_REACH ECO_ROUTE_ALL ECO_FROM ECO_CLOCK_SLEW ECO_DRT_ITERATIONS ECO_SETUP_PASSES SWAP_PASSES SWAP_CLOCK_SLEW SWAP_HOLD_MARGIN SWAP_HOLD_PASSES \
  SIZE_SLEW_MARGIN SIZE_MAX_MOVE SIZE_MAX_CELLS SIZE_TOLERANCE SIZE_DRT_ITERATIONS ROUTED_STAGE FILL_CELLS GDS_ALLOW_EMPTY \
  RCX_RULES VIEWS_DIR KIT_DIR
export $(BACKEND_SETTINGS)

# Settings that each stage's stamp records (see flow/pnr.mk).
CTS_TREE_SETTINGS = $(KIT_SETTINGS) PLACED_STAGE TRUNK_BUFFER TRUNK_STEP TRUNK_OFFSET CTS_ROOT_BUFFER \
  CTS_BUFFERS CTS_MACRO_BUFFER CTS_MACRO_LEAD CTS_DELAY_BUFFER CTS_TOLERANCE CTS_PORT_WINDOW CTS_OPTIONS CTS_GATE_DIRECT CTS_GATE_SPAN CTS_GATE_REACH CTS_GATE_CELL CTS_UNGATED_BUFFER AXI_TRUNK AXI_TRUNK_OFFSET
CTS_SETTINGS     = $(KIT_SETTINGS) SCAN_CHAINS SCAN_LOCKUP_CELL SYNC_FIRST_STAGE SCAN_REORDER SCAN_REORDER_WINDOW HOLD_MARGIN HOLD_SHIFT_PATHS CTS_SETUP_MARGIN CTS_SETUP_PASSES CTS_HOLD_ITERATIONS
GRT_SETTINGS     = $(KIT_SETTINGS) SIGNAL_LAYERS CLOCK_TREE_LAYERS GRT_ADJUSTMENT GRT_ALLOW_CONGESTION HOLD_MARGIN HOLD_SHIFT_PATHS \
  GRT_SETUP_MARGIN GRT_SETUP_PASSES GRT_HOLD_REPAIR
DRT_SETTINGS     = $(KIT_SETTINGS) SIGNAL_LAYERS CLOCK_TREE_LAYERS DRT_ITERATIONS DRT_ALLOW_MARKERS
ECO_SETTINGS     = $(DRT_SETTINGS) ECO_FROM ECO_CLOCK_SLEW ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_PAD_PASSES ECO_HOLD_LATE_PASSES ECO_EDGE_GAP ECO_EDGE_REACH ECO_ROUTE_ALL ECO_SETUP_PASSES HOLD_SHIFT_PATHS
SWAP_SETTINGS    = $(KIT_SETTINGS) ECO_SETUP_MARGIN SWAP_PASSES SWAP_CLOCK_SLEW SWAP_HOLD_MARGIN SWAP_HOLD_PASSES
SIZE_SETTINGS    = $(KIT_SETTINGS) SIGNAL_LAYERS CLOCK_TREE_LAYERS RCX_RULES SIZE_SLEW_MARGIN SIZE_MAX_MOVE SIZE_MAX_CELLS \
  SIZE_TOLERANCE SIZE_DRT_ITERATIONS
FINISH_SETTINGS  = $(KIT_SETTINGS) ROUTED_STAGE FILL_CELLS GDS_ALLOW_EMPTY
RCX_SETTINGS     = $(KIT_SETTINGS) RCX_RULES

# ============================================================================
# Stages
# ============================================================================

BACKEND_TARGETS = cts grt route eco swap size finish rcx endpoints views correlation

.PHONY: cts cts-tree grt route eco swap size finish rcx endpoints views picture rc-correlation rc-fit slack-by-stage \
  correlation rc-correlation-fails slack-by-stage-fails

cts-tree: $(PNR_DIR)/4_cts_tree.odb
cts:    $(PNR_DIR)/4_cts.odb
grt:    $(PNR_DIR)/5_grt.odb
route:  $(PNR_DIR)/6_route.odb
eco:    $(PNR_DIR)/7_eco.odb
swap:   $(PNR_DIR)/7_swap.odb
size:   $(PNR_DIR)/7_size.odb
finish: $(PNR_DIR)/final.odb
rcx:    $(PNR_DIR)/final.spef

BACKEND_TCL = flow/backend.tcl flow/lib/pnr.tcl flow/kit/slvt.tcl $(KIT_FILES) $(SDC_FUNC)

$(STAMP_DIR)/4_cts_tree.sha: flow/cts.tcl $(BACKEND_TCL) $(PNR_DIR)/$(PLACED_STAGE).odb FORCE
	$(call stamp,$(CTS_TREE_SETTINGS))

$(PNR_DIR)/4_cts_tree.odb: $(STAMP_DIR)/4_cts_tree.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/4_cts_tree.log flow/cts.tcl

$(STAMP_DIR)/4_cts.sha: flow/cts_repair.tcl flow/scan_reorder.tcl $(BACKEND_TCL) $(PNR_DIR)/4_cts_tree.odb FORCE
	$(call stamp,$(CTS_SETTINGS))

$(PNR_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/4_cts.log flow/cts_repair.tcl

$(STAMP_DIR)/5_grt.sha: flow/grt.tcl $(BACKEND_TCL) $(PNR_DIR)/4_cts.odb FORCE
	$(call stamp,$(GRT_SETTINGS))

$(PNR_DIR)/5_grt.odb: $(STAMP_DIR)/5_grt.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/5_grt.log flow/grt.tcl

$(STAMP_DIR)/6_route.sha: flow/drt.tcl $(BACKEND_TCL) $(PNR_DIR)/5_grt.odb FORCE
	$(call stamp,$(DRT_SETTINGS))

$(PNR_DIR)/6_route.odb: $(STAMP_DIR)/6_route.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/6_route.log flow/drt.tcl

# The ECO reads the routed database's own extraction.
$(STAMP_DIR)/6_rcx.sha: flow/rcx.tcl flow/lib/names.tcl flow/lib/routed.tcl $(BACKEND_TCL) $(PNR_DIR)/6_route.odb FORCE
	$(call stamp,$(RCX_SETTINGS))

$(PNR_DIR)/6_route.spef: $(STAMP_DIR)/6_rcx.sha
	RCX_STAGE=6_route $(OPENROAD_RUN) -log $(PNR_DIR)/logs/6_rcx.log flow/rcx.tcl

# The repair and the route are two sessions, so that a stopped route starts
# again without the repair, and the route holds no timing data.
$(STAMP_DIR)/7_eco_edit.sha: flow/eco.tcl flow/lib/names.tcl flow/lib/routed.tcl flow/lib/holdpad.tcl flow/lib/clock_sizes.tcl $(BACKEND_TCL) $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(PNR_DIR)/7_eco_edit.odb: $(STAMP_DIR)/7_eco_edit.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/7_eco.log flow/eco.tcl

$(STAMP_DIR)/7_eco.sha: flow/eco_route.tcl $(BACKEND_TCL) $(PNR_DIR)/7_eco_edit.odb FORCE
	$(call stamp,$(DRT_SETTINGS) ECO_DRT_ITERATIONS)

$(PNR_DIR)/7_eco.odb: $(STAMP_DIR)/7_eco.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/7_eco_route.log flow/eco_route.tcl

# The swap stage's wire check must refuse a net that lost its wire.
.PHONY: swap-gate-fails
swap-gate-fails: $(PNR_DIR)/2_pdn.odb
	@mkdir -p $(PNR_DIR)/bad
	@if $(OPENROAD_RUN) tests/cases/wire_gate_bad.tcl > $(PNR_DIR)/bad/gate_wire.log 2>&1; then \
	  tail -5 $(PNR_DIR)/bad/gate_wire.log; echo "the wire check passed a lost wire"; exit 1; \
	fi
	@grep -q "nets lost their wires" $(PNR_DIR)/bad/gate_wire.log \
	  || { tail -5 $(PNR_DIR)/bad/gate_wire.log; echo "the wire check failed for another reason"; exit 1; }
	@grep -m1 "^ERROR" $(PNR_DIR)/bad/gate_wire.log

# The ECO's routed database is extracted again, and its threshold swaps are
# timed on that extraction.
$(STAMP_DIR)/7_rcx.sha: flow/rcx.tcl flow/lib/names.tcl flow/lib/routed.tcl $(BACKEND_TCL) $(PNR_DIR)/7_eco.odb FORCE
	$(call stamp,$(RCX_SETTINGS))

$(PNR_DIR)/7_eco.spef: $(STAMP_DIR)/7_rcx.sha
	RCX_STAGE=7_eco $(OPENROAD_RUN) -log $(PNR_DIR)/logs/7_rcx.log flow/rcx.tcl

$(STAMP_DIR)/7_swap.sha: flow/eco_swap.tcl flow/lib/names.tcl flow/lib/routed.tcl flow/lib/wires.tcl $(BACKEND_TCL) $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.spef FORCE
	$(call stamp,$(SWAP_SETTINGS))

$(PNR_DIR)/7_swap.odb: $(STAMP_DIR)/7_swap.sha
	SWAP_FROM=7_eco $(OPENROAD_RUN) -log $(PNR_DIR)/logs/7_swap.log flow/eco_swap.tcl

# The swaps keep every wire, so the size stage times the swapped database on
# the ECO's extraction, and writes its own after its route.
$(STAMP_DIR)/7_size.sha: flow/eco_size.tcl flow/lib/names.tcl flow/lib/routed.tcl flow/lib/wires.tcl $(BACKEND_TCL) \
    $(PNR_DIR)/7_swap.odb $(PNR_DIR)/7_eco.spef FORCE
	$(call stamp,$(SIZE_SETTINGS))

$(PNR_DIR)/7_size.odb $(PNR_DIR)/7_size.spef &: $(STAMP_DIR)/7_size.sha
	SIZE_FROM=7_swap SIZE_SPEF=7_eco SIZE_MARKERS_FROM=$(PNR_DIR)/reports/7_eco_drc.rpt $(OPENROAD_RUN) -log $(PNR_DIR)/logs/7_size.log flow/eco_size.tcl

$(STAMP_DIR)/8_finish.sha: flow/finish.tcl flow/lib/names.tcl flow/stream_gds.py $(BACKEND_TCL) $(PNR_DIR)/$(ROUTED_STAGE).odb FORCE
	$(call stamp,$(FINISH_SETTINGS))

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds &: $(STAMP_DIR)/8_finish.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/8_finish.log flow/finish.tcl

$(STAMP_DIR)/9_rcx.sha: flow/rcx.tcl flow/lib/names.tcl flow/lib/routed.tcl $(BACKEND_TCL) $(PNR_DIR)/final.odb FORCE
	$(call stamp,$(RCX_SETTINGS))

$(PNR_DIR)/final.spef $(PNR_DIR)/rc/final.nets.csv $(PNR_DIR)/endpoints/final.txt &: $(STAMP_DIR)/9_rcx.sha
	RCX_STAGE=final $(OPENROAD_RUN) -log $(PNR_DIR)/logs/9_rcx.log flow/rcx.tcl

# ============================================================================
# Measured results
# ============================================================================

# Endpoint slack at each checkpoint, timed as that stage timed it.
ENDPOINT_FILES = $(foreach stage,3_place 4_cts 5_grt final,$(PNR_DIR)/endpoints/$(stage).txt)
endpoints: $(ENDPOINT_FILES)

# The stamps of the pattern rule are kept, so a later make does not redo them.
.PRECIOUS: $(STAMP_DIR)/endpoints_%.sha

$(STAMP_DIR)/endpoints_%.sha: flow/endpoints.tcl $(BACKEND_TCL) $(PNR_DIR)/%.odb FORCE
	$(call stamp,$(KIT_SETTINGS))

$(PNR_DIR)/endpoints/%.txt: $(STAMP_DIR)/endpoints_%.sha
	ENDPOINT_STAGE=$* $(OPENROAD_RUN) -log $(PNR_DIR)/logs/endpoints_$*.log flow/endpoints.tcl

# The tables are written whatever the result, and the rule fails on a miss.
RC_FIT = python3 scripts/rc_fit.py $(PNR_DIR)/rc/final.nets.csv --rc $(RC_TCL) \
  $(if $(wildcard $(RC_FACTORS)),--factors $(RC_FACTORS)) --table $(RC_TABLE)

rc-correlation: scripts/rc_fit.py $(PNR_DIR)/rc/final.nets.csv $(RC_TCL)
	$(RC_FIT)

# Refits the per-layer and Steiner factors from this database. The kit is
# rebuilt from them, and the flow must run again from placement before they
# count.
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
# Picture
# ============================================================================

picture: $(PICTURE)

$(PICTURE): flow/picture.tcl $(BACKEND_TCL) $(PNR_DIR)/final.odb
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/picture.log flow/picture.tcl
	@mkdir -p $(@D)
	convert $(PNR_DIR)/reports/final.png -resize $(PICTURE_WIDTH)x -colors 256 $@

# Route-guide usage per tile of the global route, for the committed picture
# (scripts/congestion_map.tcl says how it is counted).
CONGESTION_PICTURE   ?= doc/img/pcp_grt_congestion.png
CONGESTION_TILE      ?= 4.56
.PHONY: congestion-map

congestion-map: scripts/congestion_map.tcl scripts/congestion_png.py $(PNR_DIR)/5_grt.odb
	MAP_DB=$(PNR_DIR)/5_grt.odb MAP_OUT=$(PNR_DIR)/reports/5_grt_guides.csv MAP_TILE=$(CONGESTION_TILE) \
	  $(OPENROAD_RUN) -log $(PNR_DIR)/logs/congestion_map.log scripts/congestion_map.tcl
	@mkdir -p $(dir $(CONGESTION_PICTURE))
	python3 scripts/congestion_png.py $(PNR_DIR)/reports/5_grt_guides.csv $(CONGESTION_PICTURE)

# ============================================================================
# Hand-off views
# ============================================================================

# Each view is written in an OpenROAD session of its own from the final
# database: the abstract, the constraints of each mode, and the parasitics
# and timing model of each corner. GDS and netlist are finish's own.
VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift
VIEW_FILES   = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))
VIEWS_TCL    = flow/views.tcl flow/lib/routed.tcl $(BACKEND_TCL) $(PNR_DIR)/final.odb

views: $(VIEW_FILES)

.PRECIOUS: $(STAMP_DIR)/views_sdc_%.sha $(STAMP_DIR)/views_spef_%.sha $(STAMP_DIR)/views_lib_%.sha

$(STAMP_DIR)/views_abstract.sha: $(VIEWS_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS) VIEWS_DIR)

$(VIEWS_DIR)/$(TOP).lef: $(STAMP_DIR)/views_abstract.sha
	VIEW=abstract $(OPENROAD_RUN) -log $(PNR_DIR)/logs/views_abstract.log flow/views.tcl

$(STAMP_DIR)/views_sdc_%.sha: $(VIEWS_TCL) $(PNR_DIR)/final.spef constraints/$(TOP)_%.sdc FORCE
	$(call stamp,$(KIT_SETTINGS) VIEWS_DIR)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(STAMP_DIR)/views_sdc_%.sha
	VIEW=sdc VIEW_MODE=$* $(OPENROAD_RUN) -log $(PNR_DIR)/logs/views_sdc_$*.log flow/views.tcl

$(STAMP_DIR)/views_spef_%.sha: $(VIEWS_TCL) $(RCX_RULES) FORCE
	$(call stamp,$(RCX_SETTINGS) VIEWS_DIR)

$(VIEWS_DIR)/$(TOP)_%.spef: $(STAMP_DIR)/views_spef_%.sha
	VIEW=spef VIEW_CORNER=$* $(OPENROAD_RUN) -log $(PNR_DIR)/logs/views_spef_$*.log flow/views.tcl

$(STAMP_DIR)/views_lib_%.sha: $(VIEWS_TCL) $(VIEWS_DIR)/$(TOP)_%.spef FORCE
	$(call stamp,$(KIT_SETTINGS) VIEWS_DIR)

$(VIEWS_DIR)/$(TOP)_%.lib: $(STAMP_DIR)/views_lib_%.sha
	VIEW=liberty VIEW_CORNER=$* $(OPENROAD_RUN) -log $(PNR_DIR)/logs/views_lib_$*.log flow/views.tcl

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Read-back of the views
# ============================================================================

# Each view is read once in the tool that will use it, and the report goes
# to $(VIEWS_DIR)/check.txt. The rule does not build the views, so that a
# missing one fails the check instead of being made.
.PHONY: views-check views-check-fails

views-check:
	VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) sh scripts/views_check.sh

# The abstract with one link pin removed must be refused.
VIEWS_BAD_DIR = build/tests/views_bad

views-check-fails:
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	@for view in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD_DIR)/$$view; done
	@rm $(VIEWS_BAD_DIR)/$(TOP).lef
	sed -f tests/cases/views_lef_pin_removed.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/$(TOP).lef
	@if VIEWS_DIR=$(VIEWS_BAD_DIR) TOP=$(TOP) KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) CHECK_PARTS=abstract \
	    sh scripts/views_check.sh > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
	  cat $(VIEWS_BAD_DIR)/check.log; echo "views-check passed an abstract without lmw0_valid"; exit 1; \
	fi
	@grep "^fail" $(VIEWS_BAD_DIR)/check.log
	@grep -q "^fail lef_pins_north *325 pins" $(VIEWS_BAD_DIR)/check.log \
	  || { cat $(VIEWS_BAD_DIR)/check.log; echo "views-check failed for another reason"; exit 1; }
	@echo "views-check refused the abstract without lmw0_valid, as it must"
