# ============================================================================
# rtp_model.py : event-level reference model of Himlung-RTP
# ============================================================================

from solver import solve

TRACKS_PER_EVENT = 32
PARTITIONS = 4
BINS = 32
COUNT_LIMIT = 65535
SIGNAL_LIMIT = 262143

SEED_TRACK = 0
SEED_EMPTY = 1

HIT_EOE = 1 << 63
EMPTY_MARKER = SEED_EMPTY << 62
EMPTY_RESULT = (1 << 31) | (1 << 30)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def pack_config(mirror_cx, mirror_cy, mirror_scale, peak_threshold, sideband_distance):
    assert 0 <= mirror_cx < 1 << 15 and 0 <= mirror_cy < 1 << 15
    assert 0 <= mirror_scale < 1 << 15
    assert 0 <= peak_threshold < 1 << 16 and 0 <= sideband_distance < 4
    return (mirror_cx
            | mirror_cy << 15
            | mirror_scale << 30
            | peak_threshold << 45
            | sideband_distance << 61)


def unpack_config(word):
    return {
        "mirror_cx": field(word, 0, 15),
        "mirror_cy": field(word, 15, 15),
        "mirror_scale": field(word, 30, 15),
        "peak_threshold": field(word, 45, 16),
        "sideband_distance": field(word, 61, 2),
    }


def pack_track(track, last):
    """Three seed words of one track record."""
    x_min, x_max, y_min, y_max = track["box"]
    for edge in track["box"]:
        assert 0 <= edge < 1 << 15
    word0 = (x_min
             | x_max << 15
             | y_min << 30
             | y_max << 45
             | int(last) << 61
             | SEED_TRACK << 62)
    word1 = ((track["ex"] & 0xFFFF)
             | (track["ey"] & 0xFFFF) << 16
             | (track["ux"] & 0xFFFF) << 32
             | (track["uy"] & 0xFFFF) << 48)
    assert 0 <= track["scale"] < 1 << 16
    word2 = (track["offset"] & 0xFFFF) | track["scale"] << 16
    return [word0, word1, word2]


def pack_event(tracks):
    """Seed words of one event; no tracks gives the empty-event marker."""
    if not tracks:
        return [EMPTY_MARKER]
    words = []
    for i, track in enumerate(tracks):
        words += pack_track(track, i == len(tracks) - 1)
    return words


def pack_hit(x, y):
    assert 0 <= x < 1 << 15 and 0 <= y < 1 << 15
    return x | y << 16


def pack_result(track_number, peak_bin, signal):
    return track_number << 25 | peak_bin << 20 | signal


# ----------------------------------------------------------------------------
# Seed port framing
# ----------------------------------------------------------------------------

def frame_events(seed_words):
    """Split the seed stream into events (lists of tracks, empty for a marker).

    Records after the 32nd of an event are taken from the port and dropped up to
    and including the record that carries the last flag, because the port has no
    other way to find the start of the next event.
    """
    events = []
    tracks = []
    discarding = False
    position = 0
    while position < len(seed_words):
        word0 = seed_words[position]
        kind = field(word0, 62, 2)
        if kind != SEED_TRACK:
            position += 1
            if kind == SEED_EMPTY:
                if tracks or discarding:
                    raise ValueError("empty-event marker inside an event")
                events.append([])
            continue

        if position + 3 > len(seed_words):
            raise ValueError("seed stream ends inside a track record")
        word1 = seed_words[position + 1]
        word2 = seed_words[position + 2]
        position += 3
        last = bool(field(word0, 61, 1))

        if discarding:
            discarding = not last
            continue

        tracks.append({
            "box": (field(word0, 0, 15), field(word0, 15, 15),
                    field(word0, 30, 15), field(word0, 45, 15)),
            "ex": signed16(field(word1, 0, 16)),
            "ey": signed16(field(word1, 16, 16)),
            "ux": signed16(field(word1, 32, 16)),
            "uy": signed16(field(word1, 48, 16)),
            "offset": signed16(field(word2, 0, 16)),
            "scale": field(word2, 16, 16),
        })
        if last or len(tracks) == TRACKS_PER_EVENT:
            events.append(tracks)
            tracks = []
            discarding = not last
    if tracks or discarding:
        raise ValueError("seed stream ends inside an event")
    return events


