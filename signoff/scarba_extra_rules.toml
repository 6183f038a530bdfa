# The kit's extra DRC rules on the release GDS, run once with the main rules by make extra-drc:
#   signoff run signoff/scarba_extra_rules.toml --only drc --out build/extra_drc
# Every other setting is that of signoff/scarba.toml, so the level keeps its name.
include = ["signoff/scarba.limits.toml", "signoff/scarba.common.toml"]
name = "scarba"

[decks]
extra_rules = true
