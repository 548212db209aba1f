"""Lane table contents of the vertex selector, derived from the detector geometry.

Each table is indexed by the top eight bits of its track word field, read as a
signed bin number h from -128 to 127 (index = h mod 256). Every entry is
computed at the centre of its bin, with halves rounded up.
"""
import math
import random
import sys
from pathlib import Path

FIELD_TESLA = 3.8
GEV_PER_TESLA_METRE = 0.299792458
CURVATURE_FULL_SCALE = 0.6
CURVATURE_LSB = CURVATURE_FULL_SCALE / 2**14
TANL_LSB = 2**-12
ANGLE_LSB = math.pi / 2048
PT_LSB = 1 / 64
TRIG_SCALE = 2**14
HYPERBOLIC_SCALE = 2**12
WEIGHT_MAX = 15


def round_half_up(value):
    return math.floor(value + 0.5)


def bin_number(index):
    if not 0 <= index <= 255:
        raise ValueError(f"table index {index} outside 0 to 255")
    return index - 256 if index >= 128 else index


def clamp(value, low, high):
    return max(low, min(high, value))


def curvature_centre(index):
    """Signed 1/R in m^-1 at the bin centre.

    The curvature field is signed 15 bits with LSB 0.6/2^14 m^-1, so its full
    scale of 0.6 m^-1 is a pT of 1.9 GeV at 3.8 T, and a bin spans 2^7 LSB.
    """
    return (bin_number(index) + 0.5) * 2**7 * CURVATURE_LSB


def curvature_pt(index):
    """pT in GeV = 0.299792458 * B / |1/R| with B = 3.8 T."""
    return GEV_PER_TESLA_METRE * FIELD_TESLA / abs(curvature_centre(index))


def azimuth_centre(index):
    """Azimuth in rad = (h + 0.5) * 16 * pi/2048, since a bin spans 16 phi LSB."""
    return (bin_number(index) + 0.5) * 2**4 * ANGLE_LSB


def tanl_centre(index):
    """tan(lambda) = cot(theta) = (h + 0.5) * 2^8 * 2^-12, as the tanl field has LSB 2^-12."""
    return (bin_number(index) + 0.5) * 2**8 * TANL_LSB


def pseudorapidity(index):
    """eta = asinh(tan(lambda)), since sinh(eta) = cot(theta)."""
    return math.asinh(tanl_centre(index))


def longitudinal_weight(index):
    """1/sigma(z0)^2 in steps: round(15 / cosh(eta)^2), at least 1.

    It takes sigma(z0) to grow as cosh(eta), the stretch of the z0 error along a
    track at polar angle theta (1/sin(theta) = cosh(eta)).
    """
    return clamp(round_half_up(WEIGHT_MAX / math.cosh(pseudorapidity(index)) ** 2), 1, WEIGHT_MAX)


def pack_curvature(pt, reserved=0):
    return (reserved & 0xFFFF) << 16 | (pt & 0xFFFF)


def unpack_curvature(entry):
    return {"pt": entry & 0xFFFF, "reserved": entry >> 16 & 0xFFFF}


def pack_azimuth(cos, sin):
    return (sin & 0xFFFF) << 16 | (cos & 0xFFFF)


def unpack_azimuth(entry):
    return {"cos": signed(entry & 0xFFFF, 16), "sin": signed(entry >> 16 & 0xFFFF, 16)}


def pack_polar(sinh, cosh, eta, weight, reserved=0):
    return ((reserved & 0xFFFF) << 48 | (weight & 0xF) << 44 | (eta & 0xFFF) << 32
            | (cosh & 0xFFFF) << 16 | (sinh & 0xFFFF))


def unpack_polar(entry):
    return {
        "sinh": signed(entry & 0xFFFF, 16),
        "cosh": entry >> 16 & 0xFFFF,
        "eta": signed(entry >> 32 & 0xFFF, 12),
        "weight": entry >> 44 & 0xF,
        "reserved": entry >> 48 & 0xFFFF,
    }


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def curvature_entry(index, pt_offset=0, reserved=0):
    """pt = round(64 * pT), LSB 1/64 GeV, at most 65535."""
    pt = round_half_up(curvature_pt(index) / PT_LSB) + pt_offset
    return pack_curvature(clamp(pt, 0, 0xFFFF), reserved)


