"""Bit-exact reference model of the vertex selector decision."""
from fractions import Fraction

try:
    from . import tables as geometry
except ImportError:
    import tables as geometry

DEFAULT_REGS = {
    "cone_r2": 68017,
    "chi2_max": 0x1FFFFFF,
    "d0_max": 4096,
    "mass2_min": 0,
    "mass2_max": 0xFFFFFFFF,
    "quality": 0x000027FF,
    "seed_et_min": 0,
}

REGISTER_WIDTHS = {
    "cone_r2": 19,
    "chi2_max": 25,
    "d0_max": 13,
    "mass2_min": 32,
    "mass2_max": 32,
    "quality": 23,
    "seed_et_min": 13,
    "accept_veto": 7,
}

# release 1.1, kept out of DEFAULT_REGS, whose every key a release 1.0 script writes
VETO_DEFAULT_REGS = {
    "accept_veto": 0,
}

TRACK_BEATS = 64
BUNDLE_DEPTH = 6
CONE_LIMIT = 511
CHI2_LIMIT = 2**25 - 1
Z_LOW = -4096
Z_HIGH = 4095
LAST_KEEPS = (0b0000, 0b0001, 0b0011, 0b0111, 0b1111)

# (name, low bit, width, signed)
TRACK_LAYOUT = (
    ("curvature", 0, 15, True),
    ("phi", 15, 12, True),
    ("tanl", 27, 16, True),
    ("z0", 43, 13, True),
    ("d0", 56, 13, True),
    ("chi2rphi", 69, 4, False),
    ("chi2rz", 73, 4, False),
    ("bendchi2", 77, 3, False),
    ("hitpattern", 80, 7, False),
    ("mva", 87, 3, False),
    ("mva_other", 90, 6, False),
)

SEED_LAYOUT = (
    ("phi", 0, 12, True),
    ("eta", 12, 12, True),
    ("et", 24, 13, False),
)

RECORD_LAYOUT = (
    ("pt", 0, 16, False),
    ("px", 16, 13, True),
    ("py", 29, 13, True),
    ("pz", 42, 16, True),
    ("e", 58, 16, False),
    ("phi", 74, 12, True),
    ("eta", 86, 12, True),
    ("z0", 98, 13, True),
    ("d0", 111, 13, True),
    ("weight", 124, 4, False),
)

ENTRY_LAYOUT = (
    ("z0", 0, 13, True),
    ("weight", 13, 4, False),
    ("pt", 17, 16, False),
    ("d0", 33, 13, True),
)

DECISION_LAYOUT = (
    ("event", 0, 8, False),
    ("accept", 8, 1, False),
    ("seed_a", 9, 3, False),
    ("seed_b", 12, 3, False),
    ("seed_count", 15, 4, False),
    ("track_count", 19, 9, False),
    ("pass_pairs", 28, 5, False),
    ("chi2", 33, 25, False),
    ("z_vertex", 58, 13, True),
    ("mass2", 71, 32, False),
    ("latency", 103, 10, False),
    ("track_overflow", 113, 1, False),
    ("seed_overflow", 114, 1, False),
    ("bundle_overflow", 115, 1, False),
    ("track_format", 116, 1, False),
    ("reset_error", 117, 1, False),
    ("seed_error", 118, 1, False),
    ("missing_seeds", 119, 1, False),
    ("late", 120, 1, False),
    ("entries", 121, 7, False),
)

# decision bits 113 to 119, in the order of the ACCEPT_VETO mask bits
ERROR_FLAGS = ("track_overflow", "seed_overflow", "bundle_overflow", "track_format", "reset_error", "seed_error",
               "missing_seeds")

QUALITY_LAYOUT = (
    ("chi2rphi_max", 0, 4, False),
    ("chi2rz_max", 4, 4, False),
    ("bendchi2_max", 8, 3, False),
    ("hits_min", 11, 3, False),
    ("mva_min", 14, 3, False),
    ("mva_other_min", 17, 6, False),
)


def signed(value, width):
    return geometry.signed(value, width)


def pack(layout, values):
    known = {name for name, low, width, is_signed in layout}
    unknown = set(values) - known
    if unknown:
        raise KeyError(f"unknown fields {sorted(unknown)}")
    word = 0
    for name, low, width, is_signed in layout:
        value = int(values.get(name, 0))
        low_limit = -(1 << (width - 1)) if is_signed else 0
        high_limit = (1 << (width - 1)) - 1 if is_signed else (1 << width) - 1
        if not low_limit <= value <= high_limit:
            raise ValueError(f"{name} = {value} outside {low_limit} to {high_limit}")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack(layout, word):
    values = {}
    for name, low, width, is_signed in layout:
        value = word >> low & ((1 << width) - 1)
        values[name] = signed(value, width) if is_signed else value
    return values


