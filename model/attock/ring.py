"""Register-ring frames and what a node makes of a frame on its way through."""

FRAME_BYTES = 8
DONE = 0x80
COUNT_MASK = 0x7F
WRITE = 0x01
ACK = 0x01
DROPPED = 0x02
DATA_FIRST = 3
STATUS_BYTE = 7


def make_frame(count, write, address, data=0):
    """An access for the node COUNT hops downstream, as the ring master sends it."""
    if not 0 <= count <= COUNT_MASK:
        raise ValueError(f"hop count {count} out of range")
    return [count, WRITE if write else 0, address & 0xFF] + list((data & 0xFFFFFFFF).to_bytes(4, "little")) + [0]


def frame_data(frame):
    return int.from_bytes(bytes(frame[DATA_FIRST:DATA_FIRST + 4]), "little")


def forward(block, frame):
    """The frame as the node of block sends it on, after executing the access if the node is its target.

    The hop byte is handled in every frame. In a frame shorter than eight bytes the other bytes
    pass as they came, and only a write whose data is complete (byte 6) is executed.
    """
    out = list(frame)
    if not frame:
        return out
    hop = frame[0]
    if hop & DONE:
        return out
    if hop & COUNT_MASK:
        out[0] = hop - 1
        return out

    out[0] = DONE
    if len(frame) < DATA_FIRST:
        return out
    write = bool(frame[1] & WRITE)
    address = frame[2]
    if write and len(frame) < STATUS_BYTE:
        return out
    executed, value = block.access(address, write, frame_data(frame) if write else 0)
    if not write and len(frame) >= FRAME_BYTES:
        out[DATA_FIRST:DATA_FIRST + 4] = list(value.to_bytes(4, "little"))
    if len(frame) >= FRAME_BYTES:
        out[STATUS_BYTE] = ACK if executed else DROPPED
    return out
