# Reference model self-test

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import siwa_model as model  # noqa: E402
from siwa_model import config_word, header_word, track_word  # noqa: E402

ACCEPT = 4 + model.ACCEPT_DELAY


def z0_of(bin_):
    return bin_ * 8 - 4096


def edges_from(length, words, resets=((0, 4),), strobes=()):
    """words maps (stream, edge) to (data, last)."""
    edges = [model.Edge() for _ in range(length)]
    for start, count in resets:
        for n in range(start, start + count):
            edges[n].rst_n = 0
    for n in strobes:
        edges[n].bx0 = 1
    for (stream, n), (data, last) in words.items():
        edges[n].valid[stream] = 1
        edges[n].last[stream] = last
        edges[n].data[stream] = data
    return edges


def empty_event(words, tag, edge):
    for stream in range(model.STREAMS):
        words[(stream, edge)] = (header_word(tag), 1)


# Weight and bin

def test_weight_and_bin():
    assert [model.track_weight(pt) for pt in (0, 31, 32, 1000, 5792, 5793, 16383)] == \
        [0, 0, 1, 976, 32761, 32767, 32767]
    assert [model.z_bin(z0) for z0 in (-4096, -4089, -4088, -1, 0, 7, 8, 4095)] == \
        [0, 0, 1, 511, 512, 512, 513, 1023]
    fields = model.track_fields(track_word(16383, -4096, 9, 12, 1, 0, spare=(1 << 57) - 1))
    assert fields == {"pt": 16383, "z0": -4096, "qual": 9, "chi2": 12, "disp": 1, "hchi": 0}
    settings = model.default_settings()
    assert model.passes_cuts({"pt": 64, "qual": 2, "chi2": 11}, settings)
    assert not model.passes_cuts({"pt": 63, "qual": 2, "chi2": 11}, settings)
    assert not model.passes_cuts({"pt": 64, "qual": 1, "chi2": 11}, settings)
    assert not model.passes_cuts({"pt": 64, "qual": 2, "chi2": 12}, settings)


# Peaks at the ends of the range

def test_peak_rule_at_bins_0_and_1023():
    sums = [0] * model.BINS
    counts = [0] * model.BINS
    sums[0], counts[0] = 9, 1
    sums[1023], counts[1023] = 7, 1
    assert model.find_peaks(sums, counts, 1) == [0, 1023]
    sums[0] = 5
    assert model.find_peaks(sums, counts, 1) == [0, 1023]

    # plateaus go to the lower bin
    sums[1], counts[1] = 5, 1
    sums[1022], counts[1022] = 7, 1
    assert model.find_peaks(sums, counts, 1) == [0, 1022]

    # MIN_TRACKS and zero sums
    assert model.find_peaks(sums, counts, 2) == []
    counts[600] = 3
    assert model.find_peaks(sums, counts, 1) == [0, 1022]


# Ties

def test_ties():
    sums = [0] * model.BINS
    for bin_ in (700, 300, 500):
        sums[bin_] = 100
    sums[900] = 101
    candidates, _ = model.select_candidates([300, 500, 700, 900], sums, 3)
    assert candidates == [900, 300, 500]
    assert model.nearest_candidates(402, [404, 400, 410], 6) == [(2, 0), (2, 1)]
    assert model.sort_candidates([5, 9, 5, 9]) == [1, 3, 0, 2]


def test_tied_distance_in_an_event():
    words = {}
    empty_event(words, 1, ACCEPT)
    tracks = [track_word(2000, z0_of(400), 15, 0)] * 3 + [track_word(2000, z0_of(404), 15, 0)] * 2
    tracks += [track_word(100, z0_of(402), 15, 0, 1), track_word(320, z0_of(403), 15, 0)]
    words[(0, 200)] = (header_word(2), 0)
    for number, data in enumerate(tracks):
        words[(0, 201 + number)] = (data, number == len(tracks) - 1)
    for stream in (1, 2, 3):
        words[(stream, 200)] = (header_word(2), 1)
    result = model.run(edges_from(220, words), "final", 32)

    # the track at 402 goes to candidate 0 (bin 400), its other candidate is 1 (bin 404)
    assert result.details[0]["candidates"] == [400, 404]
    entry = (result.association[0][2] >> 18) & 0x3FFFF
    assert entry == 1 << 17 | 5 << 8 | 1 << 7 | 0 << 2 | 1 << 1
    assert result.details[0]["lists"][0][5] == {"w": 9, "a": 0, "o": 1, "prompt": False, "index": 5}
    assert result.details[0]["lists"][0][6] == {"w": 100, "a": 1, "o": 0, "prompt": True, "index": 6}


# Reassignment

def test_reassignment_uses_first_ranks_in_any_order():
    gathered = {"w": [1000, 900, 50], "c": [10, 9, 1], "p": [1000, 900, 50]}
    rank = [1, 0, 2]
    entries = [
        {"w": 30, "a": 0, "o": 1, "prompt": True},
        {"w": 20, "a": 0, "o": 1, "prompt": False},
        {"w": 40, "a": 1, "o": 0, "prompt": True},
        {"w": 10, "a": 2, "o": 0, "prompt": True},
        {"w": 5, "a": 0, "o": 2, "prompt": True},
    ]
    expected = {"w": [960, 950, 40], "c": [9, 11, 0], "p": [980, 930, 40]}
    for seed in range(6):
        shuffled = list(entries)
        random.Random(seed).shuffle(shuffled)
        assert model.reassign(gathered, shuffled, rank, "final") == (expected, 3)
    base, moved = model.reassign(gathered, entries, rank, "base")
    assert base["p"] == gathered["p"] and moved == 3