def encode_decision(fields):
    return pack(DECISION_LAYOUT, fields)


def decode_decision(word):
    return unpack(DECISION_LAYOUT, word)


def encode_record(fields):
    return pack(RECORD_LAYOUT, fields)


def decode_record(word):
    return unpack(RECORD_LAYOUT, word)


def encode_entry(fields):
    return pack(ENTRY_LAYOUT, {name: fields[name] for name, low, width, is_signed in ENTRY_LAYOUT})


def decode_entry(word):
    return unpack(ENTRY_LAYOUT, word)


def make_track_word(curvature, phi, tanl, z0, d0=0, chi2rphi=0, chi2rz=0, bendchi2=0,
                    hitpattern=0b1111111, mva=0, mva_other=0):
    return pack(TRACK_LAYOUT, {
        "curvature": curvature, "phi": phi, "tanl": tanl, "z0": z0, "d0": d0,
        "chi2rphi": chi2rphi, "chi2rz": chi2rz, "bendchi2": bendchi2,
        "hitpattern": hitpattern, "mva": mva, "mva_other": mva_other,
    })


def decode_track_word(word):
    return unpack(TRACK_LAYOUT, word)


def make_seed_word(phi, eta, et):
    return pack(SEED_LAYOUT, {"phi": phi, "eta": eta, "et": et})


def decode_seed_word(word):
    return unpack(SEED_LAYOUT, word)


def make_track_data(words):
    if len(words) > 4:
        raise ValueError("a beat carries at most four track words")
    data = 0
    for lane, word in enumerate(words):
        data |= word << (96 * lane)
    return data


def lane_word(data, lane):
    return data >> (96 * lane) & ((1 << 96) - 1)


# table indices and the field values that select them

def curvature_index(curvature):
    return (curvature & 0x7FFF) >> 7


def azimuth_index(phi):
    return (phi & 0xFFF) >> 4


def polar_index(tanl):
    return (tanl & 0xFFFF) >> 8


def curvature_for_index(index, fine=0x40):
    return signed((index & 0xFF) << 7 | (fine & 0x7F), 15)


def phi_for_index(index, fine=0x8):
    return signed((index & 0xFF) << 4 | (fine & 0xF), 12)


def tanl_for_index(index, fine=0x80):
    return signed((index & 0xFF) << 8 | (fine & 0xFF), 16)


def curvature_for_pt(pt, lane_tables, charge=1, fine=0x40):
    """Curvature field whose table entry has the pt (LSB 1/64 GeV) nearest the one asked for.

    A positive charge takes bins of non-negative curvature.
    """
    candidates = [k for k in range(256) if (k < 128) == (charge > 0)]
    best = min(candidates, key=lambda k: (abs((lane_tables["curvature"][k] & 0xFFFF) - pt), k))
    return curvature_for_index(best, fine)


def tanl_for_eta(eta, lane_tables, fine=0x80):
    """tanl field whose table entry has the eta (LSB pi/2048) nearest the one asked for."""
    best = min(range(256), key=lambda k: (abs(geometry.unpack_polar(lane_tables["polar"][k])["eta"] - eta), k))
    return tanl_for_index(best, fine)


def make_tables(variant=None):
    return geometry.make_tables(variant)


def table_writes(tables, broadcast=False):
    """AXI4-Lite (address, data) writes that load the tables, polar low word before high."""
    lanes = tables[:1] if broadcast else tables
    if broadcast and any(lane != tables[0] for lane in tables):
        raise ValueError("broadcast needs equal lanes")
    writes = []
    for lane, contents in enumerate(lanes):
        base = 0x8000 if broadcast else 0x4000 + 0x1000 * lane
        for k in range(256):
            writes.append((base + 4 * k, contents["curvature"][k]))
        for k in range(256):
            writes.append((base + 0x400 + 4 * k, contents["azimuth"][k]))
        for k in range(256):
            entry = contents["polar"][k]
            writes.append((base + 0x800 + 8 * k, entry & 0xFFFFFFFF))
            writes.append((base + 0x804 + 8 * k, entry >> 32))
    return writes


# track lanes

def saturate13(value):
    return max(-4096, min(4095, value))


