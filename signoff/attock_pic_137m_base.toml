# Release 2.2, the tape-out base of the 137.63 MHz grade: release 2.1 with spare-cell islands and fill, built from its own copy of the sources
include = ["signoff/attock_pic_137m_base.limits.toml", "signoff/r22_design.toml", "signoff/r22_faults.toml", "signoff/r22_handoff.toml"]
