#!/usr/bin/env python3
# =============================================================================
# muskrat_tf_model.py : Muskrat-TF reference model
# =============================================================================

import sys

# =============================================================================
# Constants and field helpers
# =============================================================================

LAYERS       = 4
LANES        = 16
FIT_TERMS    = 17
EXTRAP_TERMS = 12
BUFFER_SIZE  = 8
LEGAL_KEEP   = {0x03: 1, 0x0F: 2, 0x3F: 3, 0xFF: 4}

REG_CTRL          = 0x000
REG_STATUS        = 0x004
REG_WINDOW0       = 0x008
REG_DUP_THRESHOLD = 0x018
REG_CONST_ADDR    = 0x01C
REG_CONST_DATA_LO = 0x020
REG_CONST_DATA_HI = 0x024
REG_EVENT_COUNT   = 0x040
REG_TRACK_COUNT   = 0x044
REG_DUPLICATE     = 0x048
REG_MISSING       = 0x04C
REG_PARITY        = 0x050
REG_LOADER_ERROR  = 0x054


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate18(value):
    return max(-131072, min(131071, value))


# =============================================================================
# Register state
# =============================================================================

class Registers:
    """skip_marked is CTRL.SKIP_MARKED of the ECO revision, always clear in the base."""

    def __init__(self):
        self.window = [0xFFF] * LAYERS
        self.dup_threshold = 6
        self.skip_marked = False

    def copy(self):
        other = Registers()
        other.window = list(self.window)
        other.dup_threshold = self.dup_threshold
        other.skip_marked = self.skip_marked
        return other


# =============================================================================
# Constant memories
# =============================================================================

class ConstantMemory:
    """Macros 0 to 7 hold fit constants, 8 and 9 extrapolation constants."""

    def __init__(self):
        self.macro = [[None] * 2048 for _ in range(10)]

    def copy(self):
        other = ConstantMemory()
        other.macro = [list(words) for words in self.macro]
        return other

    def read(self, macro, word):
        value = self.macro[macro][word % 2048]
        if value is None:
            raise ValueError("constant macro %d word %d read before it was written" % (macro, word))
        return value

    def extrapolation(self, sector):
        constants = [[0] * EXTRAP_TERMS for _ in range(5)]
        for term in range(EXTRAP_TERMS):
            low = self.read(8, 12 * sector + term)
            high = self.read(9, 12 * sector + term)
            constants[0][term] = signed(field(low, 0, 13), 13)
            constants[1][term] = signed(field(low, 13, 13), 13)
            constants[2][term] = signed(field(low, 26, 13), 13)
            constants[3][term] = signed(field(high, 0, 13), 13)
            constants[4][term] = signed(field(high, 13, 13), 13)
        return constants

    def fit(self, sector):
        constants = [[0] * FIT_TERMS for _ in range(LANES)]
        parity_error = False
        for macro in range(8):
            for term in range(FIT_TERMS):
                word = self.read(macro, 17 * sector + term)
                constants[2 * macro][term] = signed(field(word, 0, 18), 18)
                constants[2 * macro + 1][term] = signed(field(word, 18, 18), 18)
                if not parity_good(word):
                    parity_error = True
        return constants, parity_error


def parity_bits(data36):
    bits = 0
    for group in range(3):
        if bin(field(data36, 12 * group, 12)).count("1") & 1:
            bits |= 1 << group
    return bits


def parity_good(word39):
    return parity_bits(field(word39, 0, 36)) == field(word39, 36, 3)


def fit_word(low_lane, high_lane):
    data = (low_lane & 0x3FFFF) | ((high_lane & 0x3FFFF) << 18)
    return data | (parity_bits(data) << 36)


def extrap_word(first, second, third=0):
    return (first & 0x1FFF) | ((second & 0x1FFF) << 13) | ((third & 0x1FFF) << 26)


# =============================================================================
# Word layouts
# =============================================================================

