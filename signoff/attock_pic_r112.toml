# Release 1.1.2, the ring node's answer only to a whole read frame: release 1.1's sources with the
# mend, laid out anew by release 1.0's flow from its own copy of the sources
include = ["signoff/attock_pic.limits.toml", "signoff/r112_faults.toml", "signoff/r112_handoff.toml"]
design = "build/r112/design.json"
patience = 3

[files]
synth = "build/r112/flow/synth.v"
def = "build/r112/flow/final.def"
gds = "build/r112/flow/final.gds"

# Modes, macros, inserted scan and crossings are those of release 1.1, since the mend adds no port,
# macro, clock or crossing.
[[mode]]
name = "func"
sdc = ["build/r112/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r112/tree/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design; the RTL declares the ports only"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers in each domain"

# The mailbox's request and acknowledge are levels, each held until the other side has answered,
# and each passes one two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.mbx_req", "u_regs.mbx_ack"]
reason = "four-phase handshake levels of the register mailbox"

# The ring node reads the compute domain's synchronized reset as a status level, to answer reads
# with DROPPED and to set RING_STATUS.COMPUTE_RESET.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_reset.released"]
reason = "compute reset state seen by the ring node through two flops"

# Address, direction and write data are held by the ring side from before the request rises until
# the acknowledge is seen, and the compute side loads them on the edge where it first sees the
# synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring.mbx_address", "u_ring.mbx_write", "u_ring.mbx_wdata"]
reason = "held mailbox buses, loaded behind the synchronized request"

# Read data is held by the compute side from before the acknowledge rises until the next access,
# and the ring side loads it once it sees the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_regs.mbx_rdata"]
reason = "held mailbox read data, loaded behind the synchronized acknowledge"
