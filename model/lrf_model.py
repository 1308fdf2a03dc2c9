from dataclasses import dataclass
from fractions import Fraction

GROUPS = 8
LANES = 16
FALLBACK_LANES = 8
BONDS = 18
CTRL_BONDS = 10
CTRL_LANES = 8
MAP_BITS = GROUPS * BONDS + CTRL_BONDS
FLIT_BITS = 64
QUEUE_DEPTH = 12
TRAIN_CYCLES = 32
TRAIN_MARK = 8
CONTROL = GROUPS

DOWN = 0
FALLBACK = 1
HEALTHY = 2

MODE_NAMES = {DOWN: "down", FALLBACK: "fallback", HEALTHY: "healthy"}
BEATS = {HEALTHY: 4, FALLBACK: 8}
WEIGHT = {DOWN: 0, FALLBACK: 1, HEALTHY: 2}

TX_STAGES = (
    ("strip spine register", 1),
    ("tile input register, queue bypassed when empty", 2),
    ("deal into the group buffer", 3),
    ("steering, beat 0 in the bond register", 4),
    ("beats 1 to 3", 7),
)

RX_STAGES = (
    ("bond input registers, beats 0 to 3", 4),
    ("steering and deserializer", 5),
    ("deskew FIFO write", 6),
    ("merger pop into the tile output register", 7),
    ("strip spine register", 8),
)

TX_LATENCY_LIMIT = 9
RX_LATENCY_LIMIT = 10


# repair maps

def bond_bit(group, bond):
    if group == CONTROL:
        return GROUPS * BONDS + bond
    return BONDS * group + bond


def repair_map(failed):
    bits = 0
    for group, bonds in failed.items():
        for bond in bonds:
            bits |= 1 << bond_bit(group, bond)
    return bits


def example_map(fallback=(), down=(), ctrl_failed=0):
    """A map with the given groups in fallback (3 failed bonds) or down (11 failed bonds)."""
    failed = {group: [0, 5, 9] for group in fallback}
    failed.update({group: list(range(11)) for group in down})
    if ctrl_failed:
        failed[CONTROL] = list(range(ctrl_failed))
    return repair_map(failed)


def group_mask(bits, group):
    if group == CONTROL:
        return (bits >> (GROUPS * BONDS)) & ((1 << CTRL_BONDS) - 1)
    return (bits >> (BONDS * group)) & ((1 << BONDS) - 1)


def failed_count(bits, group):
    return bin(group_mask(bits, group)).count("1")


# group modes

@dataclass(frozen=True)
class Modes:
    mode: tuple
    fv_on_ctrl: tuple
    ctrl_lanes: int


def decode(bits):
    ctrl_failed = failed_count(bits, CONTROL)
    ctrl_lanes = min(CTRL_LANES, CTRL_BONDS - ctrl_failed)
    mode = []
    on_ctrl = []
    for group in range(GROUPS):
        failed = failed_count(bits, group)
        if group < ctrl_lanes:
            on_ctrl.append(True)
            if failed <= 2:
                mode.append(HEALTHY)
            elif failed <= 10:
                mode.append(FALLBACK)
            else:
                mode.append(DOWN)
        else:
            on_ctrl.append(False)
            mode.append(FALLBACK if failed <= 9 else DOWN)
    return Modes(tuple(mode), tuple(on_ctrl), ctrl_lanes)


def modes_from_list(modes):
    return Modes(tuple(modes), (True,) * GROUPS, CTRL_LANES)


# lane steering

def surviving_bonds(mask, count):
    bonds = [bond for bond in range(count) if not (mask >> bond) & 1]
    return bonds


def lane_bonds(bits, group, modes=None):
    """Bonds that carry lanes 0 to n-1 of a data group, then its own frame-valid bond or None."""
    modes = modes or decode(bits)
    mode = modes.mode[group]
    if mode == DOWN:
        return [], None
    survivors = surviving_bonds(group_mask(bits, group), BONDS)
    lanes = LANES if mode == HEALTHY else FALLBACK_LANES
    fv_bond = None if modes.fv_on_ctrl[group] else survivors[FALLBACK_LANES]
    return survivors[:lanes], fv_bond