# Whole event by hand

def test_single_vertex_event():
    words = {}
    empty_event(words, 9, ACCEPT)
    words[(0, 200)] = (header_word(10), 0)
    words[(0, 201)] = (track_word(1000, 0, 2, 11), 0)
    words[(0, 202)] = (track_word(2000, 7, 15, 0), 1)
    words[(1, 201)] = (header_word(10), 0)
    words[(1, 202)] = (track_word(3000, 0, 1, 0), 1)
    for stream in (2, 3):
        words[(stream, 200 + stream)] = (header_word(10), 1)
    edges = edges_from(210, words)

    base = model.run(edges, "base", 32)
    final = model.run(edges, "final", 32)
    word = 4882 << 24 | 2 << 15 | 0 << 10 | 512
    assert base.vertex == [word] + [0] * 7
    assert final.vertex == [4 << 48 | word] + [0] * 7
    assert base.association == [[1 << 36 | 0x20180 << 18 | 0x20080], [1 << 36 | 0x20001], [1 << 36], [1 << 36]]
    assert base.event_edges == [203]


# Configuration at bx0

def test_configuration_at_bx0_edges():
    words = {}
    empty_event(words, 0, ACCEPT)

    # PT_MIN 1000 staged, then a packet for PT_MIN 3000 whose end meets bx0
    words[(0, 150)] = (config_word(0x00, 1000, True), 0)
    words[(0, 160)] = (config_word(0x00, 3000, True), 0)

    # event 1 header at the bx0 edge takes PT_MIN 1000
    words[(0, 160 + 1)] = (header_word(1), 1)
    for stream in (1, 2, 3):
        words[(stream, 160)] = (header_word(1), 1)

    # event 2 with stream 0 before and stream 3 after the next bx0
    words[(0, 300)] = (header_word(2), 1)
    for stream in (1, 2):
        words[(stream, 300)] = (header_word(2), 1)
    words[(3, 302)] = (header_word(2), 1)

    # event 3 after it
    empty_event(words, 3, 400)
    result = model.run(edges_from(410, words, strobes=(160, 301)), "base", 32)
    assert [d["settings"]["pt_min"] for d in result.details] == [1000, 1000, 3000]


def test_unused_addresses_and_bits():
    settings = model.default_settings()
    model.write_register(settings, 0x01, 0xFFA5)
    model.write_register(settings, 0x02, 0xFFFF)
    for addr in (0x04, 0x0F, 0x20, 0xFF):
        model.write_register(settings, addr, 0xFFFF)
    expected = model.default_settings()
    expected.update(qual_min=5, chi2_max=10, window=63)
    assert settings == expected


# Reset

def test_reset_discard_rule():
    words = {}

    # header at R + 139 is ignored, the one at R + 140 is event F
    words[(1, ACCEPT - 1)] = (header_word(0x40), 0)
    words[(1, ACCEPT)] = (track_word(3000, 0), 1)
    words[(0, ACCEPT)] = (header_word(0x41), 1)
    for stream in (1, 2, 3):
        words[(stream, ACCEPT + 5)] = (header_word(0x41), 1)
    empty_event(words, 0x42, 200)
    result = model.run(edges_from(260, words), "base", 32)
    assert result.segments[0].first_tag == 0x41
    assert [d["tag"] for d in result.details] == [0x42]

    # stream 0's header in reset, the others after the accept point
    words = {}
    empty_event(words, 0x10, ACCEPT)
    empty_event(words, 0x11, 200)
    words[(0, 302)] = (header_word(0x12), 1)
    for stream in (1, 2, 3):
        words[(stream, 306 + model.ACCEPT_DELAY)] = (header_word(0x12), 1)
    empty_event(words, 0x13, 500)
    result = model.run(edges_from(510, words, resets=((0, 4), (300, 5))), "base", 32)
    assert [d["tag"] for d in result.details] == [0x11, 0x13]
    assert result.resets == [(300, 8, 1, 1, 1, 1)]

    # tag F comes round again after 256 events and is processed then
    words = {}
    for number in range(258):
        empty_event(words, number & 0xFF, ACCEPT + 2 * number)
    result = model.run(edges_from(ACCEPT + 520, words), "base", 32)
    assert len(result.details) == 257 and result.details[255]["tag"] == 0


def test_one_edge_reset():
    words = {}
    empty_event(words, 0x20, ACCEPT)
    empty_event(words, 0x21, 200)

    # R is 251, so stream 0's header at R + 139 is ignored and stream 1's at R + 140 is F
    words[(0, 250 + model.ACCEPT_DELAY)] = (header_word(0x22), 1)
    for stream in (1, 2, 3):
        words[(stream, 251 + model.ACCEPT_DELAY)] = (header_word(0x22), 1)
    empty_event(words, 0x23, 400)
    result = model.run(edges_from(410, words, resets=((0, 4), (250, 1))), "base", 32)
    assert result.segments[1].first_tag == 0x22
    assert [d["tag"] for d in result.details] == [0x21, 0x23]


# Committed cases

def test_committed_case_matches():
    folder = ROOT / "tests" / "cases" / "ties"
    stim = [model.Edge.unpack(int(line, 16)) for line in (folder / "stim.hex").read_text().split()]
    for revision in model.REVISIONS:
        result = model.run(stim, revision)
        expected = [int(line, 16) for line in (folder / revision / "vtx.hex").read_text().split()]
        assert result.vertex == expected
