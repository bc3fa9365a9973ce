include = ["signoff/atrium_eco_base.toml"]

# the kit's extra rules are left out, as at a release of a design over
# 10,000 cells; the main rules and density run in full
[decks]
extra_rules = false
