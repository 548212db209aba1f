import random
from fractions import Fraction

import pytest

import tables
import vertex_model as vm

GEOMETRY = vm.make_tables()


def flat_tables(pt=640, cos=16384, sin=0, sinh=0, cosh=4096, eta=0, weight=1):
    lane = {
        "curvature": [tables.pack_curvature(pt)] * 256,
        "azimuth": [tables.pack_azimuth(cos, sin)] * 256,
        "polar": [tables.pack_polar(sinh, cosh, eta, weight)] * 256,
    }
    return [{name: list(entries) for name, entries in lane.items()} for copy in range(4)]


def track_beats(words, event=1):
    if not words:
        return [(0b0000, True, event, 0)]
    beats = []
    for start in range(0, len(words), 4):
        group = words[start:start + 4]
        last = start + 4 >= len(words)
        beats.append(((1 << len(group)) - 1, last, event, vm.make_track_data(group)))
    return beats


def seed_beats(seeds, event=1):
    if not seeds:
        return [(False, True, event, 0)]
    return [(True, position == len(seeds) - 1, event, vm.make_seed_word(*seed))
            for position, seed in enumerate(seeds)]


def decision(words, seeds, regs=None, table_set=None, seed_slots=8, event=1):
    word = vm.decide(track_beats(words, event), seed_beats(seeds, event), regs or {},
                     table_set or GEOMETRY, seed_slots)
    return vm.decode_decision(word)


def plain_track(z0, phi=8, d0=0, curvature=0):
    return vm.make_track_word(curvature, phi, 0, z0, d0)


# record arithmetic

def test_record_products_floor_towards_minus_infinity():
    lane = flat_tables(pt=1280, cos=9830, sin=-13107, sinh=8192, cosh=9159, eta=-300, weight=9)[0]
    word = vm.make_track_word(0, -700, 0, -123, 45)
    record = vm.track_record(word, lane, vm.DEFAULT_REGS["quality"], True)
    assert record == {"pt": 1280, "px": 47, "py": -64, "pz": 160, "e": 178,
                      "phi": -700, "eta": -300, "z0": -123, "d0": 45, "weight": 9}


def test_record_saturation_and_extremes():
    lane = flat_tables(pt=65535, cos=32767, sin=-32768, sinh=-32768, cosh=65535)[0]
    record = vm.track_record(plain_track(0), lane, vm.DEFAULT_REGS["quality"], True)
    assert (record["px"], record["py"], record["pz"], record["e"]) == (4095, -4096, -32768, 65534)


def test_record_weight_needs_keep_and_quality():
    lane = flat_tables(weight=7)[0]
    quality = vm.DEFAULT_REGS["quality"]
    assert vm.track_record(plain_track(0), lane, quality, False)["weight"] == 0
    assert vm.track_record(vm.make_track_word(0, 0, 0, 0, hitpattern=0b0001111), lane, quality, True)["weight"] == 7
    assert vm.track_record(vm.make_track_word(0, 0, 0, 0, hitpattern=0b0000111), lane, quality, True)["weight"] == 0
    strict = 0b000011 << 17 | 0b010 << 14 | 1 << 11 | 0b011 << 8 | 0x5 << 4 | 0x6
    passing = dict(chi2rphi=6, chi2rz=5, bendchi2=3, hitpattern=1, mva=2, mva_other=3)
    assert vm.track_record(vm.make_track_word(0, 0, 0, 0, **passing), lane, strict, True)["weight"] == 7
    for name, value in (("chi2rphi", 7), ("chi2rz", 6), ("bendchi2", 4), ("hitpattern", 0), ("mva", 1), ("mva_other", 2)):
        failing = dict(passing, **{name: value})
        assert vm.track_record(vm.make_track_word(0, 0, 0, 0, **failing), lane, strict, True)["weight"] == 0, name


def test_record_uses_table_index_bits_only():
    lane = GEOMETRY[0]
    coarse = vm.make_track_word(vm.curvature_for_index(5, 0), vm.phi_for_index(200, 0), vm.tanl_for_index(17, 0), 0)
    fine = vm.make_track_word(vm.curvature_for_index(5, 0x7F), vm.phi_for_index(200, 0), vm.tanl_for_index(17, 0xFF), 0)
    first = vm.track_record(coarse, lane, 0, True)
    second = vm.track_record(fine, lane, 0, True)
    assert first == second
    assert first["pt"] == lane["curvature"][5] & 0xFFFF
    assert first["eta"] == tables.unpack_polar(lane["polar"][17])["eta"]