def track_fields(data):
    return {
        "sector": field(data, 0, 7),
        "x": [field(data, 7 + 12 * i, 12) for i in range(11)],
        "id": [field(data, 139 + 14 * j, 14) for j in range(8)],
        "tag": field(data, 251, 5),
    }


def track_data(sector, x, ids, tag):
    data = sector & 0x7F
    for i in range(11):
        data |= (x[i] & 0xFFF) << (7 + 12 * i)
    for j in range(8):
        data |= (ids[j] & 0x3FFF) << (139 + 14 * j)
    return data | ((tag & 0x1F) << 251)


def hit_user(slot, tag, empty=False):
    return (slot & 0x1F) | (int(empty) << 5) | ((tag & 0x1F) << 6)


def output_word(result):
    word = 0
    for k in range(5):
        word |= (result["p"][k] & 0x3FFFF) << (18 * k)
    word |= (result["chi2"] & 0x3FFFF) << 90
    word |= (result["sector"] & 0x7F) << 108
    word |= (result["tag"] & 0x1F) << 115
    word |= (result["index"] & 0xFF) << 120
    for layer in range(LAYERS):
        word |= (result["hit"][layer] & 0x1FF) << (128 + 9 * layer)
    word |= (result["missing"] & 0xF) << 164
    word |= int(result["parity"]) << 168
    return word


def empty_word(tag):
    return (tag & 0x1F) << 115


# =============================================================================
# Extrapolation
# =============================================================================

def extrapolate(memory, sector, x):
    constants = memory.extrapolation(sector)
    g = []
    for lane in range(5):
        total = sum(constants[lane][i] * x[i] for i in range(11)) + constants[lane][11] * 2048
        g.append(total >> 8)
    return g


def predictions(g):
    """Per layer: (found, slot, prediction); also the pixel eta prediction."""
    layers = []
    if 0 <= g[0] < 16384 and 0 <= g[1] < 32768:
        layers.append((True, 4 * (g[1] >> 12) + (g[0] >> 12), g[0] & 4095))
    else:
        layers.append((False, 0, 0))
    for lane in range(2, 5):
        if 0 <= g[lane] < 131072:
            layers.append((True, g[lane] >> 12, g[lane] & 4095))
        else:
            layers.append((False, 0, 0))
    return layers, g[1] & 4095


# =============================================================================
# Hit loading
# =============================================================================

class HitEvent:
    def __init__(self, tag, empty=False):
        self.tag = tag
        self.empty = empty
        self.truncated = False
        self.errors = 0
        self.slots = [dict() for _ in range(LAYERS)]
        self.partial = [set() for _ in range(LAYERS)]
        self.current = [None] * LAYERS

    def hit_count(self, layer, slot):
        return sum(len(word) for word in self.slots[layer].get(slot, []))

    def load(self, beat):
        keep = beat["keep"]
        if keep not in LEGAL_KEEP:
            self.errors += 1
            return False
        count = LEGAL_KEEP[keep]
        layer = beat["dest"]
        slot = field(beat["user"], 0, 5)
        words = self.slots[layer].get(slot)
        if words is not None:
            if self.hit_count(layer, slot) >= 16 or self.current[layer] != slot or slot in self.partial[layer]:
                self.errors += 1
                return False
        hits = [field(beat["data"], 16 * k, 16) for k in range(count)]
        self.slots[layer].setdefault(slot, []).append(hits)
        if count < 4:
            self.partial[layer].add(slot)
        self.current[layer] = slot
        return True

    def slot_words(self, layer, slot):
        return self.slots[layer].get(slot, [])


