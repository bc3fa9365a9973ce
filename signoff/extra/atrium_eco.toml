include = ["signoff/atrium_eco_base.toml"]

# the kit's extra DRC rules on the change's GDS, which the change's sign-off
# leaves out as a release of a design over 10,000 cells does; run alone with
# --only drc (make eco-extra-drc)
[decks]
extra_rules = true