def passes_quality(track, quality):
    limits = unpack(QUALITY_LAYOUT, quality)
    return (track["chi2rphi"] <= limits["chi2rphi_max"]
            and track["chi2rz"] <= limits["chi2rz_max"]
            and track["bendchi2"] <= limits["bendchi2_max"]
            and bin(track["hitpattern"]).count("1") >= limits["hits_min"]
            and track["mva"] >= limits["mva_min"]
            and track["mva_other"] >= limits["mva_other_min"])


def track_record(word, lane_tables, quality, keep):
    track = decode_track_word(word)
    curvature = geometry.unpack_curvature(lane_tables["curvature"][curvature_index(track["curvature"])])
    azimuth = geometry.unpack_azimuth(lane_tables["azimuth"][azimuth_index(track["phi"])])
    polar = geometry.unpack_polar(lane_tables["polar"][polar_index(track["tanl"])])
    pt = curvature["pt"]
    weight = polar["weight"] if keep and passes_quality(track, quality & 0x7FFFFF) else 0
    return {
        "pt": pt,
        "px": saturate13((pt * azimuth["cos"]) >> 18),
        "py": saturate13((pt * azimuth["sin"]) >> 18),
        "pz": (pt * polar["sinh"]) >> 16,
        "e": (pt * polar["cosh"]) >> 16,
        "phi": track["phi"],
        "eta": polar["eta"],
        "z0": track["z0"],
        "d0": track["d0"],
        "weight": weight,
    }


# fit arithmetic

def R(n):
    if not 0 <= n <= 255:
        raise ValueError(f"reciprocal table has no entry {n}")
    return 0 if n == 0 else (131072 + n) // (2 * n)


def _weights_and_positions(entries):
    pairs = []
    for entry in entries:
        if isinstance(entry, dict):
            pairs.append((entry["z0"], entry["weight"]))
        else:
            pairs.append((entry[0], entry[1]))
    return pairs


def fit(entries):
    """Sums, vertex and chi-square of the entries of both bundles, as the engine forms them."""
    points = _weights_and_positions(entries)
    s0 = sum(weight for z0, weight in points)
    s1 = sum(weight * z0 for z0, weight in points)
    s2 = sum(weight * z0 * z0 for z0, weight in points)
    r = R(s0)
    d = s0 * s2 - s1 * s1
    return {
        "s0": s0,
        "s1": s1,
        "s2": s2,
        "r": r,
        "z_vertex": max(Z_LOW, min(Z_HIGH, (s1 * r) >> 16)),
        "d": d,
        "chi2": min((d * r) >> 16, CHI2_LIMIT),
    }


def exact_fit(entries):
    """Weighted mean of z0 and sum of w (z0 - mean)^2, as exact fractions in z0 units."""
    points = _weights_and_positions(entries)
    total = sum(weight for z0, weight in points)
    if total == 0:
        raise ValueError("no weight to fit")
    mean = Fraction(sum(weight * z0 for z0, weight in points), total)
    chi2 = sum(weight * (z0 - mean) ** 2 for z0, weight in points)
    return mean, Fraction(chi2)


def fit_rounding(entries):
    """Largest distance of the model's z_vertex and chi2 from the exact ones.

    R(n) is within 1/2 of 65536/n, and the shift floors, so z_vertex is within
    |S1|/131072 + 1 and chi2 (below its cap) within D/131072 + 1.
    """
    sums = fit(entries)
    return Fraction(abs(sums["s1"]), 131072) + 1, Fraction(sums["d"], 131072) + 1


# event arithmetic

def _complete(beats, kind):
    if not beats:
        raise ValueError(f"a {kind} needs at least one beat")
    for position, beat in enumerate(beats):
        if bool(beat[1]) != (position == len(beats) - 1):
            raise ValueError(f"{kind} beat {position} has last {'set' if beat[1] else 'clear'}")


def event_number(beats):
    return beats[-1][2] & 0xFF


def _registers(regs):
    merged = dict(DEFAULT_REGS, **VETO_DEFAULT_REGS)
    for name, value in regs.items():
        if name not in merged:
            raise KeyError(f"unknown register {name}")
        merged[name] = value & ((1 << REGISTER_WIDTHS[name]) - 1)
    return merged


def error_flags(decision):
    return sum(decision[name] << position for position, name in enumerate(ERROR_FLAGS))


def in_cone(record, seed, cone_r2):
    deta = record["eta"] - seed["eta"]
    dphi = signed((record["phi"] - seed["phi"]) & 0xFFF, 12)
    return abs(deta) <= CONE_LIMIT and abs(dphi) <= CONE_LIMIT and deta * deta + dphi * dphi <= cone_r2


