# Siwa-PVF reference model

import re
from pathlib import Path

REVISIONS = ("base", "final")
STREAMS = 4
BINS = 1024
MAX_TRACKS = 512
LIST_ENTRIES = 64
VERTEX_WORDS = 8
ACCEPT_DELAY = 140
DEFAULT_K = 32

TYPE_TRACK = 0
TYPE_HEADER = 1
TYPE_CONFIG = 2
TYPE_RESERVED = 3

CONFIG_FILE = Path(__file__).resolve().parent.parent / "rtl" / "siwa_config.vh"


def read_k(path=CONFIG_FILE):
    try:
        text = Path(path).read_text()
    except OSError:
        return DEFAULT_K
    match = re.search(r"`define\s+SIWA_K\s+(\d+)", text)
    return int(match.group(1)) if match else DEFAULT_K


# Pin stimulus

class Edge:
    __slots__ = ("rst_n", "bx0", "valid", "last", "data")

    def __init__(self, rst_n=1, bx0=0, valid=None, last=None, data=None):
        self.rst_n = rst_n
        self.bx0 = bx0
        self.valid = list(valid or [0] * STREAMS)
        self.last = list(last or [0] * STREAMS)
        self.data = list(data or [0] * STREAMS)

    def pack(self):
        word = (self.rst_n & 1) << 393 | (self.bx0 & 1) << 392
        for stream in range(STREAMS):
            lane = (self.valid[stream] & 1) << 97 | (self.last[stream] & 1) << 96
            lane |= self.data[stream] & ((1 << 96) - 1)
            word |= lane << (98 * stream)
        return word

    @classmethod
    def unpack(cls, word):
        edge = cls((word >> 393) & 1, (word >> 392) & 1)
        for stream in range(STREAMS):
            lane = word >> (98 * stream)
            edge.valid[stream] = (lane >> 97) & 1
            edge.last[stream] = (lane >> 96) & 1
            edge.data[stream] = lane & ((1 << 96) - 1)
        return edge


# Input words

def word_type(data):
    return (data >> 94) & 3


def track_word(pt, z0, qual=15, chi2=0, disp=0, hchi=0, spare=0):
    word = TYPE_TRACK << 94
    word |= (pt & 0x3FFF) << 80
    word |= (z0 & 0x1FFF) << 67
    word |= (qual & 0xF) << 63
    word |= (chi2 & 0xF) << 59
    word |= (disp & 1) << 58
    word |= (hchi & 1) << 57
    word |= spare & ((1 << 57) - 1)
    return word


def header_word(tag, spare=0):
    return TYPE_HEADER << 94 | (spare & ((1 << 86) - 1)) << 8 | (tag & 0xFF)


def config_word(addr, data, end=False, spare=0):
    word = TYPE_CONFIG << 94 | (1 << 93 if end else 0)
    word |= (addr & 0xFF) << 80 | (data & 0xFFFF)
    unused = ((1 << 94) - 1) & ~((1 << 93) | (0xFF << 80) | 0xFFFF)
    return word | (spare & unused)


def reserved_word(spare=0):
    return TYPE_RESERVED << 94 | (spare & ((1 << 94) - 1))


def track_fields(data):
    z0 = (data >> 67) & 0x1FFF
    if z0 & 0x1000:
        z0 -= 0x2000
    return {
        "pt": (data >> 80) & 0x3FFF,
        "z0": z0,
        "qual": (data >> 63) & 0xF,
        "chi2": (data >> 59) & 0xF,
        "disp": (data >> 58) & 1,
        "hchi": (data >> 57) & 1,
    }


# Configuration registers

def default_settings():
    return {
        "pt_min": 64,
        "qual_min": 2,
        "chi2_max": 11,
        "window": 6,
        "min_tracks": 1,
        "mult_weight": [64] * 16,
    }


def copy_settings(settings):
    result = dict(settings)
    result["mult_weight"] = list(settings["mult_weight"])
    return result


def write_register(settings, addr, data):
    if addr == 0x00:
        settings["pt_min"] = data & 0x3FFF
    elif addr == 0x01:
        settings["qual_min"] = data & 0xF
        settings["chi2_max"] = (data >> 4) & 0xF
    elif addr == 0x02:
        settings["window"] = data & 0x3F
    elif addr == 0x03:
        settings["min_tracks"] = data & 0x3FF
    elif 0x10 <= addr <= 0x1F:
        settings["mult_weight"][addr - 0x10] = data & 0xFF


