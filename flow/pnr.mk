# ============================================================================
# pnr.mk : floorplan, power grid and placement rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and folders
# ----------------------------------------------------------------------------

THREADS      ?= 4
OPENROAD     ?= openroad
PNR_DIR      ?= build/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD_RUN  = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_DIR     ?= build/kit
PNR_KIT      = $(addprefix $(KIT_DIR)/,layers.tcl libs.tcl cells.tcl rc.tcl)
TECH_LEF    ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS     ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES ?= fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS  ?= $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
TRACKS_TCL  ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL      ?= $(KIT_DIR)/rc.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

TOP         ?= pcp
NETLIST     ?= build/synth/pcp.v
SDC_FUNC    ?= constraints/pcp_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

PLACE_SITE        ?= asap7sc7p5t
CORE_UTILIZATION  ?= 0.52
CORE_ASPECT       ?= 4
# The outline was fixed at RTL freeze (specification, 7.1): 349 rows, a
# 376.920 x 94.230 um core. Empty derives the rows from the netlist's area.
CORE_ROWS         ?= 349
CORE_MARGIN_ROWS  ?= 4
MACRO_COUNT       ?= 20
MACRO_ROW_DROP    ?= 14
MACRO_HALO_X      ?= 1.08
MACRO_HALO_Y      ?= 0.54
# One row between stacked macros keeps each macro grid off its neighbour's bars.
MACRO_STACK_GAP   ?= 0.270
TAP_CELL          ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE      ?= 24
PIN_LAYER_H       ?= M4
PIN_LAYER_V       ?= M5
PIN_LENGTH        ?= 0.240
PIPE0             ?= u_pipe0
PIPE1             ?= u_pipe1
ROLE_TAIL0        ?= *.u_enc.u_tail0.*
ROLE_TAIL1        ?= *.u_enc.u_tail1.*
ROLE_SLOT_A0      ?= *.u_pft.g_slot*0*.u_slot.*
ROLE_SLOT_A1      ?= *.u_pft.g_slot*1*.u_slot.*
ROLE_SLOT_B0      ?= *.u_pft.g_slot*2*.u_slot.*
ROLE_SLOT_B1      ?= *.u_pft.g_slot*3*.u_slot.*
ROLE_ENQ_STATE    ?= *.u_qst.u_enq_state.*
ROLE_DEQ_STATE    ?= *.u_qst.u_deq_state.*
ROLE_WRITE_QUEUE  ?= *.u_wq.u_*
REGISTER_BLOCK    ?= u_csr.*

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The kit's layers.tcl sets the same range for placement; later stages read it here.
SIGNAL_LAYERS      ?= M2-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# CI places without the timing-driven passes, which triple the stage's time.
# Any goal beyond placement takes them (run P5), so the full flow and CI
# stamp different placements.
PLACE_ONLY_GOALS         = test ci function kit synth floorplan pdn place check-floorplan \
                           check-floorplan-fails place-gates-fail check-cells early early-synth
