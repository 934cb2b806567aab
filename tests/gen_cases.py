#!/usr/bin/env python3
# Siwa-PVF bench cases

import argparse
import filecmp
import random
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import siwa_model as model  # noqa: E402
from siwa_model import config_word, header_word, reserved_word, track_word  # noqa: E402

CASES = ROOT / "tests" / "cases"
SLOT = 576
RESET_EDGES = 4
RELEASE = RESET_EDGES
ACCEPT = RELEASE + model.ACCEPT_DELAY
FIRST_SLOT = 200


class RunError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise RunError(message)


# Stimulus builder

class Stimulus:
    def __init__(self):
        self.words = [dict() for _ in range(model.STREAMS)]
        self.resets = [(0, RESET_EDGES)]
        self.strobes = set()

    def put(self, stream, edge, data, last=False):
        if edge in self.words[stream]:
            raise RunError(f"stream {stream} edge {edge} used twice")
        self.words[stream][edge] = (data, int(bool(last)))

    def free_edge(self, stream, edge):
        while edge in self.words[stream]:
            edge += 1
        return edge

    def send(self, stream, edge, words, gaps=None):
        """Place words from edge on, around words already placed; return the last edge."""
        for number, (data, last) in enumerate(words):
            if gaps is not None and number:
                edge += gaps()
            edge = self.free_edge(stream, edge)
            self.put(stream, edge, data, last)
            edge += 1
        return edge - 1

    def event(self, tag, starts, tracks, gaps=None):
        if isinstance(starts, int):
            starts = [starts] * model.STREAMS
        ends = []
        for stream in range(model.STREAMS):
            words = [(header_word(tag), not tracks[stream])]
            words += [(data, number == len(tracks[stream]) - 1)
                      for number, data in enumerate(tracks[stream])]
            ends.append(self.send(stream, starts[stream], words, gaps))
        return ends

    def packet(self, edge, writes, end=True):
        words = [(config_word(addr, data, end and number == len(writes) - 1), 0)
                 for number, (addr, data) in enumerate(writes)]
        return self.send(0, edge, words)

    def bx0(self, edge):
        self.strobes.add(edge)

    def reset(self, edge, length):
        self.resets.append((edge, length))

    def length(self):
        used = [max(words) for words in self.words if words]
        used += [edge + length - 1 for edge, length in self.resets]
        used += list(self.strobes)
        return max(used) + 1

    def edges(self):
        result = [model.Edge() for _ in range(self.length())]
        for edge, length in self.resets:
            for n in range(edge, edge + length):
                result[n].rst_n = 0
        for n in self.strobes:
            result[n].bx0 = 1
        for stream, words in enumerate(self.words):
            for n, (data, last) in words.items():
                result[n].valid[stream] = 1
                result[n].last[stream] = last
                result[n].data[stream] = data
        return result


# Track makers

def z0_of(bin_, offset=0):
    return bin_ * 8 - 4096 + offset


def track_at(bin_, pt=1000, qual=15, chi2=0, disp=0, hchi=0, offset=0):
    return track_word(pt, z0_of(bin_, offset), qual, chi2, disp, hchi)


def physics_tracks(rng, count, vertices, pileup=0.3, fail=0.1):
    """Tracks around a few vertices (z0) with a falling pt spectrum."""
    tracks = []
    for _ in range(count):
        if rng.random() < pileup:
            z0 = rng.randint(-4096, 4095)
        else:
            z0 = int(rng.gauss(rng.choice(vertices), 12))
        z0 = max(-4096, min(4095, z0))
        pt = min(16383, int(rng.expovariate(1 / 700)))
        qual = rng.randint(0, 1) if rng.random() < fail else rng.randint(2, 15)
        chi2 = rng.randint(12, 15) if rng.random() < fail else rng.randint(0, 11)
        disp = int(rng.random() < 0.1)
        hchi = int(rng.random() < 0.1)
        tracks.append(track_word(pt, z0, qual, chi2, disp, hchi, rng.getrandbits(57)))
    return tracks


def physics_event(rng, counts, vertex_count=5):
    vertices = [rng.randint(-3500, 3500) for _ in range(vertex_count)]
    return [physics_tracks(rng, count, vertices) for count in counts]


def ramp(center, heights, pt=1000, **fields):
    """A cluster with a peak at center; heights[d] tracks at center - d and center + d."""
    tracks = []
    for distance, count in enumerate(heights):
        bins = [center] if distance == 0 else [center - distance, center + distance]
        for bin_ in bins:
            tracks += [track_at(bin_, pt, **fields) for _ in range(count)]
    return tracks


def interleave(*groups):
    result = []
    for items in zip(*groups):
        result += items
    return result


def preamble(stim, tag):
    """Header-only event at the accept point, discarded as event F."""
    for stream in range(model.STREAMS):
        stim.put(stream, ACCEPT, header_word(tag), last=True)


def slot(number, offset=0):
    return FIRST_SLOT + SLOT * number + offset


# Summaries

def totals(result):
    details = result.details
    return {
        "events": len(details),
        "tracks": sum(sum(d["tracks"]) for d in details),
        "candidates": sum(len(d["candidates"]) for d in details),
        "ambiguous": sum(s["listed"] for d in details for s in d["stream_stats"]),
        "moved": sum(d["moved"] for d in details),
    }


def stat(detail, name):
    return sum(s[name] for s in detail["stream_stats"])


def check_rate(result):
    # Fit each event into its own slot, as early as its last word allows
    slot_start = None
    for number, detail in enumerate(result.details):
        first, last = detail["header_edge"], detail["last_edge"]
        earliest = last - (SLOT - 1)
        if slot_start is not None:
            earliest = max(earliest, slot_start + SLOT)
        require(earliest <= first, f"event {number} does not fit a slot of its own")
        slot_start = earliest


def sort_steps(keys, k):
    """Entries of either sort after each step: K steps of odd-even transposition, even pairs
    first, where a key moves up only on a strict win."""
    keys = list(keys) + [-1] * (k - len(keys))
    entries = list(range(k))
    steps = [list(entries)]
    for step in range(k):
        for i in range(step & 1, k - 1, 2):
            if keys[entries[i + 1]] > keys[entries[i]]:
                entries[i], entries[i + 1] = entries[i + 1], entries[i]
        steps.append(list(entries))
    return steps


# Runs

WIDE_BIN = 600


def add_wide_vertex(rng, streams, center, index):
    """Put a wide vertex at center whose peak sum comes index-th, keeping the stream lengths."""
    # clear the vertex and every window that reaches it
    kept = []
    for tracks in streams:
        far = [t for t in tracks if abs(model.z_bin(model.track_fields(t)["z0"]) - center) > 13]
        kept.append(far[:len(tracks) - 13])

    # take a peak sum between those of the rest's peaks index - 1 and index
    settings = model.default_settings()
    histograms = [model.stream_histogram(model.prepare_tracks([model.track_fields(t) for t in tracks],
                                                              settings)) for tracks in kept]
    sums, counts = model.combine_histograms(histograms)
    peak_sums = sorted((sums[b] for b in model.find_peaks(sums, counts, 1)), reverse=True)
    pt = next(pt for pt in range(64, 16384) if 4 * model.track_weight(pt) > peak_sums[index])
    require(4 * model.track_weight(pt) < peak_sums[index - 1], "no pt puts the wide vertex in place")

    # one track per stream and bin, rising over six bins to the peak and flat for six after it
    for tracks in kept:
        for distance in range(-6, 7):
            track = track_at(center + distance, pt - 8 * max(0, -distance))
            tracks.insert(rng.randint(0, len(tracks)), track)
    return kept


