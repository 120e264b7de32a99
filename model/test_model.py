# ============================================================================
# test_model.py  Tests of the line format, demapper and cycle model
# ============================================================================

import random

import pytest

import cycle_model as cm
import demapper as dm
import line_format as lf

# ============================================================================
# Helpers
# ============================================================================

def build(ts_map, frames, spread=False, override=None, seed=0):
    clients = sorted({client for client in ts_map if client is not None})
    sources = {client: lf.ethernet_blocks(seed + client) for client in clients}
    mapper = lf.GmpMapper(ts_map, sources, spread=spread, cm_override=override)
    builder = lf.FrameBuilder(mapper, mfas=0xFE)
    return mapper, [builder.next_frame() for _ in range(frames)]


def demap(ts_map, frames, spread=False):
    demapper = dm.Demapper(ts_map, spread=spread)
    for rows in frames:
        demapper.frame(rows)
    return demapper


def matches(sent, received):
    """Offsets at which received is a contiguous run of sent."""
    return [offset for offset in range(len(sent) - len(received) + 1)
            if sent[offset:offset + len(received)] == received]


MAPS = {
    "single":     [0] * lf.TS_COUNT,
    "blocks":     [ts // 10 for ts in range(lf.TS_COUNT)],
    "interleave": [ts % 8 for ts in range(lf.TS_COUNT)],
    "oneslot":    cm.calendar_one_slot()[1],
    "sparse":     cm.calendar_random(3)[1],
    "case":       lf.case_map(),
}

# ============================================================================
# Line format
# ============================================================================

def test_chunk_map_counts():
    per_ts = [0] * lf.TS_COUNT
    stuff = 0
    for chunk in range(lf.CHUNKS):
        if lf.CHUNK_TS[chunk] < 0:
            stuff += 1
        else:
            per_ts[lf.CHUNK_TS[chunk]] += 1
    assert stuff == 16
    assert per_ts == [lf.TS_CHUNKS] * lf.TS_COUNT


@pytest.mark.parametrize("start", [0, 1, 37, 94])
def test_gmp_rule_gives_exactly_cm_data_chunks(start):
    for cm_value in range(lf.TS_CHUNKS + 1):
        mask = lf.gmp_data_mask(cm_value, start)
        assert sum(mask) == cm_value

        # Accumulator form
        accumulator = start
        for index in range(lf.TS_CHUNKS):
            accumulator += cm_value
            data = accumulator >= lf.TS_CHUNKS
            if data:
                accumulator -= lf.TS_CHUNKS
            assert data == mask[index]


def test_cm_sigma_delta_average():
    counts = lf.cm_sigma_delta(lf.CM_NOMINAL, 1000, 0.25)
    assert set(counts) == {93, 94}
    assert abs(sum(counts) / 1000 - lf.CM_NOMINAL) < 0.002


def test_cm_field_check():
    for cm_value in range(lf.TS_CHUNKS + 1):
        assert lf.parse_cm_field(lf.cm_field(cm_value)) == (cm_value, True)
    assert not lf.parse_cm_field(lf.cm_field(60) ^ 0x0100)[1]
    assert not lf.parse_cm_field(lf.cm_field(96))[1]


def test_marker_fields():
    word = lf.marker_word(0xA5, 6, 0x3C)
    assert word == 0xF6F62828A5063C00
    assert lf.parse_marker(word) == (0xA5, 6, 0x3C)
    assert lf.parse_marker(word ^ (1 << 40)) is None

# ============================================================================
# BIP-8
# ============================================================================

def test_bip_clean_frames():
    _, frames = build(MAPS["interleave"], 3)
    demapper = demap(MAPS["interleave"], frames)
    assert demapper.bip_errors == [0] * lf.LANES
    assert demapper.marker_errors == 0
    assert demapper.cm_errors == 0


def test_bip_error_on_one_lane():
    _, frames = build(MAPS["interleave"], 3)
    frames[1][500][3] ^= 1 << 17
    demapper = demap(MAPS["interleave"], frames)
    assert demapper.bip_errors == [0, 0, 0, 1, 0, 0, 0, 0]


def test_bip_value():
    words = [0x0102030405060708, 0x1000000000000000]
    assert lf.bip8(words) == 0x01 ^ 0x02 ^ 0x03 ^ 0x04 ^ 0x05 ^ 0x06 ^ 0x07 ^ 0x08 ^ 0x10

# ============================================================================
# Reference demapper against the mapper
# ============================================================================

@pytest.mark.parametrize("spread", [False, True])
@pytest.mark.parametrize("name", sorted(MAPS))
def test_demapper_recovers_client_streams(name, spread):
    ts_map = MAPS[name]
    mapper, frames = build(ts_map, 3, spread=spread, seed=len(name))
    demapper = demap(ts_map, frames, spread=spread)
    for client in sorted({c for c in ts_map if c is not None}):
        received = demapper.blocks(client)
        sent = mapper.sent[client]
        # Two decoded frames less the hunt (at most 65 slips) and the 64 blocks of lock
        floor = 180 * ts_map.count(client) - 140
        assert len(received) >= floor, "client {} delivered {} blocks".format(client, len(received))
        assert len(matches(sent, received)) == 1, "client {} stream differs".format(client)


def test_demapper_discards_first_frame():
    ts_map = MAPS["single"]
    mapper, frames = build(ts_map, 1)
    demapper = demap(ts_map, frames)
    assert demapper.blocks(0) == []


def test_cm_error_keeps_previous_value():
    ts_map = MAPS["interleave"]
    override = {(frame, ts): 94 for frame in range(4) for ts in range(lf.TS_COUNT)}
    mapper, frames = build(ts_map, 3, override=override)
    k, lane, field = lf.cm_position(21)
    frames[1][lf.CM_ROWS[k]][lane] ^= 1 << (48 - 16 * field)
    demapper = demap(ts_map, frames)
    assert demapper.cm_errors == 1
    for client in range(8):
        assert len(matches(mapper.sent[client], demapper.blocks(client))) == 1


def test_block_lock_after_slip():
    extractor = dm.BlockExtractor()
    rng = random.Random(5)
    blocks = [(lf.SYNC_DATA << 64) | rng.getrandbits(64) for _ in range(300)]
    stream = 0
    for block in blocks:
        stream = (stream << 66) | block
    bits = 66 * len(blocks) - 23
    stream &= (1 << bits) - 1
    bits -= bits % 64
    stream >>= (66 * len(blocks) - 23) - bits
    for offset in range(bits - 64, -1, -64):
        extractor.push((stream >> offset) & lf.WORD_MASK)
    assert extractor.locked
    assert len(matches(blocks, extractor.blocks)) == 1

# ============================================================================
# Testbench case file
# ============================================================================

def test_case_file_matches_model():
    assert lf.case_path().read_text() == lf.frame_case_text()


def test_case_file_decodes():
    ts_map = lf.case_map()
    text = lf.frame_case_text()
    rows = {}
    expected = {}
    cm_now = [0] * lf.TS_COUNT
    for line in text.splitlines()[1:]:
        fields = line.split()
        if fields[0] == "T":
            cm_now[int(fields[1], 16)] = int(fields[3], 16)
        elif fields[0] == "W":
            rows[int(fields[1], 16)] = [int(word, 16) for word in fields[2:]]
        elif fields[0] == "B":
            expected.setdefault(int(fields[1], 16), []).append(int(fields[3], 16))

    # Decode by the data rule alone, the blocks start on a chunk boundary
    streams = {client: [0, 0] for client in expected}
    for row in range(1, lf.CASE_PAYLOAD_ROWS + 1):
        payload = lf.PAYLOAD_INDEX[row]
        for lane in range(lf.LANES):
            chunk = 8 * payload + lane
            ts = lf.CHUNK_TS[chunk]
            if ts < 0 or ts_map[ts] is None:
                continue
            if lf.gmp_is_data(lf.CHUNK_INDEX[chunk], cm_now[ts]):
                stream = streams[ts_map[ts]]
                stream[0] = (stream[0] << 64) | rows[row][lane]
                stream[1] += 64
    for client, blocks in expected.items():
        value, bits = streams[client]
        decoded = [(value >> (bits - 66 * (index + 1))) & lf.BLOCK_MASK for index in range(len(blocks))]
        assert decoded == blocks

# ============================================================================
# Cycle model
# ============================================================================

CYCLE_FRAMES = 12


@pytest.fixture(scope="module")
def cycle_results():
    results = {}
    for name in cm.CALENDARS:
        for ppm in cm.RATES:
            for spread in (False, True):
                config = cm.Config(frames=CYCLE_FRAMES, ppm=ppm, gmp_spread=spread)
                results[(name, ppm, spread)] = cm.run_case(name, config)
    return results


@pytest.mark.parametrize("spread", [False, True], ids=["g709_stuff", "spread_stuff"])
@pytest.mark.parametrize("ppm", cm.RATES)
@pytest.mark.parametrize("name", list(cm.CALENDARS))
def test_deskew_read_to_bank_write_within_12_cycles(cycle_results, name, ppm, spread):
    result = cycle_results[(name, ppm, spread)]
    assert result["max_latency"] <= 12


@pytest.mark.parametrize("spread", [False, True], ids=["g709_stuff", "spread_stuff"])
@pytest.mark.parametrize("ppm", cm.RATES)
@pytest.mark.parametrize("name", list(cm.CALENDARS))
def test_no_block_lost(cycle_results, name, ppm, spread):
    result = cycle_results[(name, ppm, spread)]
    assert result["underflow"] == 0
    assert result["overflow"] == 0
    assert result["deskew_overflow"] is None


def test_static_table_stalls_interleaved_calendar():
    config = cm.Config(frames=4, scheme="static", pacing="bank", start="aligned",
                       remainders="equal", cm_phase="equal")
    result = cm.run_case("interleave", config)
    assert result["deskew_overflow"] is not None
    assert result["rows_issued"] < 2 * lf.ROWS


def test_permutation_keeps_issuing_interleaved_calendar():
    config = cm.Config(frames=4, start="aligned", remainders="equal", cm_phase="equal")
    result = cm.run_case("interleave", config)
    assert result["rows_issued"] > 3 * lf.ROWS