def test_geometric_table_entries():
    lane = GEOMETRY[0]
    assert tables.unpack_curvature(lane["curvature"][0])["pt"] == 31108
    assert tables.unpack_curvature(lane["curvature"][127])["pt"] == 122
    assert lane["curvature"][127] == lane["curvature"][128]
    assert tables.unpack_azimuth(lane["azimuth"][0]) == {"cos": 16383, "sin": 201}
    assert tables.unpack_azimuth(lane["azimuth"][128]) == {"cos": -16383, "sin": -201}
    assert tables.unpack_polar(lane["polar"][0]) == {"sinh": 128, "cosh": 4098, "eta": 20, "weight": 15, "reserved": 0}
    assert tables.unpack_polar(lane["polar"][127]) == {"sinh": 32640, "cosh": 32896, "eta": 1807, "weight": 1, "reserved": 0}
    weights = [tables.unpack_polar(lane["polar"][k])["weight"] for k in range(128)]
    assert weights == sorted(weights, reverse=True)
    assert all(lane == GEOMETRY[0] for lane in GEOMETRY)


def test_lane_variant_tables_differ_and_are_used_per_lane():
    distinct = vm.make_tables("lanes")
    for name in ("curvature", "azimuth", "polar"):
        assert len({tuple(lane[name]) for lane in distinct}) == 4
    word = vm.make_track_word(vm.curvature_for_index(3), vm.phi_for_index(40), vm.tanl_for_index(9), 11)
    beat = [(0b1111, True, 2, vm.make_track_data([word] * 4))]
    result = vm.evaluate(beat, None, {}, distinct)
    expected = [vm.track_record(word, distinct[lane], vm.DEFAULT_REGS["quality"], True) for lane in range(4)]
    assert result["records"] == expected
    assert len({tuple(sorted(record.items())) for record in expected}) == 4


def test_random_tables_keep_records_in_their_formats():
    generator = random.Random(5)
    for variant in (1, 2, 3):
        table_set = vm.make_tables(variant)
        for trial in range(300):
            lane = generator.randrange(4)
            record = vm.track_record(generator.getrandbits(96), table_set[lane], generator.getrandbits(23), True)
            assert vm.decode_record(vm.encode_record(record)) == record


def test_inverse_helpers_select_their_bins():
    lane = GEOMETRY[0]
    for eta in (-1500, -400, 0, 77, 900):
        index = vm.polar_index(vm.tanl_for_eta(eta, lane))
        found = tables.unpack_polar(lane["polar"][index])["eta"]
        assert all(abs(found - eta) <= abs(tables.unpack_polar(entry)["eta"] - eta) for entry in lane["polar"])
    for pt in (200, 1280, 6400):
        for charge in (1, -1):
            curvature = vm.curvature_for_pt(pt, lane, charge)
            assert (curvature >= 0) == (charge > 0)
            found = lane["curvature"][vm.curvature_index(curvature)] & 0xFFFF
            assert all(abs(found - pt) <= abs((entry & 0xFFFF) - pt) for entry in lane["curvature"])
    assert vm.phi_for_index(tables.azimuth_index(-3.0)) * tables.ANGLE_LSB == pytest.approx(-3.0, abs=0.02)


# fit arithmetic

def test_reciprocal_table():
    assert vm.R(0) == 0
    assert (vm.R(1), vm.R(2), vm.R(3), vm.R(12), vm.R(180), vm.R(255)) == (65536, 32768, 21845, 5461, 364, 257)
    for n in range(1, 256):
        exact = Fraction(65536, n)
        assert abs(vm.R(n) - exact) <= Fraction(1, 2)
        assert vm.R(n) == int(exact + Fraction(1, 2))


def dr2_event():
    words = [plain_track(1980, phi=8)] * 6 + [plain_track(2020, phi=1032)] * 6
    seeds = [(8, 0, 100), (1032, 0, 100)]
    return track_beats(words), seed_beats(seeds)