def split_hit_events(hit_words):
    """Hit coordinates of each event, closed by an end-of-event word."""
    events = []
    hits = []
    for word in hit_words:
        if word & HIT_EOE:
            events.append(hits)
            hits = []
        else:
            hits.append((field(word, 0, 15), field(word, 16, 15)))
    if hits:
        raise ValueError("hit stream ends without an end-of-event word")
    return events


# ----------------------------------------------------------------------------
# Window filter
# ----------------------------------------------------------------------------

def box_mask(tracks, x, y):
    mask = 0
    for i, track in enumerate(tracks):
        x_min, x_max, y_min, y_max = track["box"]
        if x_min <= x <= x_max and y_min <= y <= y_max:
            mask |= 1 << i
    return mask


# ----------------------------------------------------------------------------
# Histogram and peak finder
# ----------------------------------------------------------------------------

def histogram_bin(cosine, track):
    difference = cosine - track["offset"]
    return (difference * track["scale"]) >> 13


def add_count(histogram, index):
    if 0 <= index < BINS:
        histogram[index] = min(COUNT_LIMIT, histogram[index] + 1)


def find_peak(histogram, config):
    """Peak bin and signal field of one track's 32 bins."""
    def count(i):
        return histogram[i] if 0 <= i < BINS else 0

    best_bin = 1
    best_sum = -1
    for centre in range(1, BINS - 1):
        window_sum = count(centre - 1) + count(centre) + count(centre + 1)
        if window_sum > best_sum:
            best_bin = centre
            best_sum = window_sum

    distance = 2 + config["sideband_distance"]
    sideband = count(best_bin - distance) + count(best_bin + distance)
    background = (3 * sideband) >> 1
    signal = max(0, min(SIGNAL_LIMIT, best_sum - background))
    if signal < config["peak_threshold"]:
        signal = 0
    return best_bin, signal


# ----------------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------------

def config_for_event(configs, event):
    """configs: (first event, configuration word) pairs in the order applied."""
    chosen = None
    for first_event, word in configs:
        if first_event <= event:
            chosen = word
    if chosen is None:
        raise ValueError(f"no configuration for event {event}")
    return unpack_config(chosen)


def process_event(tracks, hits, config):
    """Result words of one event and the pair count of each hit."""
    histograms = [[0] * BINS for _ in tracks]
    pair_counts = []
    for x, y in hits:
        mask = box_mask(tracks, x, y)
        pair_counts.append(bin(mask).count("1"))
        for i, track in enumerate(tracks):
            if not mask >> i & 1:
                continue
            cosine = solve(x, y, track, config)
            add_count(histograms[i], histogram_bin(cosine, track))

    if not tracks:
        return [EMPTY_RESULT], pair_counts, histograms

    # canonical order: by track number, last flag on the final word
    results = []
    for i, histogram in enumerate(histograms):
        peak_bin, signal = find_peak(histogram, config)
        results.append(pack_result(i, peak_bin, signal))
    results[-1] |= 1 << 31
    return results, pair_counts, histograms


def run(configs, seed_words, hit_words):
    """Expected result words (events in order, tracks in canonical order) and
    the pair count of every hit word (end-of-event words count zero)."""
    seed_events = frame_events(seed_words)
    hit_events = split_hit_events(hit_words)
    if len(seed_events) != len(hit_events):
        raise ValueError(f"{len(seed_events)} seeded events but {len(hit_events)} hit events")

    results = []
    pairs = []
    for event, (tracks, hits) in enumerate(zip(seed_events, hit_events)):
        config = config_for_event(configs, event)
        event_results, event_pairs, _ = process_event(tracks, hits, config)
        results += event_results
        pairs += event_pairs + [0]
    return results, pairs
