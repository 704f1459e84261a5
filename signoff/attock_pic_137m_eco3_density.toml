# Release 2.2.2 with the kit's density rules on, run on the same final GDS with its fill as the release's own
# configuration. TopMetal2 is kept free for the chip, so its global rule is this variant's one pending row.
include = ["signoff/attock_pic_137m_base.limits.toml", "signoff/r222_design.toml"]

[decks]
density = true