def test_dr2_far_vertex_chi2_is_exact_within_rounding():
    tracks, seeds = dr2_event()
    result = vm.evaluate(tracks, seeds, {}, flat_tables(weight=1))
    entries = result["bundles"][0] + result["bundles"][1]
    pair = result["pairs"][0]
    assert (pair["s0"], pair["s1"], pair["s2"], pair["d"]) == (12, 24000, 48004800, 57600)

    exact_vertex, exact_chi2 = vm.exact_fit(entries)
    assert (exact_vertex, exact_chi2) == (2000, 4800)
    vertex_error, chi2_error = vm.fit_rounding(entries)
    decided = result["decision"]
    assert (decided["accept"], decided["seed_a"], decided["seed_b"]) == (1, 0, 1)
    assert (decided["chi2"], decided["z_vertex"]) == (4799, 1999)
    assert abs(decided["chi2"] - exact_chi2) <= chi2_error < 2
    assert abs(decided["z_vertex"] - exact_vertex) <= vertex_error

    rejected = pair["s2"] - pair["z_vertex"] * pair["s1"]
    assert rejected == 28800
    assert abs(rejected - exact_chi2) > 10000 * chi2_error


def test_vertex_clamped_to_z0_range():
    words = [plain_track(-4096, phi=8)] * 3 + [plain_track(-4096, phi=1032)] * 3
    result = vm.evaluate(track_beats(words), seed_beats([(8, 0, 10), (1032, 0, 10)]), {}, flat_tables())
    pair = result["pairs"][0]
    assert (pair["s0"], pair["r"], (pair["s1"] * pair["r"]) >> 16) == (6, 10923, -4097)
    assert (result["decision"]["z_vertex"], result["decision"]["chi2"]) == (-4096, 0)


def test_chi2_saturates():
    words = [plain_track(-4096, phi=8)] * 6 + [plain_track(4095, phi=1032)] * 6
    seeds = seed_beats([(8, 0, 10), (1032, 0, 10)])
    result = vm.evaluate(track_beats(words), seeds, {}, flat_tables(weight=15))
    pair = result["pairs"][0]
    assert pair["s0"] == 180 and (pair["d"] * pair["r"]) >> 16 > vm.CHI2_LIMIT
    assert (result["decision"]["chi2"], result["decision"]["accept"]) == (vm.CHI2_LIMIT, 1)
    assert vm.decode_decision(vm.decide(track_beats(words), seeds, {"chi2_max": vm.CHI2_LIMIT - 1},
                                        flat_tables(weight=15)))["accept"] == 0


def test_fit_matches_exact_arithmetic_on_random_bundles():
    generator = random.Random(11)
    checked = 0
    for trial in range(400):
        centre = generator.randrange(-4000, 4000)
        entries = [(max(-4096, min(4095, centre + generator.randrange(-60, 61))), generator.randrange(1, 16))
                   for count in range(generator.randrange(2, 13))]
        model = vm.fit(entries)
        exact_vertex, exact_chi2 = vm.exact_fit(entries)
        vertex_error, chi2_error = vm.fit_rounding(entries)
        assert model["d"] == model["s0"] * exact_chi2
        assert abs(model["z_vertex"] - exact_vertex) <= vertex_error
        if model["chi2"] < vm.CHI2_LIMIT:
            assert abs(model["chi2"] - exact_chi2) <= chi2_error
            checked += 1
    assert checked > 300


# pairing by event number

def numbered_tracks(*numbers):
    return [[(0b0000, True, number, 0)] for number in numbers]


def numbered_seeds(*numbers):
    return [[(False, True, number, 0)] for number in numbers]


def pairing(tracks, seeds):
    return [(vm.event_number(track), None if seed is None else vm.event_number(seed))
            for track, seed in vm.pair_streams(numbered_tracks(*tracks), numbered_seeds(*seeds))]


def test_pairing_equal_numbers():
    assert pairing([5, 6], [5, 6]) == [(5, 5), (6, 6)]


def test_pairing_discards_older_seed_list():
    assert pairing([6], [4, 5, 6]) == [(6, 6)]


def test_pairing_decides_older_track_event_without_seeds():
    assert pairing([5, 6, 9], [6, 9]) == [(5, None), (6, 6), (9, 9)]


def test_pairing_wraps_at_256():
    assert pairing([255, 0], [0]) == [(255, None), (0, 0)]
    assert pairing([0], [254, 255, 0]) == [(0, 0)]


def test_pairing_difference_128_discards_seed_list():
    assert pairing([0], [128]) == []
    assert pairing([128], [0, 128]) == [(128, 128)]
    assert pairing([0, 1], [128, 1]) == [(0, None), (1, 1)]


def test_track_event_without_later_seed_list_waits():
    assert pairing([3, 4], [3]) == [(3, 3)]
    assert pairing([3], []) == []