# Events and reset

class Event:
    def __init__(self, tag, settings, header_edge):
        self.tag = tag
        self.settings = settings
        self.header_edge = header_edge
        self.tracks = [[] for _ in range(STREAMS)]
        self.dropped = [0] * STREAMS
        self.closed = [None] * STREAMS

    def complete(self):
        return all(edge is not None for edge in self.closed)

    def last_edge(self):
        return max(self.closed)


class StreamState:
    def __init__(self):
        self.open = False
        self.discard = False
        self.seen_header = False
        self.event = None
        self.count = 0


class Segment:
    """Traffic between two resets."""

    def __init__(self, reset_edge):
        self.reset_edge = reset_edge
        self.release_edge = None
        self.first_tag = None
        self.events = []
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.pending = default_settings()
        self.staged = default_settings()
        self.active = default_settings()
        self.activations = []

    def accept_from(self):
        return self.release_edge + ACCEPT_DELAY

    def header(self, stream_id, edge, tag, last):
        stream = self.streams[stream_id]
        if stream.open:
            raise ValueError(f"edge {edge}: header on stream {stream_id} inside an open event")
        if self.first_tag is None:
            self.first_tag = tag

        # discard event F and the tail of any event begun before the accept point
        discard = not stream.seen_header and tag == self.first_tag
        stream.seen_header = True
        stream.open = True
        stream.discard = discard
        if not discard:
            index = stream.count
            stream.count += 1
            expected = (self.first_tag + 1 + index) & 0xFF
            if tag != expected:
                raise ValueError(f"edge {edge}: stream {stream_id} tag {tag:#04x}, expected {expected:#04x}")
            if index == len(self.events):
                self.events.append(Event(tag, copy_settings(self.active), edge))
            stream.event = self.events[index]
        if last:
            self.close(stream_id, edge)

    def track(self, stream_id, edge, data, last):
        stream = self.streams[stream_id]
        if not stream.open:
            return
        if not stream.discard:
            event = stream.event
            if len(event.tracks[stream_id]) < MAX_TRACKS:
                event.tracks[stream_id].append(track_fields(data))
            else:
                event.dropped[stream_id] += 1
        if last:
            self.close(stream_id, edge)

    def close(self, stream_id, edge):
        stream = self.streams[stream_id]
        stream.open = False
        if not stream.discard:
            stream.event.closed[stream_id] = edge

    def configure(self, data):
        addr = (data >> 80) & 0xFF
        write_register(self.pending, addr, data & 0xFFFF)
        if (data >> 93) & 1:
            self.staged = copy_settings(self.pending)

    def processed_events(self):
        events = []
        for event in self.events:
            if not event.complete():
                break
            events.append(event)
        if any(event.complete() for event in self.events[len(events):]):
            raise ValueError("an event completed after an earlier one that never completed")
        return events


def collect_segments(edges):
    if not edges or edges[0].rst_n:
        raise ValueError("the stimulus must begin in reset")
    segments = []
    segment = None
    in_reset = False
    for n, edge in enumerate(edges):
        if not edge.rst_n:
            if not in_reset:
                segment = Segment(n)
                segments.append(segment)
                in_reset = True
            continue
        if in_reset:
            segment.release_edge = n
            in_reset = False
        if n < segment.accept_from():
            continue

        # activation takes the staged set from before this edge's packet end
        staged_before = segment.staged
        if edge.valid[0] and word_type(edge.data[0]) == TYPE_CONFIG:
            segment.configure(edge.data[0])
        if edge.bx0:
            segment.active = copy_settings(staged_before)
            segment.activations.append(n)

        for stream_id in range(STREAMS):
            if not edge.valid[stream_id]:
                continue
            data = edge.data[stream_id]
            kind = word_type(data)
            if kind == TYPE_HEADER:
                segment.header(stream_id, n, data & 0xFF, edge.last[stream_id])
            elif kind == TYPE_TRACK:
                segment.track(stream_id, n, data, edge.last[stream_id])
    return segments


# Track weight and bin

def passes_cuts(track, settings):
    return (track["pt"] >= settings["pt_min"]
            and track["qual"] >= settings["qual_min"]
            and track["chi2"] <= settings["chi2_max"])


