include = "signoff/adair_xtc.limits.toml"
name = "adair_xtc"