def test_run_keeps_track_order():
    words = vm.run(numbered_tracks(7, 8, 9), numbered_seeds(6, 8, 9), {}, GEOMETRY)
    decided = [vm.decode_decision(word) for word in words]
    assert [(entry["event"], entry["missing_seeds"]) for entry in decided] == [(7, 1), (8, 0), (9, 0)]


# gathering

def test_six_match_cap_and_bundle_overflow():
    words = [plain_track(z0) for z0 in range(10, 18)]
    result = vm.evaluate(track_beats(words), seed_beats([(8, 0, 10)]), {}, flat_tables())
    assert [entry["track"] for entry in result["bundles"][0]] == [0, 1, 2, 3, 4, 5]
    assert result["decision"]["bundle_overflow"] == 1
    assert result["decision"]["entries"] == 6

    result = vm.evaluate(track_beats(words[:6]), seed_beats([(8, 0, 10)]), {}, flat_tables())
    assert result["decision"]["bundle_overflow"] == 0


def test_matches_taken_in_track_index_order():
    far = 8 + 1024
    words = [plain_track(z0, phi=8 if z0 % 2 == 0 else far) for z0 in range(16)]
    result = vm.evaluate(track_beats(words), seed_beats([(8, 0, 10), (far, 0, 10)]), {}, flat_tables())
    assert [entry["track"] for entry in result["bundles"][0]] == [0, 2, 4, 6, 8, 10]
    assert [entry["track"] for entry in result["bundles"][1]] == [1, 3, 5, 7, 9, 11]
    assert result["decision"]["bundle_overflow"] == 1


def test_cone_limits_and_wrap():
    table_set = flat_tables()
    wide = {"cone_r2": 2**19 - 1}
    track = [vm.make_track_word(0, 0, 0, 0)]
    assert decision(track, [(0, 511, 1)], wide, table_set)["entries"] == 1
    assert decision(track, [(0, -511, 1)], wide, table_set)["entries"] == 1
    assert decision(track, [(0, 512, 1)], wide, table_set)["entries"] == 0
    assert decision(track, [(511, 0, 1)], wide, table_set)["entries"] == 1
    assert decision(track, [(-512, 0, 1)], wide, table_set)["entries"] == 0
    assert decision(track, [(0, 100, 1)], {"cone_r2": 10000}, table_set)["entries"] == 1
    assert decision(track, [(0, 101, 1)], {"cone_r2": 10000}, table_set)["entries"] == 0
    assert decision(track, [(60, 80, 1)], {"cone_r2": 10000}, table_set)["entries"] == 1
    assert decision(track, [(61, 80, 1)], {"cone_r2": 10000}, table_set)["entries"] == 0
    across = [vm.make_track_word(0, 2040, 0, 0)]
    assert decision(across, [(-2040, 0, 1)], {}, table_set)["entries"] == 1


def test_inactive_seed_keeps_its_slot():
    words = [plain_track(0, phi=8), plain_track(0, phi=1032), plain_track(0, phi=-1016)]
    seeds = [(8, 0, 40), (1032, 0, 39), (-1016, 0, 41)]
    result = vm.evaluate(track_beats(words), seed_beats(seeds), {"seed_et_min": 40}, flat_tables())
    assert [len(bundle) for bundle in result["bundles"][:3]] == [1, 0, 1]
    decided = result["decision"]
    assert (decided["seed_count"], decided["pass_pairs"], decided["seed_a"], decided["seed_b"]) == (3, 1, 0, 2)


def test_leading_track_is_highest_pt_not_first_entry():
    table_set = flat_tables()
    for lane in table_set:
        lane["curvature"][100] = tables.pack_curvature(300)
        lane["curvature"][10] = tables.pack_curvature(5000)
    slow = vm.make_track_word(vm.curvature_for_index(100), 8, 0, 0, 10)
    fast = vm.make_track_word(vm.curvature_for_index(10), 8, 0, 0, 3000)
    partner = plain_track(0, phi=1032)
    seeds = [(8, 0, 10), (1032, 0, 10)]
    regs = {"d0_max": 2000}
    result = vm.evaluate(track_beats([slow, fast, partner]), seed_beats(seeds), regs, table_set)
    assert result["bundles"][0][0]["d0"] == 10
    assert result["pairs"][0]["d0_a"] == 3000
    assert result["decision"]["accept"] == 0

    equal = vm.make_track_word(vm.curvature_for_index(10), 8, 0, 0, 10)
    result = vm.evaluate(track_beats([equal, fast, partner]), seed_beats(seeds), regs, table_set)
    assert result["pairs"][0]["d0_a"] == 10
    assert result["decision"]["accept"] == 1


