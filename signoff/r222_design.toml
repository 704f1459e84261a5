# Design, files, modes and exceptions of release 2.2.2, shared by its release configuration and its density variant
design = "build/r222/design.json"
patience = 3

[files]
synth = "build/r222/flow/synth.v"
def = "build/r222/flow/final.def"
gds = "build/r222/flow/fill.gds"

[[mode]]
name = "func"
sdc = ["build/r222/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r222/tree/constraints/shift.sdc"]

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


# Release 2.2.2 is a metal-only change on the routed database of release 2.2.1, as release 2.2.1 is
# on release 2.2's: the same cells in the same places, every base layer and the Activ fill unchanged.
# Sign-off holds each layer named here to the start, so the list names the metal and via layers from
# Via4 up, which the change must leave alone. The change routes on Metal2 to Metal4 with Via1 to Via3
# and fills those layers again. Its Via1 cuts land on the cells' Metal1 pins, whose pads sign-off
# counts as Metal1 wire, while the mask list finds no difference on Metal1.
[frozen]
start = "build/r221/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """release 2.2.2 wires spare cells of release 2.2.1's layout with metal and vias on Metal1 to
Metal4 and fills Metal1 to Metal4 again, so its masks below Metal1 and from Via4 up stay release 2.2.1's"""

# no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
