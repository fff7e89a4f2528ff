name = "nene_edch-eco1-density"
include = "signoff/nene_edch-eco1.toml"

# CHIP DENSITY RULES
# Release 1.1 with the kit's density rules on its filled GDS, as for
# release 1.0
[decks]
density = true