# beats and seeds

def test_seed_overflow():
    seeds = [(8, 0, 10)] * 9
    decided = decision([plain_track(0)], seeds)
    assert (decided["seed_count"], decided["seed_overflow"]) == (8, 1)
    decided = decision([plain_track(0)], seeds[:8])
    assert (decided["seed_count"], decided["seed_overflow"]) == (8, 0)
    decided = decision([plain_track(0)], seeds[:6], seed_slots=5)
    assert (decided["seed_count"], decided["seed_overflow"], decided["pass_pairs"]) == (5, 1, 10)


def test_track_overflow():
    word = plain_track(0)
    full = [(0b1111, False, 3, vm.make_track_data([word] * 4))] * 64
    decided = vm.decode_decision(vm.decide(full + [(0b0001, True, 3, vm.make_track_data([word]))], None, {}, GEOMETRY))
    assert (decided["track_count"], decided["track_overflow"], decided["track_format"]) == (256, 1, 0)
    decided = vm.decode_decision(vm.decide(full + [(0b0000, True, 3, 0)], None, {}, GEOMETRY))
    assert (decided["track_count"], decided["track_overflow"], decided["track_format"]) == (256, 0, 0)
    decided = vm.decode_decision(vm.decide(full[:63] + [(0b1111, True, 3, full[0][3])], None, {}, GEOMETRY))
    assert (decided["track_count"], decided["track_overflow"]) == (256, 0)


def test_keep_format_rules():
    word = plain_track(0)
    data = vm.make_track_data([word] * 4)
    seeds = seed_beats([(8, 0, 10)], 4)

    def flags(keeps):
        beats = [(keep, position == len(keeps) - 1, 4, data) for position, keep in enumerate(keeps)]
        decided = vm.decode_decision(vm.decide(beats, seeds, {}, flat_tables()))
        return decided["track_format"], decided["track_count"], decided["entries"]

    for last in (0b0000, 0b0001, 0b0011, 0b0111, 0b1111):
        assert flags([0b1111, last])[0] == 0
    for last in (0b0010, 0b0101, 0b1000, 0b1110):
        assert flags([0b1111, last])[0] == 1
    assert flags([0b0111, 0b1111]) == (1, 7, 6)
    assert flags([0b0000, 0b0001]) == (1, 1, 1)
    assert flags([0b0100, 0b0000]) == (1, 1, 1)


def test_event_number_from_last_beat():
    data = vm.make_track_data([plain_track(0)] * 4)
    beats = [(0b1111, False, 7, data), (0b0011, True, 8, data)]
    assert vm.decode_decision(vm.decide(beats, None, {}, GEOMETRY))["event"] == 8
    seeds = [(True, False, 5, vm.make_seed_word(8, 0, 10)), (False, True, 8, 0)]
    assert vm.pair_streams([beats], [seeds]) == [(beats, seeds)]


def test_empty_event():
    decided = decision([], [(8, 0, 10), (200, 30, 10)], event=9)
    expected = {name: 0 for name, low, width, is_signed in vm.DECISION_LAYOUT}
    expected.update(event=9, seed_count=2)
    assert decided == expected


def test_missing_seeds_and_error_inputs():
    decided = vm.decode_decision(vm.decide(track_beats([plain_track(0)]), None, {}, GEOMETRY,
                                           reset_error=True, seed_error=True))
    assert (decided["missing_seeds"], decided["seed_count"], decided["accept"], decided["track_count"]) == (1, 0, 0, 1)
    assert (decided["reset_error"], decided["seed_error"]) == (1, 1)
    empty = decision([plain_track(0)], [])
    assert (empty["missing_seeds"], empty["seed_count"], empty["entries"]) == (0, 0, 0)


@pytest.mark.parametrize("seed_slots", [4, 5, 7, 8])
def test_every_pair_of_the_slots_is_evaluated(seed_slots):
    decided = decision([plain_track(0)], [(8, 0, 10)] * seed_slots, seed_slots=seed_slots)
    assert decided["pass_pairs"] == seed_slots * (seed_slots - 1) // 2
    assert (decided["seed_a"], decided["seed_b"], decided["entries"]) == (0, 1, seed_slots)


