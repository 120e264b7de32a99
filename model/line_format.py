# ============================================================================
# line_format.py  Lane frame format, GMP mapper and frame builder
# ============================================================================

import random

# ============================================================================
# Frame geometry
# ============================================================================

LANES           = 8
ROWS            = 956
OVERHEAD_ROWS   = (0, 239, 478, 717)
CM_ROWS         = (239, 478, 717)
PAYLOAD_ROWS    = ROWS - len(OVERHEAD_ROWS)
CHUNKS          = PAYLOAD_ROWS * LANES
TS_COUNT        = 80
TS_CHUNKS       = 95
STUFF_PERIOD    = 476
FAS             = 0xF6F62828
WORD_MASK       = (1 << 64) - 1
BLOCK_MASK      = (1 << 66) - 1

# Nominal GMP count of one TS: 749.3 bytes a frame in 8-byte chunks
CM_NOMINAL      = 93.664

PAYLOAD_INDEX = []
for _row in range(ROWS):
    PAYLOAD_INDEX.append(None if _row in OVERHEAD_ROWS else _row - sum(1 for o in OVERHEAD_ROWS if o < _row))

# ============================================================================
# Chunk to TS mapping
# ============================================================================

def chunk_slot(chunk):
    """Return (ts, index) of a payload chunk, or None for fixed stuff."""
    if chunk % STUFF_PERIOD == STUFF_PERIOD - 1:
        return None
    k = chunk - chunk // STUFF_PERIOD
    return k % TS_COUNT, k // TS_COUNT


CHUNK_TS    = []
CHUNK_INDEX = []
for _chunk in range(CHUNKS):
    _slot = chunk_slot(_chunk)
    CHUNK_TS.append(-1 if _slot is None else _slot[0])
    CHUNK_INDEX.append(-1 if _slot is None else _slot[1])

# ============================================================================
# GMP data rule
# ============================================================================

# The phase keeps the stuff chunks of the 80 TSs apart. Without it every TS
# stuffs at chunk 0 and rows 1 to 10 of the frame carry no data.
def gmp_phase(ts):
    return (37 * ts) % TS_CHUNKS


def gmp_is_data(ts, index, cm):
    return ((index + 1) * cm + gmp_phase(ts)) % TS_CHUNKS < cm


def gmp_data_mask(ts, cm):
    return [gmp_is_data(ts, index, cm) for index in range(TS_CHUNKS)]


def cm_sigma_delta(mean, frames, phase=0.0):
    """Per-frame Cm of one TS whose long-run average is mean."""
    counts = []
    total = phase
    for _ in range(frames):
        previous = int(total)
        total += mean
        counts.append(int(total) - previous)
    return counts


def row_data_clients(row, cm_table, ts_map):
    """Clients of the data chunks of one frame row, in stream order."""
    payload = PAYLOAD_INDEX[row]
    if payload is None:
        return []
    clients = []
    for lane in range(LANES):
        chunk = 8 * payload + lane
        ts = CHUNK_TS[chunk]
        if ts < 0:
            continue
        client = ts_map[ts]
        if client is None:
            continue
        if gmp_is_data(ts, CHUNK_INDEX[chunk], cm_table[ts]):
            clients.append(client)
    return clients

# ============================================================================
# Lane marker and BIP-8
# ============================================================================

def marker_word(mfas, lane, bip):
    return (FAS << 32) | ((mfas & 0xFF) << 24) | ((lane & 0x7) << 16) | ((bip & 0xFF) << 8)


def parse_marker(word):
    """Return (mfas, lane, bip) of a marker word, or None without the FAS."""
    if word >> 32 != FAS or (word >> 19) & 0x1F or word & 0xFF:
        return None
    return (word >> 24) & 0xFF, (word >> 16) & 0x7, (word >> 8) & 0xFF


def bip8(words):
    folded = 0
    for word in words:
        folded ^= word
    bip = 0
    for byte in range(8):
        bip ^= (folded >> (8 * byte)) & 0xFF
    return bip

