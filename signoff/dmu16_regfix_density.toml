# dmu16_regfix sign-off with the kit's density rules, for a run of drc alone (--only drc)

# The whole runs leave the density rules out. This configuration adds them to dmu16_regfix.toml, on the same layout
# files, so that the density of release 1.4's 16-lane routed layout can be measured (runs/density.rst). The block
# has no fill, so the minimum density rules fail. Every tool's time-out is four times its default.
include = "signoff/dmu16_regfix.toml"
patience = 16

[decks]
density = true