# selection

def test_mass_from_bundle_sums():
    table_set = flat_tables()
    for lane in table_set:
        lane["azimuth"][64] = tables.pack_azimuth(-16384, 0)
    words = [plain_track(0, phi=8), plain_track(0, phi=1032)]
    seeds = [(8, 0, 10), (1032, 0, 10)]
    assert decision(words, seeds, {}, table_set)["mass2"] == 25
    assert decision(words, seeds, {"mass2_min": 25}, table_set)["accept"] == 1
    assert decision(words, seeds, {"mass2_min": 26}, table_set)["accept"] == 0
    assert decision(words, seeds, {"mass2_max": 24}, table_set)["accept"] == 0
    assert decision(words, seeds, {}, flat_tables())["mass2"] == 0
    result = vm.evaluate(track_beats(words), seed_beats(seeds), {}, flat_tables(cosh=0))
    assert (result["pairs"][0]["m2"], result["decision"]["mass2"]) == (-6400, 0)


def test_best_pair_smallest_chi2_first_in_order():
    words = [plain_track(100, phi=8), plain_track(140, phi=1032), plain_track(120, phi=-1016)]
    seeds = [(8, 0, 10), (1032, 0, 10), (-1016, 0, 10)]
    result = vm.evaluate(track_beats(words), seed_beats(seeds), {}, flat_tables())
    assert [pair["chi2"] for pair in result["pairs"][:2]] == [800, 200]
    assert result["pairs"][7]["chi2"] == 200
    decided = result["decision"]
    assert (decided["seed_a"], decided["seed_b"], decided["chi2"], decided["z_vertex"], decided["pass_pairs"]) == (0, 2, 200, 110, 3)
    decided = decision(words, seeds, {"chi2_max": 199}, flat_tables())
    assert (decided["accept"], decided["pass_pairs"], decided["chi2"], decided["seed_a"], decided["seed_b"]) == (0, 0, 0, 0, 0)


def test_d0_cut_on_both_leading_tracks():
    seeds = [(8, 0, 10), (1032, 0, 10)]
    for d0, passes in ((700, 1), (-700, 1), (701, 0), (-701, 0)):
        words = [plain_track(0, phi=8), plain_track(0, phi=1032, d0=d0)]
        assert decision(words, seeds, {"d0_max": 700}, flat_tables())["accept"] == passes


# decision word

def test_decision_round_trip():
    generator = random.Random(3)
    for trial in range(500):
        word = generator.getrandbits(128)
        assert vm.encode_decision(vm.decode_decision(word)) == word
    for trial in range(500):
        fields = {}
        for name, low, width, is_signed in vm.DECISION_LAYOUT:
            low_limit = -(1 << (width - 1)) if is_signed else 0
            fields[name] = generator.randint(low_limit, low_limit + (1 << width) - 1)
        assert vm.decode_decision(vm.encode_decision(fields)) == fields


def test_decision_field_positions():
    assert vm.encode_decision({"accept": 1}) == 1 << 8
    assert vm.encode_decision({"z_vertex": -1}) == 0x1FFF << 58
    assert vm.encode_decision({"mass2": 0xFFFFFFFF}) == 0xFFFFFFFF << 71
    assert vm.encode_decision({"entries": 127}) == 127 << 121
    assert vm.encode_decision({"late": 1, "latency": 1023}) == 1 << 120 | 1023 << 103
    with pytest.raises(ValueError):
        vm.encode_decision({"chi2": 2**25})
    with pytest.raises(KeyError):
        vm.encode_decision({"chi_2": 1})


def test_random_events_fit_the_decision_fields():
    generator = random.Random(17)
    for trial in range(40):
        table_set = vm.make_tables(trial) if trial % 2 else GEOMETRY
        count = generator.randrange(0, 70)
        beats = []
        for position in range(count):
            keep = 0b1111 if generator.random() < 0.9 else generator.randrange(16)
            data = vm.make_track_data([generator.getrandbits(96) for lane in range(4)])
            beats.append((keep, position == count - 1, trial, data))
        if not beats:
            beats = [(0b0000, True, trial, 0)]
        seeds = [(True, False, trial, generator.getrandbits(64)) for seed in range(generator.randrange(0, 10))]
        seeds.append((False, True, trial, 0))
        regs = {"cone_r2": generator.getrandbits(19), "quality": 0}
        word = vm.decide(beats, seeds, regs, table_set, seed_slots=generator.randrange(4, 9))
        decided = vm.decode_decision(word)
        assert decided["event"] == trial
        assert decided["entries"] <= 6 * decided["seed_count"]