# ============================================================================
# Cm fields in the overhead rows
# ============================================================================

def cm_field(cm):
    return ((cm & 0xFF) << 8) | (~cm & 0xFF)


def parse_cm_field(field):
    """Return (cm, ok) of a 16-bit Cm field."""
    cm = field >> 8
    ok = (field & 0xFF) == (~cm & 0xFF) and cm <= TS_CHUNKS
    return cm, ok


def cm_position(ts):
    """Overhead row index k, logical lane and field of a TS."""
    return ts // 32, (ts % 32) // 4, ts % 4


def overhead_word(k, lane, cm_table):
    word = 0
    for field in range(4):
        ts = 32 * k + 4 * lane + field
        if ts < TS_COUNT:
            word |= cm_field(cm_table[ts]) << (48 - 16 * field)
    return word


def overhead_fields(word):
    return [(word >> (48 - 16 * field)) & 0xFFFF for field in range(4)]

# ============================================================================
# Ethernet 66b blocks
# ============================================================================

SYNC_DATA      = 0b01
SYNC_CONTROL   = 0b10
IDLE_BLOCK     = (SYNC_CONTROL << 64) | (0x1E << 56)
ERROR_BLOCK    = (SYNC_CONTROL << 64) | (0x1E << 56) | int("0011110" * 8, 2)
START_TYPE     = 0x78
TERMINATE_TYPE = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)


def ethernet_blocks(seed, idle_first=0):
    """Endless client block stream: packets of random data with idles between."""
    rng = random.Random(seed)
    for _ in range(idle_first):
        yield IDLE_BLOCK
    while True:
        yield (SYNC_CONTROL << 64) | (START_TYPE << 56) | rng.getrandbits(56)
        for _ in range(rng.randint(6, 40)):
            yield (SYNC_DATA << 64) | rng.getrandbits(64)
        length = rng.randrange(8)
        yield (SYNC_CONTROL << 64) | (TERMINATE_TYPE[length] << 56) | (rng.getrandbits(8 * length) << (56 - 8 * length))
        for _ in range(rng.randint(1, 3)):
            yield IDLE_BLOCK

# ============================================================================
# GMP mapper
# ============================================================================

class GmpMapper:
    """Maps client 66b block streams into the data chunks of each frame."""

    def __init__(self, ts_map, sources, cm_mean=CM_NOMINAL, cm_override=None):
        self.ts_map  = list(ts_map)
        self.sources = sources
        self.buffer  = {client: 0 for client in sources}
        self.count   = {client: 0 for client in sources}
        self.sent    = {client: [] for client in sources}
        self.cm_mean = cm_mean
        self.cm_override = cm_override or {}
        self.frame_cm = []

    def cm_table(self, frame):
        """Cm of every TS in a frame, 0 for a TS of no client."""
        while len(self.frame_cm) <= frame:
            index = len(self.frame_cm)
            table = []
            for ts in range(TS_COUNT):
                if self.ts_map[ts] is None:
                    table.append(0)
                elif (index, ts) in self.cm_override:
                    table.append(self.cm_override[(index, ts)])
                else:
                    phase = ((ts * 37) % 80) / 80.0
                    table.append(cm_sigma_delta(self.cm_mean, index + 1, phase)[index])
            self.frame_cm.append(table)
        return self.frame_cm[frame]

    def take_chunk(self, client):
        while self.count[client] < 64:
            block = next(self.sources[client])
            self.sent[client].append(block)
            self.buffer[client] = (self.buffer[client] << 66) | block
            self.count[client] += 66
        self.count[client] -= 64
        chunk = self.buffer[client] >> self.count[client]
        self.buffer[client] &= (1 << self.count[client]) - 1
        return chunk

    def payload(self, frame):
        """Payload words of one frame as a list of CHUNKS 64-bit words."""
        table = self.cm_table(frame)
        words = []
        for chunk in range(CHUNKS):
            ts = CHUNK_TS[chunk]
            word = 0
            if ts >= 0 and self.ts_map[ts] is not None:
                if gmp_is_data(ts, CHUNK_INDEX[chunk], table[ts]):
                    word = self.take_chunk(self.ts_map[ts])
            words.append(word)
        return words

