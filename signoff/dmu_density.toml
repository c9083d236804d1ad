# dmu sign-off with the kit's density rules, for a run of drc alone (--only drc)

# The whole runs leave the density rules out. This configuration adds them to dmu.toml, on the same layout files,
# so that the density of the routed layout can be measured (runs/density.rst). The layout has no fill, so the
# minimum density rules fail. The density deck took 24 minutes on the 16-lane layout and 27 minutes on the 12-lane
# one; every tool's time-out is four times its default.
include = "signoff/dmu.toml"
patience = 16

[decks]
density = true