def track_weight(pt):
    return min(pt * pt >> 10, 32767)


def z_bin(z0):
    return (z0 + 4096) >> 3


def is_prompt(track):
    return not track["disp"] and not track["hchi"]


def prepare_tracks(tracks, settings):
    return [{
        "index": index,
        "pass": passes_cuts(track, settings),
        "w": track_weight(track["pt"]),
        "bin": z_bin(track["z0"]),
        "prompt": is_prompt(track),
    } for index, track in enumerate(tracks)]


# Histogram and candidates

def stream_histogram(records):
    weights = [0] * BINS
    counts = [0] * BINS
    for record in records:
        if record["pass"]:
            weights[record["bin"]] += record["w"]
            counts[record["bin"]] = min(counts[record["bin"]] + 1, 255)
    return weights, counts


def combine_histograms(histograms):
    sums = [sum(weights[b] for weights, _ in histograms) for b in range(BINS)]
    counts = [sum(counts[b] for _, counts in histograms) for b in range(BINS)]
    return sums, counts


def find_peaks(sums, counts, min_tracks):
    peaks = []
    for b in range(BINS):
        left = sums[b - 1] if b > 0 else 0
        right = sums[b + 1] if b < BINS - 1 else 0
        if sums[b] > left and sums[b] >= right and counts[b] >= min_tracks:
            peaks.append(b)
    return peaks


def select_candidates(peaks, sums, k):
    ordered = sorted(peaks, key=lambda b: (-sums[b], b))
    return ordered[:k], ordered


# Association

def nearest_candidates(bin_, candidates, window):
    inside = [(abs(bin_ - z), c) for c, z in enumerate(candidates) if abs(bin_ - z) <= window]
    inside.sort()
    return inside


def associate_stream(records, candidates, settings, revision):
    count = len(candidates)
    weight_sums = [0] * count
    track_counts = [0] * count
    prompt_sums = [0] * count
    entries = []
    ambiguous_list = []
    stats = {"ambiguous": 0, "listed": 0, "unlisted": 0, "failed": 0, "unassociated": 0,
             "equidistant": 0, "three_windows": 0}

    for record in records:
        entry = {"index": record["index"], "assoc": 0, "cand": 0, "amb": 0, "flag": 0}
        entries.append(entry)
        if not record["pass"]:
            entry["flag"] = 1
            stats["failed"] += 1
            continue
        inside = nearest_candidates(record["bin"], candidates, settings["window"])
        if not inside:
            stats["unassociated"] += 1
            continue

        nearest = inside[0][1]
        entry["assoc"] = 1
        entry["cand"] = nearest
        weight_sums[nearest] += record["w"]
        track_counts[nearest] += 1
        if revision == "final" and record["prompt"]:
            prompt_sums[nearest] += record["w"]
        if len(inside) < 2:
            continue

        entry["amb"] = 1
        stats["ambiguous"] += 1
        stats["equidistant"] += inside[0][0] == inside[1][0]
        stats["three_windows"] += len(inside) >= 3
        if len(ambiguous_list) < LIST_ENTRIES:
            ambiguous_list.append({"w": record["w"], "a": nearest, "o": inside[1][1],
                                   "prompt": record["prompt"], "index": record["index"]})
            stats["listed"] += 1
        else:
            entry["flag"] = 1
            stats["unlisted"] += 1

    sums = {"w": weight_sums, "c": track_counts, "p": prompt_sums}
    return entries, sums, ambiguous_list, stats


# Ranking

def ranking_keys(gathered, settings, revision):
    source = gathered["p"] if revision == "final" else gathered["w"]
    keys = []
    for c in range(len(source)):
        m = min(gathered["c"][c] >> 4, 15)
        keys.append(source[c] * settings["mult_weight"][m])
    return keys


def sort_candidates(keys):
    return sorted(range(len(keys)), key=lambda c: (-keys[c], c))


def reassign(gathered, entries, rank, revision):
    result = {name: list(values) for name, values in gathered.items()}
    moved = 0
    for entry in entries:
        a, o = entry["a"], entry["o"]
        if rank[o] >= rank[a]:
            continue
        moved += 1
        result["w"][a] -= entry["w"]
        result["w"][o] += entry["w"]
        result["c"][a] -= 1
        result["c"][o] += 1
        if revision == "final" and entry["prompt"]:
            result["p"][a] -= entry["w"]
            result["p"][o] += entry["w"]
    return result, moved


