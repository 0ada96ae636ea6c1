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
TECH_LEF    ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS     ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES ?= fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS  ?= $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS  ?= $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
LIB_SS      ?= $(foreach vt,RVT LVT SLVT,\
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TRACKS_TCL  ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL      ?= $(KIT_DIR)/rc.tcl
DONT_USE    ?= *xp33_ASAP7_75t_* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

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
CORE_MARGIN_ROWS  ?= 4
MACRO_COUNT       ?= 20
MACRO_ROW_DROP    ?= 14
MACRO_HALO_X      ?= 1.08
MACRO_HALO_Y      ?= 0.54
TAP_CELL          ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE      ?= 24
PIN_LAYER_H       ?= M4
PIN_LAYER_V       ?= M5
PIN_LENGTH        ?= 0.240
PIPE0             ?= u_pipe0
PIPE1             ?= u_pipe1
ROLE_TAIL0        ?= *u_tail0*
ROLE_TAIL1        ?= *u_tail1*
ROLE_SLOT_A0      ?= *u_slot_a0*
ROLE_SLOT_A1      ?= *u_slot_a1*
ROLE_SLOT_B0      ?= *u_slot_b0*
ROLE_SLOT_B1      ?= *u_slot_b1*
ROLE_ENQ_STATE    ?= *u_enq_state*
ROLE_DEQ_STATE    ?= *u_deq_state*
ROLE_WRITE_QUEUE  ?= *u_wq*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

SIGNAL_LAYERS     ?= M2-M7
CLOCK_LAYERS      ?= M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY     ?= 0.62
SCAN_CHAINS       ?= 8
SCAN_LOCKUP_CELL  ?= DLLx1_ASAP7_75t_R
SYNC_FIRST_STAGE  ?= *u_sync*stage1*

PNR_SETTINGS = THREADS PNR_DIR PLATFORM_DIR TECH_LEF SC_LEFS MACRO_NAMES MACRO_LEFS MACRO_LIBS \
  LIB_SS TRACKS_TCL RC_TCL DONT_USE TOP NETLIST SDC_FUNC PLACE_SITE CORE_UTILIZATION CORE_ASPECT \
  CORE_MARGIN_ROWS MACRO_COUNT MACRO_ROW_DROP MACRO_HALO_X MACRO_HALO_Y TAP_CELL TAP_DISTANCE \
  PIN_LAYER_H PIN_LAYER_V PIN_LENGTH PIPE0 PIPE1 ROLE_TAIL0 ROLE_TAIL1 ROLE_SLOT_A0 ROLE_SLOT_A1 \
  ROLE_SLOT_B0 ROLE_SLOT_B1 ROLE_ENQ_STATE ROLE_DEQ_STATE ROLE_WRITE_QUEUE SIGNAL_LAYERS \
  CLOCK_LAYERS PLACE_DENSITY SCAN_CHAINS SCAN_LOCKUP_CELL SYNC_FIRST_STAGE
export $(PNR_SETTINGS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: floorplan pdn place check-floorplan check-floorplan-fails

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
place:     $(PNR_DIR)/3_place.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl flow/lib/pnr.tcl $(NETLIST) $(SDC_FUNC)
	@mkdir -p $(PNR_DIR)/logs
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl $(PNR_DIR)/2_pdn.odb $(RC_TCL)
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/3_place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/3_place.odb

# The bad case must be refused: the rule passes only when the check fails.
check-floorplan-fails:
	@mkdir -p $(PNR_DIR)/bad
	$(OPENROAD) -python -exit tests/cases/fp_bad_make.py $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/bad/fp_bad.odb
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --stage floorplan $(PNR_DIR)/bad/fp_bad.odb; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan refused the bad floorplan, as it must"; \
	fi
