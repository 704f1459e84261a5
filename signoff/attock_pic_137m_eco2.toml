# Release 2.2.1, one start strobe per held win_start level: a metal-only change on the routed layout of release 2.2, built from its own copy of the sources
include = ["signoff/attock_pic_137m_base.limits.toml", "signoff/r221_design.toml", "signoff/r221_faults.toml", "signoff/r221_handoff.toml"]