def azimuth_entry(index, phi_offset=0):
    """cos = round(2^14 cos(phi)) and sin = round(2^14 sin(phi)), Q1.14."""
    phi = azimuth_centre(index) + phi_offset * ANGLE_LSB
    return pack_azimuth(round_half_up(TRIG_SCALE * math.cos(phi)), round_half_up(TRIG_SCALE * math.sin(phi)))


def polar_entry(index, offset=0, reserved=0):
    """sinh = round(2^12 tanl), cosh = round(2^12 sqrt(1 + tanl^2)), eta = round(eta * 2048/pi).

    sinh and cosh are Q4.12. At the outermost bins (|tanl| = 7.97, eta = 2.77)
    they stay inside their 16 bits and eta inside its 12.
    """
    tanl = tanl_centre(index)
    sinh = round_half_up(HYPERBOLIC_SCALE * tanl) + offset
    cosh = round_half_up(HYPERBOLIC_SCALE * math.sqrt(1 + tanl * tanl)) + offset
    eta = round_half_up(pseudorapidity(index) / ANGLE_LSB) + offset
    weight = clamp(longitudinal_weight(index) - offset, 1, WEIGHT_MAX)
    return pack_polar(sinh, cosh, eta, weight, reserved)


def lane_tables(lane=0, distinct=False):
    """One lane's tables. With distinct set, lane i's contents are moved off the
    geometric ones by i (pt by 3i LSB, the azimuth centre by i LSB, sinh, cosh
    and eta by i, weight down by i, at least 1), and the reserved bits hold
    256 i + k, so that every lane differs from every other."""
    shift = lane if distinct else 0
    return {
        "curvature": [curvature_entry(k, 3 * shift, (shift << 8 | k) if distinct else 0) for k in range(256)],
        "azimuth": [azimuth_entry(k, shift) for k in range(256)],
        "polar": [polar_entry(k, shift, (shift << 8 | k) if distinct else 0) for k in range(256)],
    }


def random_lane_tables(generator):
    """Tables with every field uniform over its own format, for corner cases
    of the record arithmetic rather than physics."""
    return {
        "curvature": [generator.getrandbits(32) for k in range(256)],
        "azimuth": [generator.getrandbits(32) for k in range(256)],
        "polar": [generator.getrandbits(64) for k in range(256)],
    }


def make_tables(variant=None):
    """Contents of the four lanes.

    variant None gives the geometric tables in every lane, "lanes" gives the
    per-lane variation of lane_tables, and an integer gives random contents
    from that seed, different in each lane.
    """
    if variant is None:
        return [lane_tables() for lane in range(4)]
    if variant == "lanes":
        return [lane_tables(lane, distinct=True) for lane in range(4)]
    if isinstance(variant, int) and not isinstance(variant, bool):
        generator = random.Random(variant)
        return [random_lane_tables(generator) for lane in range(4)]
    raise ValueError(f"unknown table variant {variant!r}")


def curvature_index(pt, charge=1):
    """Bin whose pT is nearest pt (GeV), for the sign of curvature given by charge."""
    candidates = [k for k in range(256) if (bin_number(k) >= 0) == (charge > 0)]
    return min(candidates, key=lambda k: (abs(curvature_pt(k) - pt), k))


def azimuth_index(phi):
    return math.floor(phi / (2**4 * ANGLE_LSB)) % 256


def polar_index(eta):
    return math.floor(math.sinh(eta) / (2**8 * TANL_LSB)) % 256


def write_hex(tables, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for lane, contents in enumerate(tables):
        for name, width in (("curvature", 8), ("azimuth", 8), ("polar", 16)):
            lines = [f"{entry:0{width}x}\n" for entry in contents[name]]
            (directory / f"{name}_lane{lane}.hex").write_text("".join(lines))


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: tables.py OUTPUT_DIRECTORY [lanes|SEED]")
    choice = None
    if len(sys.argv) == 3:
        choice = sys.argv[2] if sys.argv[2] == "lanes" else int(sys.argv[2])
    write_hex(make_tables(choice), Path(sys.argv[1]))