# The repairs after global placement grew the cell area by 25 to 40% where
# the logic is critical, and the decoder and queue-state areas reached 80%
# cell cover, where the detailed router left its markers (run R2). Global
# placement therefore pads every cell by PLACE_PAD_SITES sites on each side,
# which weighs most on the small cells of that logic, and spreads to the
# padded density; every legalization keeps DETAIL_PAD_SITES free sites on
# each cell's right for pin access. A target of 0.62 in place of 0.70 thinned
# the hot squares' global-route overflow (G20: 101 M3 tiles over capacity
# against 149) at no setup cost, and the whole run on it (H7, V12) left 278
# router markers against 1,028 and -71.8 ps against -110.7 ps. The placer
# raises any target under its uniform density, 0.63 here with the padding,
# to that density (GPL-0302), so 0.56 placed as 0.62 did (P24).
PLACE_DENSITY            ?= 0.62
PLACE_PAD_SITES          ?= 1
DETAIL_PAD_SITES         ?= 1
PIN_PAD_DENSITY          ?= 56
PIN_PAD_LEFT             ?= 1
PLACE_TIMING_DRIVEN      ?= $(if $(filter-out $(PLACE_ONLY_GOALS),$(MAKECMDGOALS)),1,0)
PLACE_ROUTABILITY_DRIVEN ?= 0
SCAN_CHAINS              ?= 8
SCAN_LOCKUP_CELL         ?= DLLx1_ASAP7_75t_R
SYNC_FIRST_STAGE         ?= *_reset.stage1
SCAN_ENABLE_BUFFER       ?= BUFx4f_ASAP7_75t_R
SCAN_ENABLE_FANOUT       ?= 24
PLACE_DONT_USE           ?= */HB*_ASAP7_75t_*
PORT_BUFFER              ?= BUFx2_ASAP7_75t_L
PLACE_REPAIR_TNS         ?= 0
PLACE_REPAIR_PASSES      ?= 50
LOOP_REGISTERS           ?= u_pipe*.e2_word*
TAIL_TABLES              ?= u_pipe*.u_enc.u_tail*

PNR_SETTINGS = THREADS PNR_DIR PLATFORM_DIR KIT_DIR TECH_LEF SC_LEFS MACRO_NAMES MACRO_LEFS \
  TRACKS_TCL RC_TCL TOP NETLIST SDC_FUNC PLACE_SITE CORE_UTILIZATION CORE_ASPECT CORE_ROWS \
  CORE_MARGIN_ROWS MACRO_COUNT MACRO_ROW_DROP MACRO_HALO_X MACRO_HALO_Y MACRO_STACK_GAP TAP_CELL TAP_DISTANCE \
  PIN_LAYER_H PIN_LAYER_V PIN_LENGTH PIPE0 PIPE1 ROLE_TAIL0 ROLE_TAIL1 ROLE_SLOT_A0 ROLE_SLOT_A1 \
  ROLE_SLOT_B0 ROLE_SLOT_B1 ROLE_ENQ_STATE ROLE_DEQ_STATE ROLE_WRITE_QUEUE REGISTER_BLOCK SIGNAL_LAYERS \
  PLACE_DENSITY PLACE_PAD_SITES DETAIL_PAD_SITES PIN_PAD_DENSITY PIN_PAD_LEFT PLACE_TIMING_DRIVEN PLACE_ROUTABILITY_DRIVEN SCAN_CHAINS \
  SCAN_LOCKUP_CELL SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT PLACE_DONT_USE PORT_BUFFER PLACE_REPAIR_TNS \
  PLACE_REPAIR_PASSES LOOP_REGISTERS TAIL_TABLES
export $(PNR_SETTINGS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage waits on a stamp of its inputs' content and its settings (see
# 'stamp' in the Makefile), so that it is redone when one of them changes and
# never for a date alone. THREADS is no setting of a stage's result.
STAMP_DIR      = $(PNR_DIR)/stamps
KIT_SETTINGS   = DETAIL_PAD_SITES PIN_PAD_DENSITY PIN_PAD_LEFT PLACE_DONT_USE PLATFORM_DIR KIT_DIR TECH_LEF SC_LEFS MACRO_NAMES MACRO_LEFS RC_TCL SDC_FUNC TOP \
  CORE_ASPECT MACRO_COUNT
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) NETLIST TRACKS_TCL PLACE_SITE CORE_UTILIZATION CORE_ROWS \
  CORE_MARGIN_ROWS MACRO_ROW_DROP MACRO_HALO_X MACRO_HALO_Y MACRO_STACK_GAP TAP_CELL TAP_DISTANCE PIN_LAYER_H \
  PIN_LAYER_V PIN_LENGTH PIPE0 PIPE1 ROLE_TAIL0 ROLE_TAIL1 ROLE_SLOT_A0 ROLE_SLOT_A1 ROLE_SLOT_B0 \
  ROLE_SLOT_B1 ROLE_ENQ_STATE ROLE_DEQ_STATE ROLE_WRITE_QUEUE REGISTER_BLOCK
