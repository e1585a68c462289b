# ----------------------------------------------------------------------------
# floorplan_bad_settings.mk
# Flow settings that the floorplan check must refuse
# ----------------------------------------------------------------------------

# signals up to TopMetal1 and the platform's macro halo
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO  = 40 40