def split_hit_stream(beats, discard_first=False):
    """Turns hit beats into hit events, applying the drop and truncation rules."""
    events = []
    current = None
    discarding = discard_first
    discard_tag = None
    for beat in beats:
        tag = field(beat["user"], 6, 5)
        empty = bool(field(beat["user"], 5, 1))
        if discarding:
            if discard_tag is None:
                discard_tag = tag
            if tag == discard_tag:
                if beat["last"] or empty:
                    discarding = False
                continue
            discarding = False
        if current is not None and tag != current.tag:
            current.truncated = True
            events.append(current)
            current = None
        if empty:
            if current is None:
                events.append(HitEvent(tag, empty=True))
            else:
                events.append(current)
                current = None
            continue
        if current is None:
            current = HitEvent(tag)
        current.load(beat)
        if beat["last"]:
            events.append(current)
            current = None
    return events, current


# =============================================================================
# Track stream
# =============================================================================

class TrackEvent:
    def __init__(self, tag, empty=False):
        self.tag = tag
        self.empty = empty
        self.truncated = False
        self.tracks = []


def split_track_stream(beats, discard_first=False):
    events = []
    current = None
    discarding = discard_first
    discard_tag = None
    for beat in beats:
        tag = field(beat["data"], 251, 5)
        if discarding:
            if discard_tag is None:
                discard_tag = tag
            if tag == discard_tag:
                if beat["last"] or beat["user"]:
                    discarding = False
                continue
            discarding = False
        if current is not None and tag != current.tag:
            current.truncated = True
            events.append(current)
            current = None
        if beat["user"]:
            if current is None:
                events.append(TrackEvent(tag, empty=True))
            else:
                events.append(current)
                current = None
            continue
        if current is None:
            current = TrackEvent(tag)
        current.tracks.append(track_fields(beat["data"]))
        if beat["last"]:
            events.append(current)
            current = None
    return events, current


# =============================================================================
# Hit search
# =============================================================================

def search(words, prediction, skip_marked=False):
    """Returns (distance, coordinate, hit word, word index, position) of the nearest hit, or None.

    With skip_marked, hits with bit 15 set are not chosen but still end the scan."""
    if not words:
        return None
    best = None
    for index, word in enumerate(words):
        for position, hit in enumerate(word):
            if skip_marked and hit & 0x8000:
                continue
            coordinate = hit & 0xFFF
            distance = abs(coordinate - prediction)
            if best is None or distance < best[0] or (distance == best[0] and coordinate < best[1]):
                best = (distance, coordinate, hit, index, position)
        if (word[-1] & 0xFFF) >= prediction or index == len(words) - 1:
            break
    return best


# =============================================================================
# Track processing
# =============================================================================

def process_track(track, index, tag, hits, memory, registers):
    sector = track["sector"]
    x = track["x"]
    layers, eta_prediction = predictions(extrapolate(memory, sector, x))
    missing = 0
    hit_ids = [0] * LAYERS
    chosen = [None] * LAYERS
    for layer, (found, slot, prediction) in enumerate(layers):
        nearest = search(hits.slot_words(layer, slot), prediction, registers.skip_marked) if found else None
        if nearest is None or nearest[0] > registers.window[layer]:
            missing |= 1 << layer
            continue
        _, coordinate, hit, word, position = nearest
        chosen[layer] = (coordinate, hit, prediction)
        hit_ids[layer] = (slot << 4) | (word << 2) | position
    residual = [0] * 5
    if missing == 0:
        residual[0] = chosen[0][0] - chosen[0][2]
        residual[1] = (512 * field(chosen[0][1], 12, 3) + 256) - eta_prediction
        for strip in range(3):
            residual[2 + strip] = chosen[1 + strip][0] - chosen[1 + strip][2]
    constants, parity_error = memory.fit(sector)
    terms = list(x) + residual + [2048]
    q = [saturate18(sum(constants[k][t] * terms[t] for t in range(FIT_TERMS)) >> 12) for k in range(LANES)]
    chi2 = min(262143, sum(q[k] * q[k] for k in range(5, LANES)) >> 16)
    hit_ids_out = [hit_ids[layer] if not (missing >> layer) & 1 else 0 for layer in range(LAYERS)]
    return {
        "p": q[:5], "chi2": chi2, "sector": sector, "tag": tag, "index": index,
        "hit": hit_ids_out, "missing": missing, "parity": parity_error,
        "ids": list(track["id"]) + hit_ids_out, "residual": residual, "layers": layers,
    }


