name = "nene_edch-density"
include = "signoff/nene_edch.toml"

# CHIP DENSITY RULES
# The same block with the kit's density rules on its filled GDS. They are
# rules of the whole chip, and the block's own configuration leaves them out
# as a plain block does. They run here on every released layout.
[decks]
density = true