def latency_pair(stim, tag, start):
    """Full event that ends its slot, then 64 ambiguous tracks per stream early in the next."""
    rng = random.Random(7001)
    full = physics_event(rng, [512] * 4, 6)

    # Make candidate 20 one of the eight sent. Its vertex word is still to leave when the
    # second event's sums are gathered into the other parity's copy.
    full = add_wide_vertex(rng, full, WIDE_BIN, 20)
    first_ends = stim.event(tag, start + 62, full)

    rng = random.Random(7002)
    ambiguous = []
    for _ in range(model.STREAMS):
        tracks = []
        for number in range(64):
            bin_ = 400 if number % 2 else 406
            tracks.append(track_at(bin_, rng.randint(300, 4000), offset=rng.randint(0, 7)))
        ambiguous.append(tracks)
    second_ends = stim.event(tag + 1, start + SLOT, ambiguous)
    return max(first_ends), max(second_ends)


def check_latency_pair(detail_full, detail_amb, full_last, amb_last):
    require(detail_full["tracks"] == [512] * 4, "the first event of the pair is not full")
    require(detail_amb["tracks"] == [64] * 4, "the second event has not 64 tracks per stream")
    require(stat(detail_amb, "ambiguous") == 256, "not every track of the second event is ambiguous")
    require(55 <= amb_last - full_last <= 75, f"pair spacing {amb_last - full_last}")


def build_workload():
    stim = Stimulus()
    rng = random.Random(1001)
    tag = 0xF8
    preamble(stim, tag)
    plan = []
    for number in range(10):
        tag = (tag + 1) & 0xFF
        if number == 5:
            plan.append(("pair",) + latency_pair(stim, tag, slot(5)))
            continue
        if number == 6:
            continue
        offset = 62
        counts = [512] * 4 if number != 2 else [512, 480, 512, 300]
        stim.event(tag, slot(number, offset), physics_event(rng, counts, rng.randint(3, 7)))

    def check(results):
        for result in results.values():
            details = result.details
            require(len(details) >= 6, "fewer than six events")
            full = sum(d["tracks"] == [512] * 4 for d in details)
            require(full * 2 > len(details), "most events are not full")
            require(all(stat(d, "failed") > 0 for d in details if sum(d["tracks"]) > 1000),
                    "an event without failing tracks")
            require(all(len(d["candidates"]) >= 8 for d in details if sum(d["tracks"]) > 1000),
                    "a full event with few candidates")
            pair = [i for i in range(len(details) - 1)
                    if details[i]["tracks"] == [512] * 4 and details[i + 1]["tracks"] == [64] * 4]
            require(pair, "the latency pair is missing")
            i = pair[0]
            check_latency_pair(details[i], details[i + 1],
                               result.event_edges[i], result.event_edges[i + 1])
            check_rate(result)

    about = ("Sustained full events, one per slot, around several vertices, with tracks failing "
             "the cuts and the first latency pair of the run latency (a full event, then 64 ambiguous "
             "tracks per stream) among them.")
    return stim, check, about


def empty_after_full(stim, tag, number):
    """Full event whose last word ends slot number, then a header alone at the next edge."""
    rng = random.Random(7003)
    full = physics_event(rng, [512] * 4, 6)
    first_ends = stim.event(tag, slot(number, SLOT - 513), full)
    second_ends = stim.event(tag + 1, slot(number + 1), [[] for _ in range(model.STREAMS)])
    return max(first_ends), max(second_ends)


def build_latency():
    stim = Stimulus()
    tag = 0x20
    preamble(stim, tag)
    latency_pair(stim, tag + 1, slot(0))
    rng = random.Random(2001)
    stim.event(tag + 3, slot(2, 62), physics_event(rng, [200, 180, 220, 160]))
    full_last, empty_last = empty_after_full(stim, tag + 4, 3)

    def check(results):
        for result in results.values():
            details = result.details
            require(len(details) == 5, "expected five events")
            check_latency_pair(details[0], details[1], result.event_edges[0], result.event_edges[1])
            require(details[0]["candidates"][20] == WIDE_BIN and 20 in details[0]["second_order"][:8],
                    "candidate 20 of the full event is not sent")
            require(stat(details[1], "listed") == 256, "the lists are not full")
            require(details[1]["moved"] > 0, "no reassignment in the second event")
            require(details[3]["tracks"] == [512] * 4, "the fourth event is not full")
            require(details[4]["tracks"] == [0] * 4, "the fifth event has tracks")
            require(result.event_edges[3:5] == [full_last, empty_last] and empty_last == full_last + 1,
                    "the event without tracks does not follow the full event at the next edge")
            require(details[4]["header_edge"] == full_last + 1, "the fifth event's headers are not at one edge")
            check_rate(result)

    about = ("Latency pairs. A full event ending its slot, with a wide vertex as its candidate 20 "
             "among the eight sent, then 64 ambiguous tracks per stream early in the next slot; "
             "one ordinary event; then the worst case, a full event ending its slot followed at "
             "the next edge by an event without tracks (a header alone on every stream).")
    return stim, check, about


def build_empty():
    stim = Stimulus()
    rng = random.Random(3001)
    tag = 0x40
    preamble(stim, tag)
    shapes = [
        [40, 35, 50, 45],
        [30, 40, 0, 25],
        [0, 0, 0, 0],
        [0, 60, 55, 0],
        [45, 50, 40, 35],
    ]
    for number, counts in enumerate(shapes):
        stim.event(tag + 1 + number, slot(number, number % 3), physics_event(rng, counts, 3))

    def check(results):
        for result in results.values():
            details = result.details
            require([d["tracks"] for d in details] == shapes, "event shapes differ from the plan")
            require(len(details[2]["candidates"]) == 0, "the empty crossing has candidates")
            require(all(len(d["candidates"]) > 0 for i, d in enumerate(details) if i != 2),
                    "an ordinary event without candidates")
            empty_words = [w for w in result.vertex[16:24]]
            require(empty_words == [0] * 8, "the empty crossing sends non-zero vertex words")
            check_rate(result)

    about = ("Events with a header-only stream, a wholly empty crossing, two header-only streams, "
             "and ordinary events around them.")
    return stim, check, about