def ctrl_lane_bonds(bits, modes=None):
    modes = modes or decode(bits)
    survivors = surviving_bonds(group_mask(bits, CONTROL), CTRL_BONDS)
    return survivors[:modes.ctrl_lanes]


def place_lanes(value, bonds):
    word = 0
    for lane, bond in enumerate(bonds):
        if (value >> lane) & 1:
            word |= 1 << bond
    return word


def pick_lanes(word, bonds):
    value = 0
    for lane, bond in enumerate(bonds):
        if (word >> bond) & 1:
            value |= 1 << lane
    return value


# beat format

def flit_beats(flit, mode):
    width = LANES if mode == HEALTHY else FALLBACK_LANES
    mask = (1 << width) - 1
    return [(flit >> (width * beat)) & mask for beat in range(BEATS[mode])]


def beats_flit(beats, mode):
    width = LANES if mode == HEALTHY else FALLBACK_LANES
    flit = 0
    for beat, value in enumerate(beats):
        flit |= value << (width * beat)
    return flit


# schedule

def schedule(modes):
    mode = modes.mode if isinstance(modes, Modes) else tuple(modes)
    table = [group for group in range(GROUPS) if mode[group] != DOWN]
    table += [group for group in range(GROUPS) if mode[group] == HEALTHY]
    return table


def weight(modes):
    return len(schedule(modes))


def duplicate_neighbours(table):
    """Entries i whose successor (i + 1 mod W) names the same group."""
    size = len(table)
    return [index for index in range(size) if table[index] == table[(index + 1) % size]]


def sustained_rate(modes):
    return Fraction(weight(modes), 8)


# map checksum

def crc8(bits, count=MAP_BITS):
    crc = 0
    for index in range(count):
        feedback = ((crc >> 7) & 1) ^ ((bits >> index) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


# training sequence

def train_pattern(cycle, checksum):
    """Data lanes all ones and the frame-valid bit in training cycle t."""
    if cycle == TRAIN_MARK:
        return True, 1
    offset = cycle - TRAIN_MARK - 2
    if 0 <= offset < 16 and offset % 2 == 0:
        return False, (checksum >> (offset // 2)) & 1
    return False, 0


# latency and skew

def latency_tx():
    return TX_STAGES[-1][1]


def latency_rx():
    return RX_STAGES[-1][1]


def skew_limit(depth):
    return 4 * depth - 6


# ring handshake under a fabric reset

CLK_NS = 0.8888
RING_NS = 5.0
ACK_CLK_EDGES = 5
PORT_CLK_EDGES = 4
RELEASE_CLK_EDGES = 5
RELEASE_RING_EDGES = 3


def edge_after(time_ns, count, first_edge_ns, period_ns):
    """Time of the count-th rising edge after time_ns, for edges at first_edge_ns + k * period_ns."""
    passed = max(0, int((time_ns - first_edge_ns) // period_ns) + 1)
    return first_edge_ns + (passed + count - 1) * period_ns


def reset_during_handshake(request_ns, reset_ns, clk_edge_ns=0.0, clk_ns=CLK_NS, ring_ns=RING_NS):
    """Response and data source of an access whose request rises on the ring_clk edge request_ns
    when rst_n falls at reset_ns: 'error', 'zero' (a normal response whose data word is 0) or 'data'."""
    sample = request_ns + ring_ns
    if edge_after(request_ns, ACK_CLK_EDGES, clk_edge_ns, clk_ns) >= sample:
        raise ValueError("the acknowledge is not ready by the next ring_clk edge")
    ports = edge_after(reset_ns, PORT_CLK_EDGES, clk_edge_ns, clk_ns)
    if ports < sample:
        return "error"
    if ports < sample + 2 * ring_ns:
        return "zero"
    return "data"


def ring_side_release(rise_ns, clk_edge_ns=0.0, ring_edge_ns=0.0, clk_ns=CLK_NS, ring_ns=RING_NS):
    """The ring_clk edge from which a tile's ring node sees its fabric domain out of reset."""
    released = edge_after(rise_ns, RELEASE_CLK_EDGES, clk_edge_ns, clk_ns)
    return edge_after(released, RELEASE_RING_EDGES, ring_edge_ns, ring_ns)