def leading_entry(bundle):
    best = bundle[0]
    for entry in bundle[1:]:
        if entry["pt"] > best["pt"]:
            best = entry
    return best


def pair_order(seed_slots):
    return [(a, b) for a in range(seed_slots) for b in range(a + 1, seed_slots)]


def evaluate(track_beats, seed_beats, regs, tables, seed_slots=8, reset_error=False, seed_error=False):
    """Every intermediate result of one event, with its decision fields under "decision"."""
    if not 4 <= seed_slots <= 8:
        raise ValueError(f"SEED_SLOTS {seed_slots} outside 4 to 8")
    regs = _registers(regs)
    _complete(track_beats, "track event")

    # track beats
    records = []
    track_count = 0
    track_format = 0
    track_overflow = 0
    for position, (keep, last, event, data) in enumerate(track_beats):
        if not 0 <= keep <= 15:
            raise ValueError(f"keep {keep} is not four bits")
        allowed = LAST_KEEPS if last else (0b1111,)
        if keep not in allowed:
            track_format = 1
        for lane in range(4):
            kept = keep >> lane & 1
            if position < TRACK_BEATS:
                track_count += kept
                records.append(track_record(lane_word(data, lane), tables[lane], regs["quality"], kept))
            elif kept:
                track_overflow = 1

    # seed list
    seeds = []
    seed_overflow = 0
    if seed_beats is not None:
        _complete(seed_beats, "seed list")
        for keep, last, event, data in seed_beats:
            if not keep:
                continue
            if len(seeds) < seed_slots:
                seeds.append(decode_seed_word(data))
            else:
                seed_overflow = 1
    active = [slot < len(seeds) and seeds[slot]["et"] >= regs["seed_et_min"] for slot in range(seed_slots)]

    # cone gathering
    bundles = [[] for slot in range(seed_slots)]
    bundle_overflow = 0
    for index, record in enumerate(records):
        if record["weight"] == 0:
            continue
        for slot, seed in enumerate(seeds):
            if not active[slot] or not in_cone(record, seed, regs["cone_r2"]):
                continue
            if len(bundles[slot]) < BUNDLE_DEPTH:
                bundles[slot].append(dict(record, track=index))
            else:
                bundle_overflow = 1
    momentum = [{name: sum(entry[name] for entry in bundle) for name in ("px", "py", "pz", "e")} for bundle in bundles]

    # pairs
    pairs = []
    for a, b in pair_order(seed_slots):
        pair = {"seed_a": a, "seed_b": b}
        pair["valid"] = active[a] and active[b] and bool(bundles[a]) and bool(bundles[b])
        pair.update(fit(bundles[a] + bundles[b]))
        pair["d0_a"] = leading_entry(bundles[a])["d0"] if bundles[a] else 0
        pair["d0_b"] = leading_entry(bundles[b])["d0"] if bundles[b] else 0
        total = {name: momentum[a][name] + momentum[b][name] for name in ("px", "py", "pz", "e")}
        pair["m2"] = total["e"] ** 2 - total["px"] ** 2 - total["py"] ** 2 - total["pz"] ** 2
        pair["mass2"] = max(pair["m2"], 0) >> 8
        pair["passes"] = (pair["valid"]
                          and pair["chi2"] <= regs["chi2_max"]
                          and abs(pair["d0_a"]) <= regs["d0_max"]
                          and abs(pair["d0_b"]) <= regs["d0_max"]
                          and regs["mass2_min"] <= pair["mass2"] <= regs["mass2_max"])
        pairs.append(pair)

    # best pair
    best = None
    for pair in pairs:
        if pair["passes"] and (best is None or pair["chi2"] < best["chi2"]):
            best = pair

    decision = {
        "event": event_number(track_beats),
        "accept": int(best is not None),
        "seed_a": best["seed_a"] if best else 0,
        "seed_b": best["seed_b"] if best else 0,
        "seed_count": len(seeds),
        "track_count": track_count,
        "pass_pairs": sum(pair["passes"] for pair in pairs),
        "chi2": best["chi2"] if best else 0,
        "z_vertex": best["z_vertex"] if best else 0,
        "mass2": best["mass2"] if best else 0,
        "latency": 0,
        "track_overflow": track_overflow,
        "seed_overflow": seed_overflow,
        "bundle_overflow": bundle_overflow,
        "track_format": track_format,
        "reset_error": int(bool(reset_error)),
        "seed_error": int(bool(seed_error)),
        "missing_seeds": int(seed_beats is None),
        "late": 0,
        "entries": sum(len(bundle) for bundle in bundles),
    }

    # accept veto, every other field as computed
    vetoed = best is not None and error_flags(decision) & regs["accept_veto"] != 0
    if vetoed:
        decision["accept"] = 0

    return {
        "records": records,
        "seeds": seeds,
        "active": active,
        "bundles": bundles,
        "momentum": momentum,
        "pairs": pairs,
        "decision": decision,
        "vetoed": int(vetoed),
    }


