# ------------------------------------------------------------------
# bbrx_eco1.toml  -  sign-off configuration of the release 1.1 ECO
# ------------------------------------------------------------------

include = ["signoff/bbrx.limits.toml", "signoff/bbrx.sources.toml"]
name    = "bbrx-eco1"
design  = "build/eco1/design.json"
