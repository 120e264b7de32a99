# ============================================================================
# demapper.py  Reference demapper from logical lanes to client blocks
# ============================================================================

import line_format as lf

LOCK_COUNT     = 64
UNLOCK_WINDOW  = 64
UNLOCK_ERRORS  = 16

# ============================================================================
# Block lock and gearbox
# ============================================================================

class BlockExtractor:
    """66b gearbox with clause 49 style block lock."""

    def __init__(self):
        self.buffer  = 0
        self.count   = 0
        self.locked  = False
        self.valid   = 0
        self.tested  = 0
        self.invalid = 0
        self.blocks  = []

    def push(self, chunk):
        self.buffer = (self.buffer << 64) | chunk
        self.count += 64
        while self.count >= 66:
            block = self.buffer >> (self.count - 66)
            header = block >> 64
            good = header in (lf.SYNC_DATA, lf.SYNC_CONTROL)

            # Hunting slips one bit on a bad header
            if not self.locked and not good:
                self.valid = 0
                self.drop(1)
                continue

            self.drop(66)
            if not self.locked:
                self.valid += 1
                if self.valid == LOCK_COUNT:
                    self.locked = True
                    self.tested = 0
                    self.invalid = 0
                continue

            self.blocks.append(block)
            self.tested += 1
            self.invalid += 0 if good else 1
            if self.invalid >= UNLOCK_ERRORS:
                self.locked = False
                self.valid = 0
            elif self.tested == UNLOCK_WINDOW:
                self.tested = 0
                self.invalid = 0

    def drop(self, bits):
        self.count -= bits
        self.buffer &= (1 << self.count) - 1

# ============================================================================
# Demapper
# ============================================================================

class Demapper:
    def __init__(self, ts_map):
        self.ts_map      = list(ts_map)
        self.current     = None
        self.next        = [0] * lf.TS_COUNT
        self.frames      = 0
        self.mfas        = None
        self.cm_errors   = 0
        self.bip_errors  = [0] * lf.LANES
        self.marker_errors = 0
        self.lane_bip    = None
        self.running_bip = [0] * lf.LANES
        self.clients     = {client: BlockExtractor() for client in set(ts_map) if client is not None}

    def frame(self, rows):
        for row, words in enumerate(rows):
            self.row(row, words)

    def row(self, row, words):
        for lane in range(lf.LANES):
            self.running_bip[lane] ^= words[lane]

        if row == 0:
            self.frame_start(words)
        elif row in lf.CM_ROWS:
            self.capture_cm(lf.CM_ROWS.index(row), words)
        elif self.current is not None:
            self.payload(lf.PAYLOAD_INDEX[row], words)

    def frame_start(self, words):
        # Marker check
        markers = [lf.parse_marker(word) for word in words]
        expected = None if self.mfas is None else (self.mfas + 1) & 0xFF
        for lane, marker in enumerate(markers):
            if marker is None or marker[1] != lane or (expected is not None and marker[0] != expected):
                self.marker_errors += 1
        if markers[0] is not None:
            self.mfas = markers[0][0]

        # BIP of the previous lane frame, marker word excluded from this frame's fold
        if self.frames > 0:
            for lane, marker in enumerate(markers):
                previous = self.running_bip[lane] ^ words[lane]
                folded = lf.bip8([previous])
                if marker is not None and marker[2] != folded:
                    self.bip_errors[lane] += 1
        self.running_bip = list(words)

        # Cm captured in the previous frame applies from here
        if self.frames > 0:
            self.current = list(self.next)
        self.frames += 1

    def capture_cm(self, k, words):
        for lane in range(lf.LANES):
            for field, value in enumerate(lf.overhead_fields(words[lane])):
                ts = 32 * k + 4 * lane + field
                if ts >= lf.TS_COUNT:
                    continue
                cm, ok = lf.parse_cm_field(value)
                if ok:
                    self.next[ts] = cm
                else:
                    self.cm_errors += 1

    def payload(self, payload, words):
        for lane in range(lf.LANES):
            chunk = 8 * payload + lane
            ts = lf.CHUNK_TS[chunk]
            if ts < 0 or self.ts_map[ts] is None:
                continue
            if lf.gmp_is_data(ts, lf.CHUNK_INDEX[chunk], self.current[ts]):
                self.clients[self.ts_map[ts]].push(words[lane])

    def blocks(self, client):
        return self.clients[client].blocks