# accept veto, release 1.1

def veto_event(flag):
    """A decision of one passing pair whose only error flag is the one named."""
    near = plain_track(0, phi=8)
    partner = plain_track(0, phi=1032)
    far = plain_track(0, phi=-1016)
    seeds = seed_beats([(8, 0, 10), (1032, 0, 10)])
    flags = {}
    tracks = track_beats([near, partner])
    seed_slots = 8
    if flag == "track_overflow":
        full = (0b1111, False, 1, vm.make_track_data([near, partner, far, far]))
        filler = (0b1111, False, 1, vm.make_track_data([far] * 4))
        tracks = [full] + [filler] * 63 + [(0b0001, True, 1, vm.make_track_data([far]))]
    elif flag == "seed_overflow":
        seeds = seed_beats([(8, 0, 10), (1032, 0, 10), (2040, 0, 10), (2040, 0, 10), (2040, 0, 10)])
        seed_slots = 4
    elif flag == "bundle_overflow":
        tracks = track_beats([near] * 7 + [partner])
    elif flag == "track_format":
        tracks = [(0b0011, False, 1, vm.make_track_data([near, partner])), (0b0001, True, 1, vm.make_track_data([far]))]
    elif flag == "missing_seeds":
        seeds = None
    elif flag is not None:
        flags[flag] = True
    return tracks, seeds, seed_slots, flags


def veto_result(flag, accept_veto):
    tracks, seeds, seed_slots, flags = veto_event(flag)
    return vm.evaluate(tracks, seeds, {"accept_veto": accept_veto}, flat_tables(), seed_slots, **flags)


def test_veto_events_carry_one_flag_each():
    for position, flag in enumerate(vm.ERROR_FLAGS):
        decided = veto_result(flag, 0)["decision"]
        assert vm.error_flags(decided) == 1 << position, flag
        assert vm.encode_decision(decided) >> 113 & 0x7F == 1 << position, flag
    assert vm.error_flags(veto_result(None, 0)["decision"]) == 0


@pytest.mark.parametrize("position", range(7))
def test_each_flag_vetoed_by_its_mask_bit_alone(position):
    flag = vm.ERROR_FLAGS[position]
    free = veto_result(flag, 0)
    others = veto_result(flag, 0x7F ^ 1 << position)
    vetoed = veto_result(flag, 1 << position)
    assert vm.encode_decision(others["decision"]) == vm.encode_decision(free["decision"])
    assert others["vetoed"] == free["vetoed"] == 0
    if flag == "missing_seeds":
        # without a seed list no pair can pass, so there is nothing to veto
        assert free["decision"]["accept"] == 0
        assert vm.encode_decision(vetoed["decision"]) == vm.encode_decision(free["decision"])
        assert vetoed["vetoed"] == 0
        return
    assert free["decision"]["accept"] == 1 and free["decision"]["pass_pairs"] == 1
    assert vetoed["decision"]["accept"] == 0 and vetoed["vetoed"] == 1
    assert vm.encode_decision(vetoed["decision"]) == vm.encode_decision(free["decision"]) ^ 1 << 8


def test_mask_that_vetoes_nothing():
    clean = veto_result(None, 0)
    word = vm.encode_decision(clean["decision"])
    assert clean["decision"]["accept"] == 1
    for mask in (0x7F, 0xFFFFFF80):
        result = veto_result(None, mask)
        assert (vm.encode_decision(result["decision"]), result["vetoed"]) == (word, 0)
    tracks, seeds, seed_slots, flags = veto_event(None)
    assert vm.decide(tracks, seeds, {}, flat_tables()) == vm.decide(tracks, seeds, {"accept_veto": 0}, flat_tables())


def test_veto_needs_a_passing_pair():
    words = [plain_track(0, phi=8, d0=5), plain_track(0, phi=1032)]
    seeds = seed_beats([(8, 0, 10), (1032, 0, 10)])
    result = vm.evaluate(track_beats(words), seeds, {"d0_max": 4, "accept_veto": 0x7F}, flat_tables(), reset_error=True)
    assert (result["decision"]["accept"], result["decision"]["pass_pairs"], result["vetoed"]) == (0, 0, 0)