# Output words

def vertex_word(c, bin_, weight_sum, track_count, prompt_sum, revision):
    word = 0
    if revision == "final":
        word |= ((prompt_sum >> 10) & 0xFFFF) << 48
    word |= min(weight_sum, 16777215) << 24
    word |= min(track_count, 511) << 15
    word |= (c & 0x1F) << 10
    return word | (bin_ & 0x3FF)


def association_entry(entry):
    return (1 << 17 | (entry["index"] & 0x1FF) << 8 | entry["assoc"] << 7
            | (entry["cand"] & 0x1F) << 2 | entry["amb"] << 1 | entry["flag"])


def association_words(entries):
    if not entries:
        return [1 << 36]
    words = []
    for i in range(0, len(entries), 2):
        word = association_entry(entries[i])
        if i + 1 < len(entries):
            word |= association_entry(entries[i + 1]) << 18
        words.append(word)
    words[-1] |= 1 << 36
    return words


# Processing of one event

def process_event(event, revision, k):
    settings = event.settings
    records = [prepare_tracks(tracks, settings) for tracks in event.tracks]

    histograms = [stream_histogram(stream_records) for stream_records in records]
    sums, counts = combine_histograms(histograms)
    peaks = find_peaks(sums, counts, settings["min_tracks"])
    candidates, ordered_peaks = select_candidates(peaks, sums, k)

    streams = [associate_stream(stream_records, candidates, settings, revision)
               for stream_records in records]
    gathered = {name: [sum(stream[1][name][c] for stream in streams)
                       for c in range(len(candidates))] for name in ("w", "c", "p")}

    first_keys = ranking_keys(gathered, settings, revision)
    first_order = sort_candidates(first_keys)
    rank = [0] * len(candidates)
    for position, c in enumerate(first_order):
        rank[c] = position

    listed = [entry for stream in streams for entry in stream[2]]
    final_sums, moved = reassign(gathered, listed, rank, revision)
    second_keys = ranking_keys(final_sums, settings, revision)
    second_order = sort_candidates(second_keys)

    vertices = [vertex_word(c, candidates[c], final_sums["w"][c], final_sums["c"][c],
                            final_sums["p"][c], revision) for c in second_order[:VERTEX_WORDS]]
    vertices += [0] * (VERTEX_WORDS - len(vertices))
    associations = [association_words(stream[0]) for stream in streams]

    detail = {
        "tag": event.tag,
        "settings": settings,
        "tracks": [len(tracks) for tracks in event.tracks],
        "dropped": list(event.dropped),
        "hist_counts": [hist[1] for hist in histograms],
        "raw_counts": [[sum(1 for r in stream_records if r["pass"] and r["bin"] == b)
                        for b in range(BINS)] for stream_records in records],
        "sums": sums,
        "peaks": ordered_peaks,
        "candidates": candidates,
        "gathered": gathered,
        "first_keys": first_keys,
        "first_order": first_order,
        "final_sums": final_sums,
        "second_keys": second_keys,
        "second_order": second_order,
        "lists": [stream[2] for stream in streams],
        "stream_stats": [stream[3] for stream in streams],
        "entries": [stream[0] for stream in streams],
        "moved": moved,
    }
    return vertices, associations, detail


# Whole run

class Result:
    def __init__(self):
        self.vertex = []
        self.association = [[] for _ in range(STREAMS)]
        self.event_edges = []
        self.resets = []
        self.details = []
        self.segments = []


def run(edges, revision, k=None):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    k = read_k() if k is None else k
    result = Result()
    segments = collect_segments(edges)
    result.segments = segments
    for number, segment in enumerate(segments):
        if number > 0:
            result.resets.append((segment.reset_edge, len(result.vertex),
                                  *[len(words) for words in result.association]))
        for event in segment.processed_events():
            vertices, associations, detail = process_event(event, revision, k)
            result.vertex += vertices
            for stream in range(STREAMS):
                result.association[stream] += associations[stream]
            result.event_edges.append(event.last_edge())
            detail["last_edge"] = event.last_edge()
            detail["header_edge"] = event.header_edge
            detail["segment"] = number
            result.details.append(detail)
    return result
