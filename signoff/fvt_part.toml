# ============================================================================
# fvt_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/fvt_part.limits.toml"
design  = "designs/fvt_part.json"