def test_release_one_registers_unchanged():
    assert set(vm.DEFAULT_REGS) == {"cone_r2", "chi2_max", "d0_max", "mass2_min", "mass2_max", "quality", "seed_et_min"}
    assert vm.VETO_DEFAULT_REGS == {"accept_veto": 0}
    with pytest.raises(KeyError):
        vm.decide(*veto_event(None)[:2], {"vetoes": 1}, flat_tables())


def test_register_map_reads_and_writes():
    registers = vm.RegisterFile(seed_slots=5)
    assert registers.read(0x0000) == (vm.OKAY, vm.IDENTIFIER)
    assert registers.read(0x0004) == (vm.OKAY, 0x25)
    assert registers.read(0x003C) == (vm.OKAY, 0)
    assert registers.read(0x0040) == (vm.OKAY, 0)
    assert registers.read(0x0008) == (vm.OKAY, vm.DEFAULT_REGS["cone_r2"])
    assert registers.write(0x003C, 0xFFFFFFFF) == vm.OKAY
    assert registers.read(0x003C) == (vm.OKAY, 0x7F)
    assert registers.write(0x003E, 0x00000015, strobe=0b0001) == vm.OKAY
    assert registers.read(0x003D) == (vm.OKAY, 0x15)
    assert registers.write(0x003C, 0x0000FF00, strobe=0b0010) == vm.OKAY
    assert registers.read(0x003C) == (vm.OKAY, 0x15)
    assert registers.write(0x0008, 1234) == vm.OKAY
    assert registers.regs == dict(vm.DEFAULT_REGS, cone_r2=1234, accept_veto=0x15)
    for address in (0x0000, 0x0004, 0x0024, 0x0028, 0x002C, 0x0030, 0x0038, 0x0040):
        assert registers.write(address, 0xFFFFFFFF) == vm.SLVERR, hex(address)
    for address in (0x0044, 0x0048, 0x0100, 0x3FFC, 0x9000, 0xFFFC):
        assert registers.write(address, 0x12345678) == vm.SLVERR, hex(address)
        assert registers.read(address) == (vm.SLVERR, 0), hex(address)
    assert registers.read(0x003C) == (vm.OKAY, 0x15)
    with pytest.raises(ValueError):
        registers.read(0x4000)


def test_counters_count_the_accept_sent_and_the_vetoes():
    registers = vm.RegisterFile(seed_slots=8)
    registers.write(0x003C, 1 << vm.ERROR_FLAGS.index("bundle_overflow"))
    sent = []
    for flag in (None, "bundle_overflow", "reset_error", "bundle_overflow", "missing_seeds"):
        tracks, seeds, seed_slots, flags = veto_event(flag)
        word = vm.decide(tracks, seeds, registers.regs, flat_tables(), seed_slots, **flags)
        registers.send(word)
        sent.append(vm.decode_decision(word)["accept"])
    assert sent == [1, 0, 1, 0, 0]
    counts = {name: registers.read(vm.REGISTER_ADDRESSES[name])[1] for name in vm.COUNTERS}
    assert counts == {"events": 5, "accepts": 2, "errors": 4, "late": 0, "latency_max": 0, "vetoes": 2}

    # a write to the read-only counter leaves it
    assert registers.write(0x0040, 0) == vm.SLVERR
    assert registers.read(0x0040) == (vm.OKAY, 2)

    # with the mask cleared the same decision is accepted and not vetoed
    registers.write(0x003C, 0)
    tracks, seeds, seed_slots, flags = veto_event("bundle_overflow")
    registers.send(vm.decide(tracks, seeds, registers.regs, flat_tables(), seed_slots))
    assert (registers.read(0x0028)[1], registers.read(0x0040)[1]) == (3, 2)

    # a word decided under another mask is refused
    registers.write(0x003C, 0x7F)
    with pytest.raises(ValueError):
        registers.send(vm.decide(tracks, seeds, {}, flat_tables(), seed_slots))

    registers.counts["vetoes"] = 0xFFFFFFFF
    registers.send(vm.decide(tracks, seeds, registers.regs, flat_tables(), seed_slots))
    assert registers.read(0x0040) == (vm.OKAY, 0)

    registers.reset()
    assert registers.read(0x003C) == (vm.OKAY, 0)
    assert all(registers.read(vm.REGISTER_ADDRESSES[name]) == (vm.OKAY, 0) for name in vm.COUNTERS)