def shared_hits(first, second):
    return sum(1 for a, b in zip(first["ids"], second["ids"]) if a == b)


def remove_duplicates(results, threshold, log=None):
    buffer = []
    out = []
    removed = 0
    for result in results:
        if result["missing"]:
            out.append(result)
            continue
        matches = [entry for entry in buffer if shared_hits(entry, result) >= threshold]
        if not matches:
            if len(buffer) == BUFFER_SIZE:
                leaving = buffer.pop(0)
                out.append(leaving)
                if log is not None:
                    log.append(("evict", leaving["index"]))
            buffer.append(result)
            if log is not None:
                log.append(("store", result["index"]))
        elif any(entry["chi2"] <= result["chi2"] for entry in matches):
            removed += 1
            if log is not None:
                log.append(("drop", result["index"]))
        else:
            for entry in matches:
                buffer.remove(entry)
                removed += 1
            buffer.append(result)
            if log is not None:
                log.append(("replace", result["index"], [entry["index"] for entry in matches]))
    out.extend(buffer)
    return out, removed


def process_event(track_event, hit_event, memory, registers, log=None):
    results = [process_track(track, index, track_event.tag, hit_event, memory, registers)
               for index, track in enumerate(track_event.tracks)]
    kept, removed = remove_duplicates(results, registers.dup_threshold, log)
    return kept, removed


# =============================================================================
# Event pairing and counters
# =============================================================================

class Counters:
    NAMES = ("events", "tracks", "duplicates", "missing", "parity", "loader_errors")

    def __init__(self):
        self.values = dict.fromkeys(self.NAMES, 0)

    def add(self, other):
        for name in self.NAMES:
            self.values[name] += other.values[name]

    def __getitem__(self, name):
        return self.values[name]


def pair_events(track_events, hit_events):
    """Yields (track event, hit event) pairs in processing order, per the tag rules."""
    hits = [event for event in hit_events if not event.truncated]
    pairs = []
    track_index = 0
    hit_index = 0
    while track_index < len(track_events) and hit_index < len(hits):
        track_tag = track_events[track_index].tag
        hit_tag = hits[hit_index].tag
        if track_tag == hit_tag:
            pairs.append((track_events[track_index], hits[hit_index]))
            track_index += 1
            hit_index += 1
        elif 1 <= (hit_tag - track_tag) % 32 <= 15:
            track_index += 1
        else:
            hit_index += 1
    return pairs, track_events[track_index:], hits[hit_index:]


def run(track_beats, hit_beats, memory, registers, discard_first=False, log=None):
    """Expected output events for one stretch of traffic: a list of (tag, [words]), and counters.

    Every event of the stretch must be complete and paired, so that nothing is left waiting."""
    track_events, open_track = split_track_stream(track_beats, discard_first)
    hit_events, open_hits = split_hit_stream(hit_beats, discard_first)
    if open_track is not None or open_hits is not None:
        raise ValueError("stream ends inside an event")
    counters = Counters()
    for event in hit_events:
        counters.values["loader_errors"] += event.errors + int(event.truncated)
    pairs, left_tracks, left_hits = pair_events(track_events, hit_events)
    if left_tracks:
        raise ValueError("track events left unpaired: tags %s" % [event.tag for event in left_tracks])
    expected = []
    for track_event, hit_event in pairs:
        kept, removed = process_event(track_event, hit_event, memory, registers, log)
        expected.append((track_event.tag, [output_word(result) for result in kept], kept))
        counters.values["events"] += 1
        counters.values["tracks"] += len(kept)
        counters.values["duplicates"] += removed
        counters.values["missing"] += sum(1 for result in kept if result["missing"])
        counters.values["parity"] += sum(1 for result in kept if result["parity"])
    return expected, counters, left_hits


