# ============================================================================
# settings.mk : stage settings of the PCP flow
# ============================================================================

# Times in ps, at the slow corner, against the 909 ps core period. A stage's
# setup margin is the slack that its repair keeps in hand for what the later
# stages and extraction still take away, so that each checkpoint's endpoint
# slack minus its margin bounds the signed-off slack.

# ============================================================================
# Synthesis
# ============================================================================

# Empty takes the RTL's default, which is the depth that the size rule chose.
PREFETCH_DEPTH ?=

# ABC's target for logic between registers: the period less the uncertainty
# (27), an LVT flop's clock-to-output (70) and setup (20), and the floorplan
# margin below for the wires that synthesis does not see (180).
SYNTH_DELAY_TARGET ?= 610

# ============================================================================
# Floorplan
# ============================================================================

# Timed with no wires at all. Wire delay is about a fifth of an 850 ps path
# across a 340 um strip (170 ps), plus 10 ps of skew beyond the uncertainty.
FLOORPLAN_SETUP_MARGIN ?= 180

# ============================================================================
# Placement
# ============================================================================

# Steiner wires with ideal clocks. The tree adds about 35 ps (20 ps of local
# skew and 5% on 150 ps of unshared latency), detours 20 ps, the Steiner
# estimate's wire capacitance 66 ps (its 38.6% tail on 170 ps), and
# legalization and hold buffers 10 ps.
PLACE_SETUP_MARGIN ?= 131

# ============================================================================
# Clock tree
# ============================================================================

# Propagated clocks on Steiner wires. The placement terms less the tree's
# 35 ps: detours 20, Steiner estimate 66 and legalization 10.
CTS_SETUP_MARGIN ?= 96

# ============================================================================
# Global route
# ============================================================================

# Global-route wires with the layer RC. Left are the global-route estimate's
# 29.9% tail on 170 ps of wire (51 ps) and the detailed router's jogs and
# vias (5 ps).
GRT_SETUP_MARGIN ?= 56

export PREFETCH_DEPTH SYNTH_DELAY_TARGET
export FLOORPLAN_SETUP_MARGIN PLACE_SETUP_MARGIN CTS_SETUP_MARGIN GRT_SETUP_MARGIN
