# Release 2.2.2, the ring node's answer only to a whole read frame: a metal-only change on the routed
# layout of release 2.2.1, built from its own copy of the sources
include = ["signoff/attock_pic_137m_base.limits.toml", "signoff/r222_design.toml", "signoff/r222_faults.toml", "signoff/r222_handoff.toml"]
