# Sign-off of blowhole_dem, as make signoff runs it. The static drop is
# judged over one symbol's busy window, fed where the chip's grid crosses
# the block's straps (signoff/blowhole_dem_supply.toml, generated).
include = ["signoff/blowhole_dem_common.toml", "signoff/blowhole_dem_supply.toml"]

[power]
workload = "test=workload"

# The kit's extra DRC rules take over an hour on one core on this die, and
# a release run of over 10,000 cells leaves them out, so this configuration
# leaves them out too. signoff/blowhole_dem_extra_rules.toml runs them once
# on a release layout (make drc-extra-rules).
[decks]
extra_rules = false
