# ============================================================================
# stimulus.py : ring geometry for generated events
# ============================================================================

import math

ONE = 8192
PIXELS = 1 << 15
MIRROR_CENTRE = 16384
MIRROR_SCALE = 16384
FOCAL_LINE = 0.5

RADIATOR_LENGTH = 0.04
CHROMATIC_SPREAD = 0.0015
PIXEL_JITTER = 1
BOX_MARGIN = 24
WINDOW_WIDTH = 0.02
WINDOW_SCALE = 1600


# ----------------------------------------------------------------------------
# Optics
# ----------------------------------------------------------------------------

def pixels_per_unit(mirror_scale):
    """Detector pixels per mirror-frame unit; the solver maps a pixel h to the
    frame value (h - 16384) * mirror_scale / 2^15 in Q2.13."""
    return ONE * 32768.0 / mirror_scale


def photon_hit(ex, ey, direction, mirror_scale=MIRROR_SCALE):
    """Detector pixel of a photon from (ex, ey) reflected by the unit-circle
    mirror centred on the frame origin, on the detector line x = 0.5."""
    vx = math.cos(direction)
    vy = math.sin(direction)
    along = ex * vx + ey * vy
    reach = -along + math.sqrt(along * along - (ex * ex + ey * ey - 1.0))
    px = ex + reach * vx
    py = ey + reach * vy

    normal = vx * px + vy * py
    rx = vx - 2.0 * normal * px
    ry = vy - 2.0 * normal * py
    back = (FOCAL_LINE - px) / rx
    dx = px + back * rx
    dy = py + back * ry
    scale = pixels_per_unit(mirror_scale)
    return MIRROR_CENTRE + dx * scale, MIRROR_CENTRE + dy * scale


def clamp_pixel(value):
    return max(0, min(PIXELS - 1, int(round(value))))


# ----------------------------------------------------------------------------
# Tracks and rings
# ----------------------------------------------------------------------------

def random_track(rng, cherenkov=(0.02, 0.25), angle=(-0.4, 0.4), ey=(-0.2, 0.2)):
    return {
        "ex": rng.uniform(0.45, 0.55),
        "ey": rng.uniform(*ey),
        "angle": rng.uniform(*angle),
        "cherenkov": rng.uniform(*cherenkov),
        "window_shift": rng.uniform(-0.004, 0.004),
    }


def ring_hits(rng, track, count, mirror_scale=MIRROR_SCALE):
    """Photon hits of one ring, emitted along the radiator on both cone sides."""
    hits = []
    for _ in range(count):
        step = rng.uniform(-0.5, 0.5) * RADIATOR_LENGTH
        ex = track["ex"] + step * math.cos(track["angle"])
        ey = track["ey"] + step * math.sin(track["angle"])
        opening = track["cherenkov"] + rng.gauss(0.0, CHROMATIC_SPREAD)
        side = rng.choice((-1.0, 1.0))
        x, y = photon_hit(ex, ey, track["angle"] + side * opening, mirror_scale)
        x += rng.randint(-PIXEL_JITTER, PIXEL_JITTER)
        y += rng.randint(-PIXEL_JITTER, PIXEL_JITTER)
        hits.append((clamp_pixel(x), clamp_pixel(y)))
    return hits


def ring_box(hits):
    xs = [x for x, _ in hits]
    ys = [y for _, y in hits]
    return (clamp_pixel(min(xs) - BOX_MARGIN), clamp_pixel(max(xs) + BOX_MARGIN),
            clamp_pixel(min(ys) - BOX_MARGIN), clamp_pixel(max(ys) + BOX_MARGIN))


def seed_track(track, box, scale=WINDOW_SCALE):
    """Seed fields of a track; the window puts the true cosine near bin 16."""
    lower_edge = math.cos(track["cherenkov"]) - WINDOW_WIDTH / 2 + track["window_shift"]
    return {
        "box": box,
        "ex": round(track["ex"] * ONE),
        "ey": round(track["ey"] * ONE),
        "ux": round(math.cos(track["angle"]) * ONE),
        "uy": round(math.sin(track["angle"]) * ONE),
        "offset": round(lower_edge * ONE),
        "scale": scale,
    }


# ----------------------------------------------------------------------------
# Background
# ----------------------------------------------------------------------------

def background_hit(rng, band=None, mirror_scale=MIRROR_SCALE):
    """Noise hit anywhere on the detector, or on the focal line inside a y band."""
    if band is None:
        return rng.randrange(PIXELS), rng.randrange(PIXELS)
    x = clamp_pixel(MIRROR_CENTRE + FOCAL_LINE * pixels_per_unit(mirror_scale) + rng.randint(-8, 8))
    return x, rng.randint(*band)


def scatter(rng, hits, noise):
    for hit in noise:
        hits.insert(rng.randrange(len(hits) + 1), hit)
    return hits


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

def physics_event(rng, track_count, run_length=(8, 24), background=0.1,
                  cherenkov=(0.02, 0.25), angle=(-0.4, 0.4), run_shuffle=None,
                  mirror_scale=MIRROR_SCALE, seed_order=None):
    """Tracks and hits of one event. Each ring's hits arrive as one run, runs in
    seed order unless run_shuffle (a separate generator) reorders them, and
    noise hits are scattered over the stream, half of them on the focal line
    between the outermost rings. seed_order, if given, is called with the
    tracks in the order drawn and every hit (rings, then noise) and returns
    the new seed order as a list of drawn track numbers; the draws are the
    same either way."""
    rings = []
    for _ in range(track_count):
        track = random_track(rng, cherenkov=cherenkov, angle=angle)
        count = rng.randint(*run_length)
        rings.append((track, ring_hits(rng, track, count, mirror_scale)))

    all_ring_hits = [hit for _, ring in rings for hit in ring]
    band = (min(y for _, y in all_ring_hits), max(y for _, y in all_ring_hits))
    noise = []
    for _ in range(round(len(all_ring_hits) * background)):
        noise.append(background_hit(rng, band if rng.random() < 0.5 else None, mirror_scale))

    tracks = [seed_track(track, ring_box(ring)) for track, ring in rings]
    if seed_order is not None:
        order = seed_order(tracks, all_ring_hits + noise)
        assert sorted(order) == list(range(track_count))
        rings = [rings[i] for i in order]
        tracks = [tracks[i] for i in order]
    run_order = list(range(track_count))
    if run_shuffle is not None:
        run_shuffle.shuffle(run_order)
    hits = [hit for i in run_order for hit in rings[i][1]]
    return tracks, scatter(rng, hits, noise)


def sparse_event(rng, track_count, hit_count, cherenkov=(0.02, 0.25)):
    """Tracks with full-size boxes but only a few of their ring hits sent."""
    rings = []
    for _ in range(track_count):
        track = random_track(rng, cherenkov=cherenkov)
        rings.append((track, ring_hits(rng, track, 12)))
    tracks = [seed_track(track, ring_box(ring)) for track, ring in rings]
    every_hit = [hit for _, ring in rings for hit in ring]
    chosen = sorted(rng.sample(range(len(every_hit)), hit_count))
    return tracks, [every_hit[i] for i in chosen]