# =============================================================================
# Self test on hand-worked cases
# =============================================================================

def _simple_memory(sector):
    """Extrapolation g0 = 4 x0 + x1, g1 = 8 x2 + x3, g2..g4 = 8 x(2l) + x(2l+1); fit lane k returns term k."""
    memory = ConstantMemory()
    e = [[0] * 12 for _ in range(5)]
    e[0][0], e[0][1] = 1024, 256
    e[1][2], e[1][3] = 2048, 256
    e[2][4], e[2][5] = 2048, 256
    e[3][6], e[3][7] = 2048, 256
    e[4][8], e[4][9] = 2048, 256
    for t in range(12):
        memory.macro[8][12 * sector + t] = extrap_word(e[0][t], e[1][t], e[2][t])
        memory.macro[9][12 * sector + t] = extrap_word(e[3][t], e[4][t])
    for m in range(8):
        for t in range(17):
            lanes = []
            for k in (2 * m, 2 * m + 1):
                lanes.append(4096 if t == k else 0)
            memory.macro[m][17 * sector + t] = fit_word(*lanes)
    return memory


def _hit_beat(layer, slot, tag, hits, last=False):
    data = 0
    for k, hit in enumerate(hits):
        data |= hit << (16 * k)
    keep = {1: 0x03, 2: 0x0F, 3: 0x3F, 4: 0xFF}[len(hits)]
    return {"data": data, "keep": keep, "dest": layer, "user": hit_user(slot, tag), "last": int(last)}


