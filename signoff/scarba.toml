# Scarba-ODC sign-off: the specification's limits and the project's settings
include = ["signoff/scarba.limits.toml", "signoff/scarba.common.toml"]

# the main DRC rules on every run; the extra rules, which take over an hour on this die, are left
# out as at a release of over 10,000 cells, and run once on the release GDS by
# signoff/scarba_extra_rules.toml (make extra-drc)
[decks]
extra_rules = false
