# ============================================================================
# route.mk : detailed-route settings of umq_part
# ============================================================================
# The router runs its stock passes and the antenna repair after it. Run P8
# capped it at ten passes, while cells in the SRAM pin channels left a few
# hundred violations at the channel mouths that each pass removed only
# slowly. The channels now hold no cells.
ROUTE_SETTINGS_umq_part =