def build_ambiguous():
    stim = Stimulus()
    rng = random.Random(4001)
    tag = 0x60
    preamble(stim, tag)
    stim.packet(ACCEPT + 4, [(0x02, 4)])
    stim.bx0(ACCEPT + 20)

    def shoulder(count):
        # tracks in 402 to 404 have both 400 and 406 inside a window of 4
        split = [count * 30 // 100, count * 33 // 100]
        split.append(count - sum(split))
        tracks = []
        for bin_, number in zip((402, 403, 404), split):
            tracks += [track_at(bin_, 500, offset=rng.randint(0, 7)) for _ in range(number)]
        rng.shuffle(tracks)
        return tracks

    heavy_400 = [track_at(400, 2000) for _ in range(40)]
    heavy_405 = [track_at(405, 2000) for _ in range(20)]
    heavy_406 = [track_at(406, 2000) for _ in range(30)]
    stim.event(tag + 1, slot(0), [heavy_405 + heavy_406, shoulder(100), shoulder(200), heavy_400])
    stim.event(tag + 2, slot(1), [shoulder(150), heavy_405 + heavy_406, heavy_400, shoulder(90)])
    stim.event(tag + 3, slot(2), physics_event(rng, [120, 100, 110, 90]))

    def check(results):
        for result in results.values():
            details = result.details
            require(len(details) == 3, "expected three events")
            for d in details[:2]:
                require(d["candidates"][:2] in ([400, 406], [406, 400]), "candidates are not 400 and 406")
                full = [s for s, t in zip(d["stream_stats"], d["tracks"])
                        if t > 64 and s["ambiguous"] == t]
                require(len(full) == 2, "two streams should be wholly ambiguous past 64")
                require(all(s["listed"] == 64 and s["unlisted"] > 0 for s in full),
                        "the lists did not overflow")
                require(d["moved"] > 0, "no entry is reassigned")
            check_rate(result)

    about = ("Streams whose every track is ambiguous, 90 to 200 per stream, with candidates at "
             "bins 400 and 406 and a window of 4, so both tracks of every word are ambiguous.")
    return stim, check, about


def build_boundary():
    stim = Stimulus()
    rng = random.Random(5001)
    tag = 0x80
    preamble(stim, tag)

    # first pair: boundary tracks of events 1 and 2 share histogram word 300
    first = []
    second = []
    for stream in range(model.STREAMS):
        tracks = ramp(600, [6, 3, 1], pt=800 + 100 * stream)
        rng.shuffle(tracks)
        first.append(tracks + [track_at(600 + (stream & 1), 900)])
        tracks = ramp(200, [5, 2], pt=700) + ramp(1022, [4, 1], pt=700)[:-1]
        rng.shuffle(tracks)
        second.append([track_at(601 - (stream & 1), 900)] + tracks + [track_at(1023, 1500)])
    ends = stim.event(tag + 1, slot(0), first)
    stim.event(tag + 2, [end + 1 for end in ends], second)

    # second pair: a peak at bin 1023, then an event whose only peak is bin 0
    third = [ramp(1023, [8, 4, 2], pt=1200)[:-1] + [track_at(1023, 3000)] for _ in range(4)]
    fourth = [[track_at(0, 600, offset=rng.randint(0, 7)) for _ in range(3)] for _ in range(4)]
    ends = stim.event(tag + 3, slot(3), third)
    stim.event(tag + 4, [end + 1 for end in ends], fourth)

    def check(results):
        for result in results.values():
            details = result.details
            require(len(details) == 4, "expected four events")
            for stream in range(model.STREAMS):
                last_bin = model.z_bin(model.track_fields(first[stream][-1])["z0"])
                next_bin = model.z_bin(model.track_fields(second[stream][0])["z0"])
                require(last_bin // 2 == next_bin // 2, "boundary tracks are in different words")
            require(1023 in details[1]["candidates"] and 1023 in details[2]["candidates"],
                    "no peak at bin 1023")
            require(details[3]["candidates"] == [0], "the last event has a peak other than bin 0")
            require(details[3]["header_edge"] <= result.event_edges[2] + 1, "the last pair is not back to back")
            check_rate(result)

    about = ("Back-to-back events whose boundary tracks share a histogram word, peaks at bin "
             "1023, and an event whose only peak is bin 0 right after one with a peak at 1023.")
    return stim, check, about


def build_reassign(k):
    stim = Stimulus()
    rng = random.Random(6001)
    tag = 0xA0
    preamble(stim, tag)

    # candidates 495 (low), 500 (middle) and 505 (high) with shoulders between them
    def group(pt):
        tracks = []
        tracks += [track_at(495, pt) for _ in range(6)] + [track_at(496, pt) for _ in range(2)]
        tracks += [track_at(499, pt) for _ in range(3)] + [track_at(500, pt) for _ in range(5)]
        tracks += [track_at(501, pt) for _ in range(2)]
        tracks += [track_at(504, pt) for _ in range(2)] + [track_at(505, pt) for _ in range(8)]
        tracks += [track_at(600, pt) for _ in range(6)] + [track_at(601, pt) for _ in range(2)]
        tracks += [track_at(602, pt) for _ in range(1)]
        tracks += [track_at(603, pt) for _ in range(3)] + [track_at(604, pt) for _ in range(5)]
        return tracks

    # shoulders at 498 and 502 give entries on 500 whose other candidate is 495 or 505
    def alternating(count, pt):
        return interleave([track_at(498, pt) for _ in range(count)],
                          [track_at(502, pt) for _ in range(count)])

    heavy = [track_at(505, 3000) for _ in range(12)]
    stim.event(tag + 1, slot(0), [group(1500) + heavy, alternating(30, 110),
                                  alternating(20, 120), group(1200)])
    stim.event(tag + 2, slot(1), [alternating(25, 130), group(1500) + heavy,
                                  group(1000), alternating(31, 100)])
    # crowded event: narrow peaks take indices 0 to 19, so the wide vertices at 824, 900 and 911
    # are candidates 21 to 23 yet rank first. Tracks at 818 to 822 move from 820 (candidate 20,
    # ranked fourth) to 824, and tracks at 906 from 911 to 900.
    crowded = []
    for stream in range(model.STREAMS):
        tracks = []
        for number in range(20):
            tracks += [track_at(20 + 40 * number, 6000 - 20 * number) for _ in range(2)]
        for number in range(11):
            tracks.append(track_at(40 + 40 * number, 900 + 10 * number))
        tracks += [track_at(818, 3000), track_at(819, 3000), track_at(819, 3000)]
        tracks += [track_at(820, 4000) for _ in range(3)]
        tracks += [track_at(823, 1000) for _ in range(12)]
        for bin_ in range(824, 831):
            tracks += [track_at(bin_, 3000) for _ in range(3)]
        for bin_ in range(900, 907):
            tracks += [track_at(bin_, 3000) for _ in range(2)]
        cluster = [track_at(bin_, 2000) for bin_ in range(911, 918) for _ in range(3)]
        if stream == 0:
            cluster[0] = track_at(911, 2001)
        tracks += cluster
        rng.shuffle(tracks)
        equidistant = [track_at(822, 1000) for _ in range(8)]
        crowded.append(interleave(tracks[:8], equidistant) + tracks[8:])
    stim.event(tag + 3, slot(2), crowded)
    stim.event(tag + 4, slot(3), physics_event(rng, [100, 120, 80, 90], 4))

    # place 32 peaks in falling sums, five of them plateaus of seven bins that rank first. The
    # plateaus of candidates 26 and 29, ranked fourth and fifth, share ambiguous entries, and
    # entries move from candidate 18 to the plateau of 17.
    wide = (14, 17, 20, 26, 29)
    bins = {}
    edge = 20
    for c in list(range(18)) + list(range(19, 27)) + [29, 27, 28, 30, 31, 18]:
        edge = bins[{18: 17, 29: 26}[c]] + 10 if c in (18, 29) else edge
        bins[c] = edge
        edge += 24
    spread = []
    for stream in range(model.STREAMS):
        tracks = []
        for c, center in bins.items():
            width = 7 if c in wide else 1
            tracks += [track_at(center + step, 3000 - 40 * c) for step in range(width)]
        rng.shuffle(tracks)
        spread.append(tracks)
    stim.event(tag + 5, slot(4), spread)

    def plateau(streams, bin_, pt):
        for step in range(7):
            for tracks in streams:
                tracks.append(track_at(bin_ + step, pt))

    def narrow(streams, bin_, pt, count):
        for number in range(count):
            streams[number % model.STREAMS].append(track_at(bin_, pt))

    # sixth event, so its sums go to the second copy. Narrow peaks take indices 0 to 11 and 15 to
    # 28, but the plateaus 12, 13, 14 and 29 rank first. Candidate 12 holds the equal twins 13 and
    # 14 at entries 13 and 14 of the second sort for its first odd step only.
    climbing = [[] for _ in range(model.STREAMS)]
    for c in range(k):
        center = 20 + 30 * c
        if c in (12, 13, 14, 29):
            plateau(climbing, center, {12: 1109, 13: 1012, 14: 1012, 29: 933}[c])
        elif c < 12:
            narrow(climbing, center, 1500 - 40 * c, 8)
        elif c < 29:
            narrow(climbing, center, 1005 - 5 * (c - 15), 4)
        else:
            narrow(climbing, center, 880 - 40 * (c - 30), 4)
    for tracks in climbing:
        rng.shuffle(tracks)
    stim.event(tag + 6, slot(5), climbing)

    # seventh event, in the first copy. The plateau of candidate 16 passes its first two bins to
    # the tall peak five bins below it, among them one displaced track of stream 1. The pt of the
    # plateau's last track puts the remaining prompt sum 1 to 4 below a multiple of 1,024, so that
    # a change of a few units shows in the vertex word's prompt field.
    losing = [[] for _ in range(model.STREAMS)]
    for c in range(15):
        narrow(losing, 20 + 40 * c, 1200 - 25 * c, 8)
    narrow(losing, 700, 1433, 16)
    for step in range(7):
        for stream, tracks in enumerate(losing):
            if step == 6 and stream == 3:
                continue
            tracks.append(track_at(705 + step, 1012, disp=int(step == 0 and stream == 1)))
    rest = 16 * model.track_weight(1012) + 3 * model.track_weight(1012)
    tail = next(pt for pt in range(64, 1012) if (rest + model.track_weight(pt)) % 1024 >= 1020)
    losing[3].append(track_at(711, tail))
    for tracks in losing:
        rng.shuffle(tracks)
    stim.event(tag + 7, slot(6), losing)

    # eighth event, in the second copy. Narrow peaks take indices 0 to 23 and 25 to 30, and the
    # plateaus 24 and 31 rank first. Candidate 24 starts the second sort at entry 24 above the
    # lower key of 25, and the narrow peak 30, five bins below plateau 31, passes its tracks to it.
    gaining = [[] for _ in range(model.STREAMS)]
    for c in range(24):
        narrow(gaining, 20 + 30 * c, 1300 - 10 * c, 8)
    plateau(gaining, 740, 1400)
    for c in range(25, 30):
        narrow(gaining, 20 + 30 * c, 1300 - 20 * (c - 25), 4)
    narrow(gaining, 945, 1200, 4)
    plateau(gaining, 950, 1000)
    for tracks in gaining:
        rng.shuffle(tracks)
    stim.event(tag + 8, slot(7), gaining)

    def check_climbing(d):
        keys = d["second_keys"]
        require(len(d["candidates"]) == k == 32 and keys[13] == keys[14] < keys[12],
                "twins 13 and 14 are not equal below candidate 12")
        steps = sort_steps(keys, k)
        meetings = [n for n in range(1, k, 2) if set(steps[n][13:15]) == {13, 14}]
        require(len(meetings) % 2 == 1,
                "twins 13 and 14 meet at entries 13 and 14 an even number of times")
        require({12, 13, 14, 29} <= set(d["second_order"][:8]), "a plateau is not sent")
        sums = d["final_sums"]
        require(any(sums[name][29] != sums[name][31] for name in sums),
                "candidates 29 and 31 have equal sums")

    def check_losing(d, revision):
        rank = {c: position for position, c in enumerate(d["first_order"])}
        moved = [(stream, e) for stream, entries in enumerate(d["lists"]) for e in entries
                 if e["a"] == 16 and rank[e["o"]] < rank[16]]
        require(len(d["candidates"]) == 17 and d["candidates"][16] == 705 and moved
                and all(e["w"] > 0 for _, e in moved),
                "no weight moves from the plateau of candidate 16")
        require(16 in d["second_order"][:8], "candidate 16 is not sent")
        require(any(stream == 1 and not e["prompt"] for stream, e in moved),
                "no displaced track of stream 1 moves from candidate 16")
        if revision == "final":
            require(d["final_sums"]["p"][16] % 1024 >= 1020,
                    "the prompt sum of candidate 16 is not 1 to 4 below a multiple of 1,024")

    def check_gaining(d):
        keys = d["second_keys"]
        rank = {c: position for position, c in enumerate(d["first_order"])}
        require(len(d["candidates"]) == k == 32
                and [d["candidates"][c] for c in (24, 30, 31)] == [740, 945, 950],
                "the gaining event's candidates differ from the plan")
        require(24 in d["second_order"][:8] and keys[24] > keys[25],
                "candidate 24 is not sent, or its second key is not above that of 25")
        moved = [e for entries in d["lists"] for e in entries
                 if e["a"] == 30 and e["o"] == 31 and rank[31] < rank[30] and e["w"] > 0]
        require(moved and 31 in d["second_order"][:8],
                "no weight moves from candidate 30 to candidate 31, or 31 is not sent")

    def check(results):
        for revision, result in results.items():
            require(len(result.details) == 8, "expected eight events")
            check_climbing(result.details[5])
            check_losing(result.details[6], revision)
            check_gaining(result.details[7])
        for result in results.values():
            d = result.details[2]
            candidates = d["candidates"]
            require(len(candidates) == min(k, 35) and candidates[20:24] == [820, 824, 900, 911],
                    f"the crowded event's candidates 20 to 23 differ from the plan (K = {k})")
            require(d["second_order"][:3] == [21, 22, 23], "candidates 21 to 23 do not rank first")
            require(d["final_sums"]["w"][23] & 4, "the weight sum of candidate 23 has bit 2 clear")
            rank = {c: position for position, c in enumerate(d["first_order"])}
            moved = [e for e in d["lists"][0] if e["a"] == 20 and e["o"] == 21 and e["index"] & 1]
            require(len(moved) >= 4 and rank[21] == 0 and rank[20] < 8,
                    "no odd track of stream 0 moves from candidate 20, in the first eight, to 21")
            require(all(e["o"] == 20 for e in d["lists"][0] if e["a"] == 21),
                    "entries on candidate 21 have another candidate than 20")
            pairs = {(e["a"], e["o"]) for e in d["lists"][0]}
            require({(22, 23), (23, 22)} <= pairs and rank[22] < rank[23],
                    "no entries between candidates 22 and 23, moved towards 22")
            d = result.details[4]
            rank = {c: position for position, c in enumerate(d["first_order"])}
            require(d["candidates"] == [bins[c] for c in range(k)] and k == 32,
                    "the spread event's candidates differ from the plan")
            require(set(d["second_order"][:8]) >= set(wide)
                    and sorted(d["first_order"][3:5]) == [26, 29],
                    "the plateaus do not rank first, or candidates 26 and 29 are not fourth and fifth")
            pairs = {(e["a"], e["o"]) for entries in d["lists"] for e in entries}
            require({(26, 29), (29, 26), (18, 17)} <= pairs,
                    "no entries between candidates 26 and 29, or from 18 to 17")
            require(d["final_sums"]["c"][29] != d["final_sums"]["c"][25],
                    "candidates 25 and 29 have equal counts")
            for d in result.details[:2]:
                candidates = d["candidates"]
                require({495, 500, 505, 600, 604} <= set(candidates), "planned candidates missing")
                middle = candidates.index(500)
                rank = {c: d["first_order"].index(c) for c in range(len(candidates))}
                entries = [e for entries in d["lists"] for e in entries if e["a"] == middle]
                moved = [e for e in entries if rank[e["o"]] < rank[e["a"]]]
                require(len(entries) > 20 and 0 < len(moved) < len(entries),
                        "entries on one candidate are not a mix of moved and kept")
                require(stat(d, "equidistant") > 0, "no equidistant track")
                require(stat(d, "three_windows") > 0, "no track inside three windows")
            check_rate(result)

    about = ("Long runs of ambiguous entries on one candidate, some moved and some kept, tracks "
             "equidistant between two candidates, tracks inside three windows, and a crowded event "
             "whose candidates 20 to 23 rank first, with entries moving from candidate 20 to 21, "
             "a spread event whose candidates 14, 17, 20, 26 and 29 rank first, an event whose "
             "plateaus 12 to 14 and 29 rank first, with equal twins 13 and 14, one whose "
             "plateau 16 passes tracks, one of them displaced, to a taller peak, and one whose "
             "plateaus 24 and 31 rank first, with 31 taking the tracks of a narrow peak.")
    return stim, check, about


def build_ties(k):
    stim = Stimulus()
    rng = random.Random(7101)
    tag = 0xC0
    preamble(stim, tag)

    # multiplicity weight 128 for counts below 16, so a small and a large vertex can tie, in a
    # packet that ends on a write of the default PT_MIN to address 0
    stim.packet(ACCEPT + 4, [(0x10, 128), (0x00, 64)])
    stim.bx0(ACCEPT + 20)

    # twin vertices at bins 300 and 700, identical on every stream
    twins = []
    for stream in range(model.STREAMS):
        cluster = ramp(300, [3, 1], pt=900) + ramp(700, [3, 1], pt=900)
        cluster += ramp(500, [2], pt=600)
        rng.shuffle(cluster)
        twins.append(cluster)
    stim.event(tag + 1, slot(0), twins)

    # K + 6 isolated peaks, the last nine of equal sum across the K boundary
    peaks = []
    for number in range(k + 6):
        bin_ = 20 + 30 * number
        pt = 3000 - 60 * number if number < k - 3 else 1000
        peaks.append((bin_, pt))
    crowded = [[] for _ in range(model.STREAMS)]
    for number, (bin_, pt) in enumerate(peaks):
        crowded[number % 4].append(track_at(bin_, pt))
    stim.event(tag + 2, slot(1), crowded)

    # equal keys: a narrow vertex of 8 tracks (m 0, weight 128) against a wide one of 16 (m 1,
    # weight 64), the narrow one with the higher peak and so the lower index
    small = [track_at(200, 716) for _ in range(2)]
    wide = [track_at(798, 716)] + [track_at(799, 716) for _ in range(4)]
    wide += [track_at(800, 716) for _ in range(7)] + [track_at(801, 716) for _ in range(4)]
    stim.event(tag + 3, slot(2), [small + wide[:4], small + wide[4:8], small + wide[8:12], small + wide[12:]])

    # equal keys across count classes 6 and 7 (100 tracks of weight 600 against 120 of 500), after
    # a packet that follows a stray track word whose pt bits 7:0 equal the address of MULT_WEIGHT 6
    stim.put(0, slot(3) - 40, track_at(600, 0x416))
    stim.packet(slot(3) - 30, [(0x03, 1)])
    stim.bx0(slot(3) - 10)
    stim.event(tag + 4, slot(3), [[track_at(300, 784)] * 25 + [track_at(700, 716)] * 30] * 4)

    # two pairs of twin vertices 8 bins apart with equal first keys, each sharing ambiguous tracks.
    # Wide plateaus of low peak sum rank first, so the sort brings twins 462 and 470 to entries 3
    # and 4 late, and moves twin 542 from entry 13 to 14. MULT_WEIGHT 0 of 100 sets bit 4 of the
    # keys of 542 and 550.
    stim.packet(slot(4) - 30, [(0x10, 100)])
    stim.bx0(slot(4) - 10)

    def plateau(bin_, pt):
        return [track_at(bin_ + step, pt) for step in range(7)]

    def twins(bin_, pt):
        return ramp(bin_, [3, 2, 1], pt) + ramp(bin_ + 8, [3, 2, 1], pt)

    shapes = [plateau(20, 2400)] + [[track_at(60 + 40 * n, 2200 - 40 * n)] for n in range(9)]
    shapes += [plateau(420, 1800), twins(462, 1000), [track_at(500, 1620)], twins(542, 880),
               plateau(580, 1400)]
    meeting = [track for shape in shapes for track in shape]
    rng.shuffle(meeting)
    stim.event(tag + 5, slot(4), [meeting[stream::4] for stream in range(model.STREAMS)])

    def check_meeting(d):
        require(d["settings"]["mult_weight"][0] == 100, "MULT_WEIGHT 0 is not 100")
        keys, order = d["first_keys"], d["first_order"]
        a, b, x, y = (d["candidates"].index(bin_) for bin_ in (462, 470, 542, 550))
        require(keys[a] == keys[b] and order[3:5] == [a, b], "twins 462 and 470 do not rank third and fourth")
        steps = sort_steps(keys, k)
        meetings = [n for n in range(1, k, 2) if steps[n][3:5] == [a, b]]
        require(len(meetings) % 2 == 1, "twins 462 and 470 meet at entries 3 and 4 an even number of times")
        require(keys[x] == keys[y] and keys[x] & 16, "twins 542 and 550 have unequal keys or bit 4 clear")
        moves = [n for n in range(1, k, 2) if steps[n][13] == x and steps[n + 1][14] == x]
        require(moves, "twin 542 does not pass from entry 13 to 14")
        later = [n for n in range(moves[0] + 1, k)
                 if any({steps[n][i], steps[n][i + 1]} == {x, y} for i in range(n & 1, k - 1, 2))]
        require(later, "twins 542 and 550 do not meet after 542 passes entry 13")
        pairs = {(e["a"], e["o"]) for entries in d["lists"] for e in entries}
        require({(a, b), (b, a), (x, y), (y, x)} <= pairs, "the twins share no ambiguous tracks")
        require({a, b, x, y} <= set(d["second_order"][:8]), "a twin is not sent")

    def check(results):
        for result in results.values():
            twin, crowd, keys, classes, meeting = result.details
            check_meeting(meeting)
            settings = twin["settings"]
            require(settings["mult_weight"][:2] == [128, 64] and settings["pt_min"] == 64,
                    "the packet did not set MULT_WEIGHT 0 alone")
            sums = twin["sums"]
            require(sums[300] == sums[700] and {300, 700} <= set(twin["candidates"]),
                    "the twin peaks are not equal candidates")
            require(twin["candidates"].index(300) < twin["candidates"].index(700), "equal sums out of order")
            a, b = twin["candidates"].index(300), twin["candidates"].index(700)
            require(twin["second_keys"][a] == twin["second_keys"][b], "the twins' keys differ")
            order = crowd["peaks"]
            require(len(order) > k, "no more peaks than K")
            require(crowd["sums"][order[k - 1]] == crowd["sums"][order[k]], "no tie at the K boundary")
            x, y = keys["candidates"].index(200), keys["candidates"].index(800)
            require(keys["first_keys"][x] == keys["first_keys"][y], "no equal keys")
            require(x < y and keys["gathered"]["w"][x] < keys["gathered"]["w"][y],
                    "the key tie is not decided against the weight sums")
            require(classes["candidates"] == [300, 700] and classes["gathered"]["c"] == [100, 120]
                    and classes["first_keys"][0] == classes["first_keys"][1],
                    "no equal keys across count classes 6 and 7")
            require(classes["settings"]["mult_weight"][6:8] == [64, 64], "MULT_WEIGHT 6 or 7 changed")
            check_rate(result)

    about = ("Equal bin sums, equal keys from twin vertices and from the multiplicity weight, "
             "more peaks than K with equal sums at the K boundary, equal keys across count "
             "classes 6 and 7, and twins with equal keys that the first sort brings together late "
             "or passes from entry 13 to 14, sharing ambiguous tracks.")
    return stim, check, about


def build_config():
    stim = Stimulus()
    rng = random.Random(8001)
    tag = 0xE0
    preamble(stim, tag)
    expected = []

    def expect(**changes):
        result = model.copy_settings(expected[-1] if expected else model.default_settings())
        for index, value in changes.pop("mult_weight", {}).items():
            result["mult_weight"][index] = value
        result.update(changes)
        expected.append(result)

    def tracks():
        return physics_event(rng, [rng.randint(30, 50) for _ in range(4)], 4)

    # packet with unused bits set, active by a bx0 before the headers
    stim.packet(ACCEPT + 6, [(0x00, 0xC12C), (0x04, 0x1234), (0x01, 0xFF93)])
    stim.bx0(slot(0) - 10)
    stim.event(tag + 1, slot(0), tracks())
    expect(pt_min=300, qual_min=3, chi2_max=9)

    # bx0 between stream 0's header and stream 3's
    stim.packet(slot(1) - 40, [(0x02, 0x0043), (0x20, 0x00FF)])
    stim.bx0(slot(1) + 2)
    stim.event(tag + 2, [slot(1), slot(1) + 1, slot(1) + 3, slot(1) + 4], tracks())
    expect()

    # bx0 at the edge of the first header, with a packet word inside the event
    stim.packet(slot(2) - 40, [(0x03, 0xFC03)])
    stim.bx0(slot(2))
    stim.packet(slot(2) + 12, [(0x0F, 0x5555)], end=False)
    stim.event(tag + 3, slot(2), tracks())
    expect(window=3, min_tracks=3)

    # packet without end, then one that spans bx0
    stim.packet(slot(2) + 100, [(0x10, 0x0120)], end=False)
    stim.packet(slot(3) - 20, [(0x11, 100)], end=False)
    stim.bx0(slot(3) - 15)
    stim.packet(slot(3) - 10, [(0x12, 20), (0xFF, 0xFFFF)])
    stim.event(tag + 4, slot(3), tracks())
    expect()

    # packet end at the edge of bx0
    end_edge = stim.packet(slot(4) - 30, [(0x02, 8), (0x1F, 200), (0x18, 16), (0x00, 100)])
    stim.bx0(end_edge)
    stim.event(tag + 5, slot(4), tracks())
    expect(mult_weight={0: 32, 1: 100, 2: 20})

    # bx0 after every header of the event
    stim.bx0(slot(5) + 10)
    stim.event(tag + 6, slot(5), tracks())
    expect()

    # put a vertex of 132 tracks (count class 8, weight 16) behind one of 100 tracks
    heavy = [track_at(300, 1000) for _ in range(33)]
    light = [track_at(700, 1000) for _ in range(25)]
    stim.event(tag + 7, slot(6), [heavy + light, light + heavy, heavy + light, light + heavy])
    expect(window=8, pt_min=100, mult_weight={15: 200, 8: 16})

    def check(results):
        for result in results.values():
            actual = [d["settings"] for d in result.details]
            require(len(actual) == len(expected), "event count differs")
            for number, (got, want) in enumerate(zip(actual, expected)):
                require(got == want, f"event {number} settings {got} differ from {want}")
            default = model.default_settings()
            for name in ("pt_min", "qual_min", "chi2_max", "window", "min_tracks", "mult_weight"):
                require(any(s[name] != default[name] for s in actual), f"{name} never changes")
            require(end_edge in stim.strobes, "no bx0 at a packet end")
            last = result.details[-1]
            default_weight = model.copy_settings(last["settings"])
            default_weight["mult_weight"][8] = 64
            revision = next(name for name, value in results.items() if value is result)
            require(last["gathered"]["c"] == [132, 100] and last["first_order"] == [1, 0]
                    and model.sort_candidates(model.ranking_keys(last["gathered"], default_weight,
                                                                 revision)) == [0, 1],
                    "MULT_WEIGHT 8 does not decide the order of the last event")
            check_rate(result)

    about = ("Configuration packets for every register, unused addresses and bits, and bx0 "
             "before, between, at and after the headers, inside a packet and at a packet end.")
    return stim, check, about


def estimated_latency(tracks, listed):
    # per-stage cycles of the architecture's pipeline table, for aiming a reset only
    return 3 + 8 + 138 + 6 + 12 + (tracks + 1) // 2 + 8 + 36 + 40 + (listed + 1) // 2 + 4 + 40 + 11


def build_reset():
    stim = Stimulus()
    rng = random.Random(9001)
    tag = 0x10

    # send a whole header-only event in the last 32 edges of the clear time, to be ignored
    early = ACCEPT - 20
    for stream in range(model.STREAMS):
        stim.put(stream, early, header_word(tag - 1), last=True)

    # header at the last ignored edge and at the first accepted edge
    stim.send(1, ACCEPT - 1, [(header_word(tag), 0)] + [(t, 0) for t in physics_tracks(rng, 19, [0])]
              + [(track_at(300, 900), 1)])
    stim.put(0, ACCEPT, header_word(tag), last=True)
    for stream in (2, 3):
        words = [(header_word(tag), 0)] + [(track_at(300, 900), 0)] * 9 + [(track_at(300, 900), 1)]
        stim.send(stream, ACCEPT + stream - 1, words)

    # ordinary event
    stim.event(tag + 1, slot(0), physics_event(rng, [40, 45, 50, 35]))

    # reset while stream 3 is still sending its event
    second = slot(1)
    stim.event(tag + 2, second, physics_event(rng, [60, 60, 60, 300]))
    reset_edge = second + 120
    stim.reset(reset_edge, 5)
    release = reset_edge + 5

    # stream 0 sends the next header during reset, the others after the accept point
    stim.put(0, reset_edge + 2, header_word(tag + 3), last=True)
    starts = {1: release + model.ACCEPT_DELAY, 2: release + model.ACCEPT_DELAY + 1,
              3: max(stim.words[3]) + 1}
    for stream, start in starts.items():
        tracks = physics_tracks(rng, 20, [100])
        words = [(header_word(tag + 3), 0)] + [(t, i == 19) for i, t in enumerate(tracks)]
        stim.send(stream, start, words)

    # event whose vertex words are cut by a one-edge reset
    fourth_start = slot(2, 100)
    fourth = physics_event(rng, [200, 200, 200, 200])
    ends = stim.event(tag + 4, fourth_start, fourth)
    one_edge = max(ends) + estimated_latency(200, 64) - 4
    stim.reset(one_edge, 1)
    accept = one_edge + 1 + model.ACCEPT_DELAY

    # two first headers at the accept point, then normal traffic
    stim.event(tag + 5, [accept + 1, accept, accept, accept + 1], physics_event(rng, [10, 10, 10, 10]))
    stim.event(tag + 6, accept + 100, physics_event(rng, [50, 50, 50, 50]))
    stim.event(tag + 7, accept + 100 + SLOT, physics_event(rng, [50, 40, 30, 20]))

    def check(results):
        for result in results.values():
            tags = [d["tag"] for d in result.details]
            require(tags == [tag + 1, tag + 4, tag + 6, tag + 7], f"processed tags {tags}")
            require(len(result.resets) == 2, "expected two later resets")
            segments = result.segments
            require(segments[0].first_tag == tag and ACCEPT - 32 < early < ACCEPT - 1,
                    "the event inside the clear time was not ignored")
            require(segments[1].first_tag == tag + 3
                    and segments[2].first_tag == tag + 5, "event F differs from the plan")
            require(segments[2].release_edge == one_edge + 1, "the last reset is not one edge")
            require(result.details[0]["tracks"] == [40, 45, 50, 35], "events slipped after reset")
            check_rate(result)

    about = ("Resets in mid-event, during a header sent in reset, and of one edge aimed at the "
             "vertex words, with an ignored event inside the clear time and headers at the last "
             "ignored and first accepted edges.")
    return stim, check, about


def build_random():
    stim = Stimulus()
    rng = random.Random(10001)
    tag = rng.randint(0, 255)
    preamble(stim, tag)
    for number in range(5):
        tag = (tag + 1) & 0xFF
        start = slot(number, 10 * number + rng.randint(0, 9))

        # packet of random registers before the event, with bx0 in every other slot
        writes = [(rng.choice([0, 1, 2, 3, 0x10 + rng.randint(0, 15), rng.randint(0, 255)]),
                   rng.getrandbits(16)) for _ in range(rng.randint(1, 5))]
        writes = [(a, d & 0x00FF if a == 0 else d) for a, d in writes]
        writes = [(a, (d & 0xFF0F) | 0x0A0 if a == 1 else d) for a, d in writes]
        writes = [(a, (d & 0xFF80) | 7 if a == 3 else d) for a, d in writes]
        stim.packet(start - 30, writes, end=rng.random() < 0.8)
        if number % 2 == 0:
            stim.bx0(start - rng.randint(-3, 12))

        counts = [rng.choice([0, rng.randint(1, 300)]) for _ in range(4)]
        def gaps():
            return rng.choice([0, 0, 0, 1, 2])

        starts = [start] + [start + rng.randint(0, 8) for _ in range(3)]
        rng.shuffle(starts)
        stim.event(tag, starts,
                   physics_event(rng, counts, rng.randint(2, 6)), gaps)

        # stray words between events
        for stream in range(model.STREAMS):
            edge = stim.free_edge(stream, max(stim.words[stream]) + 2)
            kind = rng.choice(["track", "reserved"])
            data = physics_tracks(rng, 1, [0])[0] if kind == "track" else reserved_word(rng.getrandbits(94))
            stim.put(stream, edge, data, last=rng.random() < 0.5)

    def check(results):
        for result in results.values():
            require(len(result.details) == 5, "expected five events")
            require(len({repr(d["settings"]) for d in result.details}) > 1, "settings never change")
            require(any(t == 0 for d in result.details for t in d["tracks"]), "no empty stream")
            check_rate(result)

    about = "Random legal traffic with gaps, stray words and random configuration packets."
    return stim, check, about


def build_prompt():
    stim = Stimulus()
    rng = random.Random(11001)
    tag = 0x30
    preamble(stim, tag)

    def event_tracks():
        streams = []
        for stream in range(model.STREAMS):
            tracks = []

            # large displaced vertex and a smaller prompt one
            tracks += [track_at(300, 6000, disp=1) for _ in range(20)]
            tracks += [track_at(300, 6000, hchi=1) for _ in range(10)]
            tracks += [track_at(300, 6000) for _ in range(2)]
            tracks += [track_at(700, 5000) for _ in range(25)]
            tracks += [track_at(699, 3000, disp=stream & 1) for _ in range(5)]

            # ambiguous tracks between 700 and 705, prompt and not
            tracks += [track_at(703, 2000, disp=i & 1) for i in range(8)]
            tracks += [track_at(705, 4000) for _ in range(10)]

            # tracks failing one cut each
            tracks += [track_at(500, 63, qual=15, chi2=0)]
            tracks += [track_at(500, 4000, qual=1, chi2=0)]
            tracks += [track_at(500, 4000, qual=15, chi2=12)]
            tracks += physics_tracks(rng, 40, [-1000, 1500])
            rng.shuffle(tracks)
            streams.append(tracks)
        return streams

    for number in range(3):
        stim.event(tag + 1 + number, slot(number), event_tracks())

    def check(results):
        base, final = results["base"], results["final"]
        require(any(w >> 48 for w in final.vertex), "no prompt field")
        require(any(max(d["final_sums"]["p"]) > 65535 for d in final.details), "prompt sums below 65,536")
        require(base.vertex != final.vertex, "revisions agree")
        first_base = [w & 0x3FF for w in base.vertex[:8]]
        first_final = [w & 0x3FF for w in final.vertex[:8]]
        require(first_base[0] != first_final[0], "the prompt sum does not change the leading vertex")
        moved = []
        for d in final.details:
            rank = {c: position for position, c in enumerate(d["first_order"])}
            moved += [e["prompt"] for entries in d["lists"] for e in entries if rank[e["o"]] < rank[e["a"]]]
        require(True in moved and False in moved, "moved entries are not both prompt and not prompt")
        for result in results.values():
            check_rate(result)

    about = ("Displaced and high-chi2 tracks mixed with prompt ones, prompt sums above 65,535, "
             "and tracks failing each quality cut.")
    return stim, check, about


def build_saturate():
    stim = Stimulus()
    rng = random.Random(12001)
    tag = 0x50
    preamble(stim, tag)

    # heavy vertex over 255 tracks in one bin on two streams
    first = [
        [track_at(500, 6000) for _ in range(300)] + physics_tracks(rng, 100, [-2000]),
        [track_at(500, 6000) for _ in range(300)] + physics_tracks(rng, 50, [-2000]),
        physics_tracks(rng, 512, [-2000, 1000]) + [track_at(800, 9000) for _ in range(18)],
        physics_tracks(rng, 200, [1000]),
    ]
    ends = stim.event(tag + 1, slot(0), first)

    # configuration words on streams 1 to 3 must be ignored
    for stream in (1, 2, 3):
        edge = max(stim.words[stream]) + 3
        stim.send(stream, edge, [(config_word(0x00, 0x3FFF), 0), (config_word(0x03, 0x3FF, True), 1)])

    # MIN_TRACKS of 300 makes a saturated count fail the peak test
    stim.packet(max(ends) + 5, [(0x03, 300)])
    stim.bx0(max(ends) + 12)

    # saturated counts at 401 (high bin of a word) and 700 (low bin) reach MIN_TRACKS, and
    # bin 300 falls short of it by less than 32
    second = [
        [track_at(200, 3000) for _ in range(300)] + [track_at(210, 3000) for _ in range(60)]
        + [track_at(300, 3000) for _ in range(140)],
        [track_at(210, 3000) for _ in range(250)] + [track_at(300, 3000) for _ in range(140)],
        [track_at(600, 2000) for _ in range(150)] + [track_at(401, 2500) for _ in range(300)]
        + [track_at(700, 2500) for _ in range(50)],
        [track_at(600, 2000) for _ in range(150)] + [track_at(700, 2500) for _ in range(300)]
        + [track_at(401, 2500) for _ in range(50)],
    ]

    # reserved words and stray tracks inside and between events
    start = slot(1, 120)
    for stream in range(model.STREAMS):
        stim.put(stream, start - 2, track_at(900, 9000), last=stream == 2)
        stim.put(stream, start + 7, reserved_word(track_at(900, 9000)), last=True)
    stim.put(0, start + 9, config_word(0x02, 60, spare=1 << 90), last=True)
    stim.event(tag + 2, start, second)
    stim.event(tag + 3, slot(3), physics_event(rng, [100, 100, 100, 100]))

    def check(results):
        for result in results.values():
            d1, d2, d3 = result.details
            require(d1["dropped"][2] == 18, "tracks past 512 not dropped")
            require(max(max(c) for c in d1["raw_counts"]) > 255, "no count past 255")
            require(max(d1["final_sums"]["w"]) > 16777215, "no weight sum past 16,777,215")
            require(max(d1["final_sums"]["c"]) > 511, "no track count past 511")
            words = result.vertex[:8]
            require(any((w >> 24) & 0xFFFFFF == 0xFFFFFF for w in words), "weight field not saturated")
            require(any((w >> 15) & 0x1FF == 0x1FF for w in words), "count field not saturated")
            require(800 not in d1["candidates"], "a dropped track made a peak")
            require(d2["settings"]["min_tracks"] == 300, "MIN_TRACKS not active")
            require(200 not in d2["candidates"] and 600 in d2["candidates"] and 210 in d2["candidates"],
                    "count saturation does not decide the peaks")
            require(900 not in d2["candidates"], "a stray or reserved word was taken")
            require(d2["tracks"] == [500, 390, 500, 500], "the second event changed length")
            short = 300 - sum(c[300] for c in d2["hist_counts"])
            require(0 < short <= 32 and 300 not in d2["candidates"],
                    "bin 300 does not fall short of MIN_TRACKS by less than 32")
            for bin_ in (401, 700):
                counts = [c[bin_] for c in d2["raw_counts"]]
                require(sum(min(c, 255) for c in counts) >= 300 > sum(c % 256 for c in counts),
                        f"the saturated count of bin {bin_} does not decide its peak")
                require(bin_ in d2["candidates"], f"bin {bin_} is not a candidate")
            require(all(d["settings"]["pt_min"] == 64 for d in (d2, d3))
                    and d3["settings"]["min_tracks"] == 300,
                    "configuration from streams 1 to 3 was taken")
            check_rate(result)

    about = ("Saturation of the bin count in low and high bins, weight, weight sum and track "
             "count, more than 512 tracks, reserved words, configuration words on streams 1 to 3 "
             "and stray tracks.")
    return stim, check, about


RUNS = ["workload", "latency", "empty", "ambiguous", "boundary", "reassign", "ties", "config",
        "reset", "random", "prompt", "saturate"]


def build(name, k):
    builders = {
        "workload": build_workload, "latency": build_latency, "empty": build_empty,
        "ambiguous": build_ambiguous, "boundary": build_boundary,
        "reassign": lambda: build_reassign(k), "ties": lambda: build_ties(k),
        "config": build_config, "reset": build_reset,
        "random": build_random, "prompt": build_prompt, "saturate": build_saturate,
    }
    return builders[name]()


# Case files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_run(folder, name, edges, results, about):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "about.txt").write_text(
        f"Generated by tests/gen_cases.py from the reference model, do not edit. {about}\n")
    (folder / "stim.hex").write_text(hex_lines((edge.pack() for edge in edges), 100))
    for revision, result in results.items():
        target = folder / revision
        target.mkdir(exist_ok=True)
        counts = [len(edges), len(result.vertex)] + [len(words) for words in result.association]
        counts += [len(result.event_edges), len(result.resets)]
        (target / "counts.hex").write_text(hex_lines(counts, 8))
        (target / "vtx.hex").write_text(hex_lines(result.vertex, 16))
        for stream, words in enumerate(result.association):
            (target / f"asc{stream}.hex").write_text(hex_lines(words, 10))
        (target / "events.hex").write_text(hex_lines(result.event_edges, 8))
        resets = [sum(field << (32 * (5 - i)) for i, field in enumerate(entry)) for entry in result.resets]
        (target / "resets.hex").write_text(hex_lines(resets, 48))


def generate(destination, names, k):
    for name in names:
        stim, check, about = build(name, k)
        edges = stim.edges()
        try:
            results = {revision: model.run(edges, revision, k) for revision in model.REVISIONS}
            check(results)
        except (RunError, ValueError) as error:
            raise RunError(f"run {name}: {error}") from error
        write_run(destination / name, name, edges, results, about)
        base, final = totals(results["base"]), totals(results["final"])
        print(f"{name:9s} {len(edges):5d} edges, {base['events']} events, {base['tracks']} tracks, "
              f"{base['candidates']} candidates, {base['ambiguous']} ambiguous entries, "
              f"{base['moved']}/{final['moved']} reassigned (base/final), "
              f"{len(results['base'].resets)} later resets", flush=True)


def compare(left, right):
    differences = []
    comparison = filecmp.dircmp(left, right)
    differences += [str(Path(left, n)) for n in comparison.left_only + comparison.right_only]
    differences += [str(Path(left, n)) for n in comparison.diff_files + comparison.funny_files]
    for sub in comparison.common_dirs:
        differences += compare(Path(left, sub), Path(right, sub))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the committed cases")
    parser.add_argument("runs", nargs="*", default=RUNS, help="runs to build")
    options = parser.parse_args()
    k = model.read_k()
    print(f"K = {k}", flush=True)

    try:
        if options.check:
            with tempfile.TemporaryDirectory() as folder:
                generate(Path(folder), options.runs, k)
                differences = []
                for name in options.runs:
                    if not (CASES / name).is_dir():
                        differences.append(str(CASES / name))
                        continue
                    for path in compare(CASES / name, Path(folder) / name):
                        differences.append(path.replace(folder, str(CASES)))
            for path in differences:
                print(f"differs: {path}")
            print("cases differ from the generator" if differences else "cases match the generator")
            return 1 if differences else 0

        for name in options.runs:
            shutil.rmtree(CASES / name, ignore_errors=True)
        generate(CASES, options.runs, k)
        return 0
    except (RunError, ValueError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