def decide(track_beats, seed_beats, regs, tables, seed_slots=8, reset_error=False, seed_error=False):
    result = evaluate(track_beats, seed_beats, regs, tables, seed_slots, reset_error, seed_error)
    return encode_decision(result["decision"])


# registers as the AXI4-Lite port sees them

IDENTIFIER = 0x47464456
OKAY = 0
SLVERR = 2

REGISTER_ADDRESSES = {
    "id": 0x00,
    "config": 0x04,
    "cone_r2": 0x08,
    "chi2_max": 0x0C,
    "d0_max": 0x10,
    "mass2_min": 0x14,
    "mass2_max": 0x18,
    "quality": 0x1C,
    "seed_et_min": 0x20,
    "events": 0x24,
    "accepts": 0x28,
    "errors": 0x2C,
    "late": 0x30,
    "latency_max": 0x34,
    "status": 0x38,
    "accept_veto": 0x3C,
    "vetoes": 0x40,
}

COUNTERS = ("events", "accepts", "errors", "late", "latency_max", "vetoes")


class RegisterFile:
    """Register reads and writes, and the counters of the decisions sent.

    The model has no notion of time, so STATUS reads as idle.
    """

    def __init__(self, seed_slots=5):
        self.seed_slots = seed_slots
        self.reset()

    def reset(self):
        self.regs = _registers({})
        self.counts = dict.fromkeys(COUNTERS, 0)

    @staticmethod
    def name_at(address):
        address &= 0xFFFC
        if 0x4000 <= address <= 0x8FFF:
            raise ValueError(f"0x{address:04X} is a table address")
        return next((name for name, mapped in REGISTER_ADDRESSES.items() if mapped == address), None)

    def read(self, address):
        name = self.name_at(address)
        if name is None:
            return SLVERR, 0
        if name == "id":
            return OKAY, IDENTIFIER
        if name == "config":
            return OKAY, self.seed_slots | (self.seed_slots // 2) << 4
        if name == "status":
            return OKAY, 0
        if name in self.counts:
            return OKAY, self.counts[name]
        return OKAY, self.regs[name]

    def write(self, address, data, strobe=0b1111):
        name = self.name_at(address)
        if name == "latency_max":
            self.counts[name] = 0
            return OKAY
        if name not in self.regs:
            return SLVERR
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        self.regs[name] = ((self.regs[name] & ~mask) | (data & mask)) & ((1 << REGISTER_WIDTHS[name]) - 1)
        return OKAY

    def send(self, word):
        """Counts a decision word as sent, decided under the present registers."""
        decision = decode_decision(word)
        flags = error_flags(decision)
        vetoed = decision["pass_pairs"] != 0 and flags & self.regs["accept_veto"] != 0
        if vetoed and decision["accept"]:
            raise ValueError("decision sent with accept although its flags are vetoed")
        counted = {
            "events": 1,
            "accepts": decision["accept"],
            "errors": int(flags != 0),
            "late": decision["late"],
            "vetoes": int(vetoed),
        }
        for name, step in counted.items():
            self.counts[name] = (self.counts[name] + step) & 0xFFFFFFFF
        self.counts["latency_max"] = max(self.counts["latency_max"], decision["latency"])


# pairing by event number

def is_older(a, b):
    return 1 <= (b - a) % 256 <= 128


def pair_streams(track_events, seed_lists):
    """Track events with the seed list they are decided with, or None.

    A seed list older than the oldest track event is discarded, and at a
    difference of exactly 128, where either number counts as older, the list
    is the one discarded. Track events that no later seed list follows are
    still waiting and are not returned.
    """
    paired = []
    pending = list(seed_lists)
    for track_event in track_events:
        while pending:
            track_number = event_number(track_event)
            seed_number = event_number(pending[0])
            if track_number == seed_number:
                paired.append((track_event, pending.pop(0)))
                break
            if is_older(seed_number, track_number):
                pending.pop(0)
                continue
            paired.append((track_event, None))
            break
        else:
            break
    return paired


def run(track_events, seed_lists, regs, tables, seed_slots=8):
    return [decide(track_event, seed_list, regs, tables, seed_slots)
            for track_event, seed_list in pair_streams(track_events, seed_lists)]