# ============================================================================
# Frame builder
# ============================================================================

class FrameBuilder:
    """Builds frames of eight logical lanes, each a list of ROWS rows of LANES words."""

    def __init__(self, mapper, mfas=0):
        self.mapper = mapper
        self.mfas   = mfas
        self.frame  = 0
        self.bip    = [0] * LANES

    def next_frame(self):
        words = self.mapper.payload(self.frame)
        next_cm = self.mapper.cm_table(self.frame + 1)
        rows = []
        for row in range(ROWS):
            if row == 0:
                rows.append([marker_word(self.mfas, lane, self.bip[lane]) for lane in range(LANES)])
            elif row in CM_ROWS:
                k = CM_ROWS.index(row)
                rows.append([overhead_word(k, lane, next_cm) for lane in range(LANES)])
            else:
                payload = PAYLOAD_INDEX[row]
                rows.append(words[8 * payload: 8 * payload + 8])
        self.bip = [bip8(row[lane] for row in rows) for lane in range(LANES)]
        self.mfas = (self.mfas + 1) & 0xFF
        self.frame += 1
        return rows

# ============================================================================
# Testbench case file
# ============================================================================

CASE_SIZES        = (1, 13, 13, 13, 10, 10, 10, 8)
CASE_PAYLOAD_ROWS = 40
CASE_CM_OVERRIDE  = 47
CASE_HEADER = ("// frame_basic.hex  all fields hex.  T ts client(8 none) cm cm_next  |  "
               "W row word_lane0 .. word_lane7 (logical lanes)  |  B client index block66")


def case_map():
    owners = []
    for client, size in enumerate(CASE_SIZES):
        owners += [client] * size
    owners += [None] * (TS_COUNT - len(owners))
    random.Random(11).shuffle(owners)
    return owners


def frame_case_text():
    """One frame of the case map with its expected first client blocks."""
    ts_map = case_map()
    sources = {client: ethernet_blocks(100 + client) for client in range(len(CASE_SIZES))}
    override = {(0, ts_map.index(1)): CASE_CM_OVERRIDE}
    mapper = GmpMapper(ts_map, sources, cm_override=override)
    rows = FrameBuilder(mapper, mfas=0x10).next_frame()
    cm_now = mapper.cm_table(0)
    cm_next = mapper.cm_table(1)

    lines = [CASE_HEADER]
    for ts in range(TS_COUNT):
        client = 8 if ts_map[ts] is None else ts_map[ts]
        lines.append("T {:02x} {:x} {:02x} {:02x}".format(ts, client, cm_now[ts], cm_next[ts]))

    listed = sorted(set(OVERHEAD_ROWS) | set(range(1, CASE_PAYLOAD_ROWS + 1)))
    for row in listed:
        lines.append("W {:03x} ".format(row) + " ".join("{:016x}".format(word) for word in rows[row]))

    # Whole blocks carried by the listed payload rows
    chunks = {client: 0 for client in sources}
    for row in range(1, CASE_PAYLOAD_ROWS + 1):
        chunks_of_row = row_data_clients(row, cm_now, ts_map)
        for client in chunks_of_row:
            chunks[client] += 1
    for client in sorted(sources):
        for index in range(64 * chunks[client] // 66):
            lines.append("B {:x} {:03x} {:017x}".format(client, index, mapper.sent[client][index]))
    return "\n".join(lines) + "\n"


def case_path():
    import pathlib
    return pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "frame_basic.hex"


if __name__ == "__main__":
    path = case_path()
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(frame_case_text())
    print("wrote", path)
