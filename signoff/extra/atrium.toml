include = ["signoff/atrium_base.toml"]

# the kit's extra DRC rules, which a release of a design over 10,000 cells
# leaves out; run alone with --only drc
[decks]
extra_rules = true