PDN_SETTINGS   = $(KIT_SETTINGS) MACRO_HALO_X MACRO_HALO_Y
PLACE_SETTINGS = $(KIT_SETTINGS) PLACE_DENSITY PLACE_PAD_SITES PLACE_TIMING_DRIVEN PLACE_ROUTABILITY_DRIVEN \
  SCAN_CHAINS SCAN_LOCKUP_CELL SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT \
  PLACE_DONT_USE PORT_BUFFER PLACE_REPAIR_TNS PLACE_REPAIR_PASSES PLACE_SETUP_MARGIN \
  LOOP_REGISTERS TAIL_TABLES

.PHONY: floorplan pdn place check-floorplan check-floorplan-fails place-gates-fail

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
place:     $(PNR_DIR)/3_place.odb

$(STAMP_DIR)/1_floorplan.sha: flow/floorplan.tcl flow/scan_swap.tcl flow/lib/pnr.tcl $(PNR_KIT) $(NETLIST) \
    $(SDC_FUNC) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(PNR_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sha
	@mkdir -p $(PNR_DIR)/logs
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(STAMP_DIR)/2_pdn.sha: flow/pdn.tcl flow/lib/pnr.tcl $(PNR_KIT) $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PDN_SETTINGS))

$(PNR_DIR)/2_pdn.odb: $(STAMP_DIR)/2_pdn.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/2_pdn.log flow/pdn.tcl

$(STAMP_DIR)/3_place.sha: flow/place.tcl flow/scan_stitch.tcl flow/lib/pnr.tcl flow/kit/slvt.tcl $(PNR_KIT) \
    $(SDC_FUNC) $(PNR_DIR)/2_pdn.odb FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(PNR_DIR)/3_place.odb: $(STAMP_DIR)/3_place.sha
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/3_place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/3_place.odb

# The bad case must be refused, for each of its three faults.
check-floorplan-fails: $(PNR_DIR)/1_floorplan.odb
	@mkdir -p $(PNR_DIR)/bad
	$(OPENROAD) -python -exit tests/cases/fp_bad_floorplan.py $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/bad/fp_bad.odb
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --stage floorplan $(PNR_DIR)/bad/fp_bad.odb \
	      > $(PNR_DIR)/bad/check.log 2>&1; then \
	  cat $(PNR_DIR)/bad/check.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "^miss:" $(PNR_DIR)/bad/check.log
	@grep -q "does not face" $(PNR_DIR)/bad/check.log
	@grep -q "below the core top" $(PNR_DIR)/bad/check.log
	@grep -q "lmw0_valid is not on the north edge" $(PNR_DIR)/bad/check.log
	@echo "check_floorplan refused the bad floorplan for each of its faults"

# ----------------------------------------------------------------------------
# Gates before global placement
# ----------------------------------------------------------------------------

# Each case must stop its session with the gate's own message.
GATE_CASES = names:enq2_valid endpoint:check_setup macro:overlaps supply:PSM-0069

place-gates-fail: $(PNR_DIR)/2_pdn.odb
	@mkdir -p $(PNR_DIR)/bad
	@for entry in $(GATE_CASES); do \
	  case=$${entry%%:*}; expect=$${entry#*:}; \
	  if GATE_CASE=$$case $(OPENROAD_RUN) tests/cases/fp_gate_bad.tcl > $(PNR_DIR)/bad/gate_$$case.log 2>&1; then \
	    tail -5 $(PNR_DIR)/bad/gate_$$case.log; echo "gate $$case passed a fault"; exit 1; \
	  fi; \
	  grep -q "$$expect" $(PNR_DIR)/bad/gate_$$case.log \
	    || { tail -5 $(PNR_DIR)/bad/gate_$$case.log; echo "gate $$case failed for another reason"; exit 1; }; \
	  grep -m1 "^ERROR" $(PNR_DIR)/bad/gate_$$case.log; \
	done
	@echo "each gate refused its fault"