def self_test():
    # field helpers and parity
    assert signed(0x1FFF, 13) == -1 and signed(0x0FFF, 13) == 4095
    assert saturate18(200000) == 131071 and saturate18(-200000) == -131072
    assert (-5) >> 1 == -3
    word = fit_word(1, 0)
    assert parity_good(word) and field(word, 36, 3) == 1
    assert not parity_good(word ^ (1 << 37))

    # word layouts against the bit ranges of the port tables
    data = track_data(119, [0] * 10 + [0xABC], [0x1234] + [0] * 6 + [0x2BCD], 0x1F)
    assert field(data, 127, 12) == 0xABC and field(data, 139, 14) == 0x1234
    assert field(data, 237, 14) == 0x2BCD and data >> 251 == 0x1F and field(data, 0, 7) == 119
    result = {"p": [-1, 0, 0, 0, 5], "chi2": 262143, "sector": 3, "tag": 9, "index": 200,
              "hit": [0, 0, 0, 0x1FF], "missing": 0b1010, "parity": True}
    word = output_word(result)
    assert field(word, 0, 18) == 0x3FFFF and field(word, 72, 18) == 5 and field(word, 90, 18) == 262143
    assert field(word, 108, 7) == 3 and field(word, 115, 5) == 9 and field(word, 120, 8) == 200
    assert field(word, 155, 9) == 0x1FF and field(word, 164, 4) == 0b1010 and field(word, 168, 1) == 1
    assert word >> 169 == 0 and empty_word(9) == 9 << 115
    assert hit_user(31, 17, empty=True) == 31 | (1 << 5) | (17 << 6)

    # R8 case A in the base revision: marked hits take part, 34 is nearest
    words = [[10, 20, 30 | 0x8000, 34 | 0x8000], [60, 70]]
    best = search(words, 35)
    assert best[1] == 34 and (best[3], best[4]) == (0, 3)
    # R8 case B: the scan stops on word 0, so 460 is chosen although 470 follows
    words = [[300, 310, 320, 460 | 0x8000], [470, 480]]
    best = search(words, 450)
    assert best[1] == 460 and best[3] == 0
    # the same cases in the ECO revision: the nearest unmarked hit among the words read
    best = search([[10, 20, 30 | 0x8000, 34 | 0x8000], [60, 70]], 35, skip_marked=True)
    assert best[1] == 20 and (best[3], best[4]) == (0, 1)
    best = search([[300, 310, 320, 460 | 0x8000], [470, 480]], 450, skip_marked=True)
    assert best[1] == 320 and (best[3], best[4]) == (0, 2)
    # every hit marked leaves nothing to choose, and a marked hit of a later word is passed over
    assert search([[100 | 0x8000, 200 | 0x8000]], 150, skip_marked=True) is None
    best = search([[10, 20, 30, 40], [1000 | 0x8000, 1200]], 1000, skip_marked=True)
    assert best[1] == 1200 and (best[3], best[4]) == (1, 1)
    # stop rule: word 0 ends below the prediction, so word 1 is read and its 455 wins
    assert search([[100, 200, 300, 400], [455, 900]], 450)[1] == 455
    # the last word stops the scan even when all hits are below the prediction
    assert search([[100, 200]], 4000)[1] == 200

    # R12 ties: equal distance, the lower coordinate wins
    assert search([[90, 110]], 100)[1] == 90
    assert search([[110], ], 100)[1] == 110
    # same coordinate twice: the first read wins, across a word boundary too
    best = search([[10, 20, 30, 100], [100, 200]], 101)
    assert (best[1], best[3], best[4]) == (100, 0, 3)

    # loader drop rules
    event = HitEvent(3)
    assert event.load(_hit_beat(1, 5, 3, [1, 2, 3, 4]))
    assert event.load(_hit_beat(1, 6, 3, [7]))
    assert not event.load(_hit_beat(1, 5, 3, [8]))            # slot revisited
    assert not event.load(_hit_beat(1, 6, 3, [9]))            # after a partial beat
    assert not event.load({"data": 0, "keep": 0x07, "dest": 1, "user": hit_user(7, 3), "last": 0})
    for _ in range(4):
        assert event.load(_hit_beat(2, 9, 3, [1, 2, 3, 4]))
    assert not event.load(_hit_beat(2, 9, 3, [5, 6, 7, 8]))   # a fifth beat
    assert event.errors == 4 and event.hit_count(2, 9) == 16 and event.hit_count(1, 6) == 1

    # pairing: hit ahead by 1 to 15 discards the track event, behind by 1 to 16 the hit event
    tracks = [TrackEvent(t) for t in (4, 8)]
    hits = [HitEvent(t) for t in (6, 8)]
    pairs, _, _ = pair_events(tracks, hits)
    assert [(a.tag, b.tag) for a, b in pairs] == [(8, 8)]
    tracks = [TrackEvent(t) for t in (20, 21)]
    hits = [HitEvent(t) for t in (4, 21)]                      # (20 - 4) mod 32 = 16
    pairs, _, _ = pair_events(tracks, hits)
    assert [(a.tag, b.tag) for a, b in pairs] == [(21, 21)]
    tracks = [TrackEvent(t) for t in (4, 21)]
    hits = [HitEvent(t) for t in (19, 20, 21)]                 # (19 - 4) mod 32 = 15
    pairs, _, _ = pair_events(tracks, hits)
    assert [(a.tag, b.tag) for a, b in pairs] == [(21, 21)]

    # one track worked by hand: predictions 4*100+50 = 450 (slot 0), 8*600+10 = 4810 (eta slot 1)
    sector = 7
    memory = _simple_memory(sector)
    x = [100, 50, 600, 10, 1, 5, 2, 7, 3, 9, 11]
    layers, eta = predictions(extrapolate(memory, sector, x))
    assert layers[0] == (True, 4, 450) and eta == 4810 - 4096
    assert layers[1] == (True, 0, 13) and layers[2] == (True, 0, 23) and layers[3] == (True, 0, 33)
    hits = HitEvent(1)
    hits.load(_hit_beat(0, 4, 1, [440 | (3 << 12), 470]))
    hits.load(_hit_beat(1, 0, 1, [10, 16]))
    hits.load(_hit_beat(2, 0, 1, [23]))
    hits.load(_hit_beat(3, 0, 1, [30, 36]))
    registers = Registers()
    result = process_track({"sector": sector, "x": x, "id": [0] * 8}, 0, 1, hits, memory, registers)
    # pixel: 440 (10) beats 470 (20); strip 1: 10 and 16 are 3 away, lower wins; strip 3: 30 ties 36, 30 wins
    assert result["missing"] == 0
    assert result["hit"] == [(4 << 4) | 0, 0, 0, 0]
    assert result["residual"] == [-10, 512 * 3 + 256 - 714, -3, 0, -3]
    # lane k reads term k with weight 4096, so q equals the term
    assert result["p"] == x[:5]
    q = x[5:11] + [-10, 512 * 3 + 256 - 714, -3, 0, -3]
    assert result["chi2"] == sum(v * v for v in q) >> 16

    # window: distance equal to the window is found, one more is missing
    registers.window = [10, 4095, 4095, 4095]
    assert process_track({"sector": sector, "x": x, "id": [0] * 8}, 0, 1, hits, memory, registers)["missing"] == 0
    registers.window = [9, 4095, 4095, 2]
    result = process_track({"sector": sector, "x": x, "id": [0] * 8}, 0, 1, hits, memory, registers)
    assert result["missing"] == 0b1001 and result["residual"] == [0] * 5 and result["hit"] == [0, 0, 0, 0]

    # duplicate sequence: I replaces A and is newest, J evicts B, K loses against I
    def entry(name, ids, chi2):
        return {"index": name, "ids": ids, "chi2": chi2, "missing": 0}
    base = [[100 * n + layer for layer in range(12)] for n in range(12)]
    sequence = [entry(n, base[n], 50) for n in range(8)]
    sequence.append(entry(8, base[0], 40))                     # I matches only A
    sequence.append(entry(9, base[9], 50))                     # J matches nothing
    sequence.append(entry(10, base[0], 45))                    # K matches only I, higher chi2
    log = []
    out, removed = remove_duplicates(sequence, 6, log)
    assert removed == 2
    assert sorted(result["index"] for result in out) == [1, 2, 3, 4, 5, 6, 7, 8, 9]
    assert ("evict", 1) in log and ("drop", 10) in log
    # several matching entries are all replaced; an equal chi2 removes the new track
    sequence = [entry(0, base[0], 50), entry(1, base[0][:6] + base[1][6:], 60), entry(2, base[0], 30)]
    out, removed = remove_duplicates(sequence, 6)
    assert [r["index"] for r in out] == [2] and removed == 2
    out, removed = remove_duplicates([entry(0, base[0], 50), entry(1, base[0], 50)], 6)
    assert [r["index"] for r in out] == [0] and removed == 1

    # streams: truncation and discard after reset
    beats = [{"data": track_data(1, [0] * 11, [0] * 8, 5), "user": 0, "last": 0},
             {"data": track_data(1, [0] * 11, [0] * 8, 6), "user": 0, "last": 1}]
    events, _ = split_track_stream(beats)
    assert [(e.tag, e.truncated, len(e.tracks)) for e in events] == [(5, True, 1), (6, False, 1)]
    events, _ = split_track_stream(beats, discard_first=True)
    assert [(e.tag, len(e.tracks)) for e in events] == [(6, 1)]
    beats = [_hit_beat(0, 1, 9, [5]), _hit_beat(0, 2, 10, [6], last=True)]
    events, _ = split_hit_stream(beats)
    assert [(e.tag, e.truncated) for e in events] == [(9, True), (10, False)]
    print("model self test passed")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] != "--self-test":
        sys.exit("usage: muskrat_tf_model.py [--self-test]")
    self_test()
