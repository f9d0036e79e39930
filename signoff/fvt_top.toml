# ============================================================================
# fvt_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/fvt_top.limits.toml"
design  = "designs/fvt_top.json"
