# ---------------------------------------------------------------------------
# floorplan_bad.mk  Flow settings that let signals reach M9
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
