include = "signoff/rdp.limits.toml"
