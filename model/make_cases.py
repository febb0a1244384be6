# ---------------------------------------------------------------------------
# make_cases.py  Testbench case files from the reference model
# ---------------------------------------------------------------------------

import argparse
import textwrap
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

import render_model as model
from render_model import Brick, View

REPOSITORY = Path(__file__).resolve().parent.parent
CASES      = REPOSITORY / "tests" / "cases"
CUBE       = 64
IRQ_ALL    = 0x7

# ---------------------------------------------------------------------------
# Volumes
# ---------------------------------------------------------------------------
def mix(*values, seed=0):
    """Deterministic 64-bit hash of integer arrays, independent of any random generator."""
    start = (seed * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
    state = np.full(np.broadcast(*values).shape, start, dtype=np.uint64)
    for value in values:
        state ^= np.asarray(value).astype(np.uint64) + np.uint64(0x632BE59BD9B4E019)
        state *= np.uint64(0xBF58476D1CE4E5B9)
        state ^= state >> np.uint64(31)
        state *= np.uint64(0x94D049BB133111EB)
        state ^= state >> np.uint64(29)
    return state


def cube_coordinates():
    return np.indices((CUBE, CUBE, CUBE), dtype=np.int64)


def test_volume():
    """Skin shell, soft organ, two bright blobs and a fine texture."""
    z, y, x = cube_coordinates()

    def blob(cx, cy, cz, radius, height):
        inside = np.maximum(radius * radius - (x - cx) ** 2 - (y - cy) ** 2 - (z - cz) ** 2, 0)
        return height * inside * inside // radius ** 4

    def shell(radius, width, height):
        span = 2 * radius * width
        distance = (x - 32) ** 2 + (y - 32) ** 2 + (z - 32) ** 2 - radius * radius
        return height * np.maximum(span * span - distance * distance, 0) // (span * span)

    texture = (mix(x, y, z, seed=1) & np.uint64(63)).astype(np.int64)
    value = (180 + texture + shell(27, 3, 1500) + blob(31, 30, 34, 17, 1100)
             + blob(24, 38, 28, 8, 2900) + blob(42, 24, 38, 6, 3600))
    return np.minimum(value, model.MAX_VALUE)


def ramp_volume():
    z, y, x = cube_coordinates()
    return np.minimum(16 * x, model.MAX_VALUE)


def dense_volume():
    """High values with a strong texture, so that every sample is opaque."""
    z, y, x = cube_coordinates()
    texture = (mix(x, y, z, seed=2) & np.uint64(1023)).astype(np.int64)
    return 2300 + texture

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
TISSUE_KNOTS = (
    (0,   0,   0,   0),
    (0,   0,   0,   0),
    (20,  10,  10,  0),
    (120, 40,  30,  8),
    (200, 60,  40,  24),
    (230, 90,  60,  40),
    (240, 120, 80,  48),
    (250, 150, 100, 56),
    (250, 180, 120, 64),
    (240, 200, 140, 80),
    (220, 220, 160, 100),
    (200, 230, 190, 128),
    (230, 240, 220, 176),
    (245, 245, 240, 216),
    (255, 255, 250, 240),
    (255, 255, 255, 250),
    (255, 255, 255, 255),
)

GREY_KNOTS = tuple((16 * i - (i == 16), 200 - 8 * i, 40 + 4 * i, 255) for i in range(model.KNOTS))

TISSUE_VIEW = View(shear_u=64, shear_v=32, weight_z=128, threshold=300,
                   ramp_low=1, ramp_slope=24, knots=TISSUE_KNOTS)

WORKLOAD_VIEW = replace(TISSUE_VIEW, shear_u=-64)

GRADIENT_VIEW = View(shear_u=0, shear_v=0, weight_z=128, threshold=0,
                     ramp_low=0, ramp_slope=255, knots=GREY_KNOTS)

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
@dataclass
class Case:
    name: str
    description: str
    volume: np.ndarray
    view: View
    bricks: list
    sources: list
    container_bits: bool = False


@dataclass
class Result:
    registers: list
    bricks: list
    voxel_data: list = field(default_factory=list)
    voxel_last: list = field(default_factory=list)
    rays_in: list = field(default_factory=list)
    rays_out: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    counts: model.Counts = field(default_factory=model.Counts)


def workload_case():
    view = WORKLOAD_VIEW
    depth = 32
    u_lo, u_hi, v_lo, v_hi = model.widest_window(view.shear_u, view.shear_v)
    bricks = []
    sources = []
    for y0 in range(-10, 62, 12):
        for x0 in range(-u_lo, 80 - u_lo, 12):
            front = Brick(origin=(x0, y0, -1), depth=depth, phase_u=40, phase_v=200,
                          sequence=len(bricks) + 1, load=False, final=False, window=(u_lo, u_hi, v_lo, v_hi))
            back = model.continuation(front, view, sequence=len(bricks) + 2, final=True)
            bricks += [front, back]
            sources += [None, len(bricks) - 2]
    tiles = len(bricks) // 2
    return Case("workload", f"The 64-cube test volume at s_u = {view.shear_u} and s_v = {view.shear_v}, in "
                f"{tiles} tiles of 12 x 12 rays that cover the sheared base plane. Each tile is a front brick of "
                f"{depth} slices with fresh rays, followed by the back brick of the next {depth} slices, which "
                "loads the front brick's rays and is final. The negative s_u moves the window to 3 to 14 in u, "
                "so the last composited ray of every brick is in the second step of its beam.",
                test_volume(), view, bricks, sources)


def shear_case():
    view = replace(TISSUE_VIEW, shear_u=200, shear_v=160, weight_z=77)
    first = Brick(origin=(10, 20, 18), depth=6, phase_u=100, phase_v=30, sequence=1)
    second = model.continuation(first, view, sequence=2, final=True)
    return Case("shear", "Two bricks of depth 6 at s_u = 200 and s_v = 160 with nonzero phases, so that "
                "step_u and step_v both take 0 and 1. The second brick continues the first along its "
                "rays and loads its output. Bits 15:12 of every voxel container carry a pattern that "
                "the engine must ignore.", test_volume(), view, [first, second], [None, 0],
                container_bits=True)


SEAM_VIEW = replace(TISSUE_VIEW, shear_u=96, shear_v=40)
SEAM_BRICKS = [Brick(origin=(x0, 24, 20), depth=5, phase_u=17, phase_v=230, sequence=i + 1, final=True)
               for i, x0 in enumerate((6, 18))]


def seam_case():
    return Case("seam", "Two bricks side by side, X0 = 6 and 18, at s_u = 96 and s_v = 40, depth 5. Their "
                "windows meet at a seam, and the model's own test renders the same rays without bricks.",
                test_volume(), SEAM_VIEW, SEAM_BRICKS, [None, None])


GRADIENT_BRICK = Brick(origin=(8, 8, 8), depth=4, phase_u=64, phase_v=0, sequence=1, final=True)


def gradient_case(name, shear_u):
    view = replace(GRADIENT_VIEW, shear_u=shear_u)
    return Case(name, f"The ramp volume f = 16 x at s_u = {shear_u}, depth 4. alpha depends on m through "
                "the ramp, and m must be the same as in the other gradient case.",
                ramp_volume(), view, [GRADIENT_BRICK], [None])


# g_u = 29, g_v = 23 and g_z = 26 at every sample, whose squares sum to 2046,
# two below the step of m from 1 to 2.
ODD_SLOPES = (29, 23, 26)
ODD_VIEW = View(shear_u=0, shear_v=0, weight_z=128, threshold=0, ramp_low=0, ramp_slope=128, knots=GREY_KNOTS)


def odd_ramp_volume():
    z, y, x = cube_coordinates()
    slope_x, slope_y, slope_z = ODD_SLOPES
    return (slope_x * x) // 2 + (slope_y * y) // 2 + (slope_z * z) // 2


def gradient_odd_case():
    brick = Brick(origin=(20, 20, 20), depth=8, phase_u=0, phase_v=0, sequence=1, final=True)
    return Case("gradient_odd", "The volume (29 x) div 2 + (23 y) div 2 + 13 z at zero shear and phase, "
                "depth 8, so that g_u = 29, g_v = 23 and g_z = 26 at every sample. Their squares sum to 2046, "
                "so m is 1 and every alpha is 8, while a sum two higher would give m = 2 and alpha 16.",
                odd_ramp_volume(), ODD_VIEW, [brick], [None])


# A step of 4095 at x = 28 and z = 24 that the rays cross at s_u = -200 takes
# g_z before the clamp to 4295 and -4295, and only m above 16400 is opaque.
CLAMP_VIEW = replace(ODD_VIEW, shear_u=-200, ramp_low=16400, ramp_slope=16)


def step_volume():
    z, y, x = cube_coordinates()
    block = np.where((x >= 28) & (z >= 24), model.MAX_VALUE, 0)
    return np.where(y < 28, block, model.MAX_VALUE - block)


def gradient_clamp_case():
    view = CLAMP_VIEW
    brick = Brick(origin=(20, 20, 20), depth=6, phase_u=0, phase_v=0, sequence=1, final=True,
                  window=model.widest_window(view.shear_u, view.shear_v))
    return Case("gradient_clamp", "A block of 4095 at x >= 28 and z >= 24 on zero, inverted for y >= 28, at "
                "s_u = -200, depth 6, composited over 3 to 14 in u and 2 to 13 in v. Where the rays cross the "
                "block's edge, g_z before the clamp is 4295 and -4295, and with ramp_low 16400 only those "
                "samples are opaque. The clamp to 4095 gives them m = 16440 and alpha 40, where 18078 would "
                "give alpha 255.", step_volume(), view, [brick], [None])


def threshold_case():
    view = replace(TISSUE_VIEW, shear_u=30, shear_v=100, threshold=1500, ramp_low=0, ramp_slope=32)
    brick = Brick(origin=(12, 18, 22), depth=8, phase_u=5, phase_v=250, sequence=1, final=True)
    return Case("threshold", "A dense, strongly textured volume with a threshold of 1500, so that most "
                "rays are masked within a few of the 8 slices.", dense_volume(), view, [brick], [None])


def small_case():
    brick = Brick(origin=(16, 30, 26), depth=2, phase_u=90, phase_v=60, sequence=1)
    return Case("small", "One brick of depth 2 with fresh rays, not final.",
                test_volume(), TISSUE_VIEW, [brick], [None])


def random_rays(seed, width=model.WIDTH):
    """Ray words with random colour, T and masks, and junk in bits 63:49."""
    index = np.arange(model.ROWS * width)
    words = []
    for value, junk in zip(mix(index, seed=seed).tolist(), mix(index, seed=seed + 1).tolist()):
        red, green, blue, trans = [(value >> shift) & 0xFFF for shift in (0, 12, 24, 36)]
        mask = int((value >> 48) & 0x7 == 0)
        words.append(red | green << 12 | blue << 24 | trans << 36 | mask << 48 | (junk >> 49) << 49)
    return words


def empty_load_case():
    brick = Brick(origin=(16, 30, 26), depth=0, phase_u=90, phase_v=60, sequence=1, load=True, final=True)
    return Case("empty_load", "One brick of depth 0 with load set. Its three priming slices composite "
                "nothing, so it drains its random acc_in rays unchanged, with bits 63:49 cleared.",
                test_volume(), TISSUE_VIEW, [brick], [random_rays(seed=8)])


def small_load_case():
    brick = Brick(origin=(16, 30, 26), depth=2, phase_u=90, phase_v=60, sequence=1, load=True, final=True)
    return Case("small_load", "The brick of the small case with load set. Its acc_in rays have random "
                "colour and T, about one in eight masked, and junk in bits 63:49 that the engine must "
                "ignore.", test_volume(), TISSUE_VIEW, [brick], [random_rays(seed=3)])


# ---------------------------------------------------------------------------
# Four lanes
# ---------------------------------------------------------------------------
def lanes4_small_case():
    view = replace(TISSUE_VIEW, shear_u=200, shear_v=160, weight_z=77)
    first = Brick(origin=(22, 26, 24), depth=3, phase_u=100, phase_v=30, sequence=1,
                  window=model.widest_window(0, 0, lanes=4), lanes=4)
    second = model.continuation(first, view, sequence=2, final=True)
    return Case("lanes4_small", "Two bricks of 32 x 16 rays for LANES = 4, depth 3, at s_u = 200 and s_v = "
                "160, composited over 2 to 29 in u and 2 to 13 in v. step_u and step_v both take 0 and 1. The "
                "second brick continues the first along its rays and loads its output. Bits 15:12 of every "
                "voxel container carry a pattern that the engine must ignore.", test_volume(), view,
                [first, second], [None, 0], container_bits=True)


def lanes4_signed_case():
    view = replace(TISSUE_VIEW, shear_u=-200, shear_v=-160, weight_z=77)
    brick = Brick(origin=(24, 30, 20), depth=4, phase_u=100, phase_v=30, sequence=1, load=True, final=True,
                  window=model.widest_window(view.shear_u, view.shear_v, lanes=4), lanes=4)
    return Case("lanes4_signed", "One brick of 32 x 16 rays for LANES = 4, depth 4, at s_u = -200 and s_v = "
                "-160, composited over 3 to 30 in u and 3 to 14 in v, so that step_u and step_v both take -1 "
                "and 0 and lane 0 takes the last lane's word of the previous beam. It loads random rays.",
                test_volume(), view, [brick], [random_rays(seed=7, width=32)])


# ---------------------------------------------------------------------------
# Signed shear
# ---------------------------------------------------------------------------
def signed_brick(view, origin, depth, phase_u, phase_v, sequence=1, final=True):
    window = model.widest_window(view.shear_u, view.shear_v)
    return Brick(origin=origin, depth=depth, phase_u=phase_u, phase_v=phase_v, sequence=sequence,
                 final=final, window=window)


def shear_negative_case():
    view = replace(TISSUE_VIEW, shear_u=-200, shear_v=-160, weight_z=77)
    first = signed_brick(view, (40, 44, 18), 6, 100, 30, final=False)
    second = model.continuation(first, view, sequence=2, final=True)
    return Case("shear_negative", "Two bricks of depth 6 at s_u = -200 and s_v = -160 with nonzero phases, so "
                "that step_u and step_v both take -1 and 0. Both composite the window 3 to 14 in u and v. The second brick continues the first along its rays and loads its output. Bits 15:12 "
                "of every voxel container carry a pattern that the engine must ignore.", test_volume(), view,
                [first, second], [None, 0], container_bits=True)


def shear_extreme_case():
    view = replace(TISSUE_VIEW, shear_u=-256, shear_v=256, weight_z=200)
    brick = signed_brick(view, (28, 18, 20), 5, 77, 140)
    return Case("shear_extreme", "One brick of depth 5 at s_u = -256 and s_v = 256, so that every slice "
                "steps -1 in u and 1 in v, composited over 3 to 14 in u and 2 to 13 in v.", test_volume(),
                view, [brick], [None])


def shear_near_zero_case():
    view = replace(TISSUE_VIEW, shear_u=1, shear_v=-1, weight_z=128)
    brick = signed_brick(view, (16, 26, 24), 5, 254, 1)
    return Case("shear_near_zero", "One brick of depth 5 at s_u = 1 and s_v = -1 with phases 254 and 1, so "
                "that u steps 1 and v steps -1 in slice 2 alone, composited over 2 to 13 in u and 3 to 14 "
                "in v.", test_volume(), view, [brick], [None])


def shear_mixed_case():
    view = replace(TISSUE_VIEW, shear_u=-3, shear_v=160, weight_z=40)
    brick = signed_brick(view, (16, 28, 30), 6, 1, 200)
    return Case("shear_mixed", "One brick of depth 6 at s_u = -3 and s_v = 160 with phases 1 and 200, so "
                "that u steps -1 in slice 1 alone and v steps 0 and 1, composited over 3 to 14 in u and 2 to "
                "13 in v.", test_volume(), view, [brick], [None])

# ---------------------------------------------------------------------------
# Colour saturation
# ---------------------------------------------------------------------------
# Knots of colour 255 and opacity 128 over a ramp of slope 128 per voxel,
# whose gradient scales every alpha to exactly 128.
SATURATION_VIEW = View(shear_u=0, shear_v=0, weight_z=128, threshold=0, ramp_low=0, ramp_slope=255,
                       knots=tuple((255, 255, 255, 128) for _ in range(model.KNOTS)))

# Loaded red values around the ones that land exactly on 4095 after one, two
# or twelve slices of fresh transmittance (gains 2040, 1020 and 4080 in all).
SATURATION_RED = (0, 14, 15, 16, 2054, 2055, 2056, 1034, 1035, 1036, 4094, 4095, 3000, 500, 1500, 2500)


def steep_ramp_volume():
    z, y, x = cube_coordinates()
    return np.minimum(128 * x, model.MAX_VALUE)


def saturation_rays():
    """Loaded rays whose colour plus transmittance exceeds 4095, with some masked ones."""
    index = np.arange(model.ROWS * model.WIDTH)
    noise = mix(index, seed=5).tolist()
    junk = mix(index, seed=6).tolist()
    words = []
    for ray, (value, high) in enumerate(zip(noise, junk)):
        u, v = ray % model.WIDTH, ray // model.WIDTH
        red = SATURATION_RED[(u - model.WINDOW[0]) % len(SATURATION_RED)] if v < 8 else value & 0xFFF
        green = model.MAX_VALUE - 37 * u - 113 * v
        blue = (value >> 12) & 0xFFF
        trans = model.MAX_VALUE if v % 2 == 0 else (value >> 24) & 0xFFF
        mask = int((u + v) % 11 == 0)
        words.append(red | green << 12 | blue << 24 | trans << 36 | mask << 48 | (high >> 49) << 49)
    return words


def saturation_case():
    brick = Brick(origin=(0, 20, 10), depth=14, phase_u=0, phase_v=0, sequence=1, load=True, final=True)
    return Case("saturation", "One brick of depth 14 on a ramp of 128 per voxel in x, with knots of colour "
                "255 and opacity 128 and a threshold of 0, so that every composited alpha is 128 and no ray "
                "is masked by compositing. The loaded rays already carry colour, so that the sums pass "
                "4095 and saturate, some of them exactly at 4095 and at different slices. About one ray "
                "in eleven is loaded masked. Fresh rays cannot saturate, since no composited step adds "
                "more colour than it takes transmittance.", steep_ramp_volume(), SATURATION_VIEW, [brick],
                [saturation_rays()])


def all_cases():
    return [workload_case(), shear_case(), seam_case(), gradient_case("gradient_flat", 0),
            gradient_case("gradient_steep", 256), gradient_odd_case(), gradient_clamp_case(), threshold_case(),
            small_case(),
            small_load_case(), empty_load_case(),
            shear_negative_case(), shear_extreme_case(), shear_near_zero_case(), shear_mixed_case(),
            saturation_case(), lanes4_small_case(), lanes4_signed_case()]

# ---------------------------------------------------------------------------
# Generation
# ---------------------------------------------------------------------------
def setup_writes(view):
    return view.register_writes() + [(model.ADDR_IRQ_ENABLE, IRQ_ALL), (model.ADDR_CTRL, 1)]


def generate(case):
    result = Result(registers=setup_writes(case.view), bricks=[b.register_words() for b in case.bricks])
    for brick, source in zip(case.bricks, case.sources):
        bits = None
        if case.container_bits:
            bits = mix(*model.fabric_coordinates(brick, case.view), seed=4) & np.uint64(0xF)
        data, last = model.voxel_beats(case.volume, brick, case.view, bits)
        result.voxel_data += data.tolist()
        result.voxel_last += last.tolist()

        rays_in = None
        if brick.load:
            rays_in = result.outputs[source] if isinstance(source, int) else source
            beats = model.pack_beats(rays_in)
            result.rays_in += [(beat, n == len(beats) - 1) for n, beat in enumerate(beats)]

        rays = model.render_brick(data, brick, case.view, rays_in, result.counts)
        words = rays.words()
        result.outputs.append(words)
        beats = model.pack_beats(words)
        result.rays_out += [(beat, n == len(beats) - 1, brick.final) for n, beat in enumerate(beats)]
    return result


def sizes(result):
    return [len(result.registers), len(result.bricks), len(result.voxel_data),
            len(result.rays_in), len(result.rays_out)]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(result, directory):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "sizes.hex", [f"{n:08x}" for n in sizes(result)])
    write_lines(directory / "registers.hex", [f"{a:02x}{d:08x}" for a, d in result.registers])
    write_lines(directory / "bricks.hex", [f"{w:08x}{s:08x}{p:08x}" for w, s, p in result.bricks])
    write_lines(directory / "voxels.hex",
                [f"{int(l):01x}{d:016x}" for d, l in zip(result.voxel_data, result.voxel_last)])
    write_lines(directory / "rays_in.hex", [f"{int(l):01x}{d:032x}" for d, l in result.rays_in])
    write_lines(directory / "rays_out.hex",
                [f"{int(u) << 1 | int(l):01x}{d:032x}" for d, l, u in result.rays_out])


# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each is a copy of generated cases with one bit of one expected ray of the
# first inverted: folder, cases, brick width, brick, ray (u, v) and bit of the
# ray word.
BAD_INPUTS = (
    ("bench_bad", ("threshold", "saturation"), 16, 0, 9, 8, 12),
    ("lanes4_bad", ("lanes4_small",), 32, 0, 20, 12, 0),
)


def flip_ray(directory, width, brick, u, v, bit):
    ray = width * v + u
    line = brick * model.ROWS * width // 2 + ray // 2
    path = directory / "rays_out.hex"
    lines = path.read_text().splitlines()
    value = int(lines[line], 16) ^ 1 << (64 * (ray % 2) + bit)
    lines[line] = f"{value:033x}"
    write_lines(path, lines)


def write_bad_inputs(output):
    for folder, names, width, brick, u, v, bit in BAD_INPUTS:
        targets = [output / folder] if len(names) == 1 else [output / folder / name for name in names]
        for name, target in zip(names, targets):
            target.mkdir(parents=True, exist_ok=True)
            for source in sorted((output / name).iterdir()):
                (target / source.name).write_bytes(source.read_bytes())
        flip_ray(targets[0], width, brick, u, v, bit)


README_HEAD = """\
=====================
render_engine: cases
=====================

Each folder holds one case of the testbench. The files are generated by
model/make_cases.py from the reference model, and ``make cases`` regenerates them.
They must not be edited by hand, and the model's own test fails when they differ from
a fresh generation.

Folders and files whose names end in _bad hold bad inputs that one of the project's
checks must reject. Two of them are generated as copies of cases with one bit of one
expected ray inverted. bench_bad holds the threshold and saturation cases, with bit 12
of ray (9, 8) of the threshold case inverted, for +test=threshold
+cases=tests/cases/bench_bad. lanes4_bad holds lanes4_small with bit 0 of ray (20, 12)
inverted. The others are written by hand, and the script of their check describes them.

faults holds RTL patches for the faults of sign-off (signoff/render_engine.toml and
signoff/render_engine_1100.toml). Each gates one of voxel_tready, acc_in_tready,
acc_out_tvalid and cfg_ack by the first retiming flop of its reset, so that the port
falls after edge 1 of a reset instead of edge 2, and the bench must fail on the ports'
values up to edge 2 (block specification, section 8.1). The patches are written by
hand, and the model's test leaves them out of its comparison with a fresh generation.

faults also holds two patches for make reset-port-bad, which put back the two causes
of release 1.3's register port faults under a core reset: read_data_cleared.patch
clears the read data on the core reset, and access_without_wait.patch lets the access
side start before the front end has been through the reset. The register port bench
(tests/reset_port) must then fail on its read case and on its write case alone.

shift_sdc_bad holds a netlist of three scan flops, two behind the kit's clock gate,
with a shift SDC that holds scan_en (shift_bad.sdc) and one that holds the flops' SE
pins (shift_good.sdc), for make check-shift-sdc. reset_path_bad.sed gives the
delivered functional SDCs release 1.3's bound of 1 ns on the reset ports, for make
check-reset-path-bad.

lef_whole_die_bad.lef is the abstract of release 1.0, unchanged, as its views stage
wrote it (``git show 757d39c:handoff/render_engine.lef``). It obstructs every layer over
the whole die, the keep-out included, and ``make check-lef-bad`` requires the
abstract's check to reject it on the keep-out's open layers and on the clk pin, which
release 1.0 drew two M5 tracks wide and release 1.5 draws one, and on nothing else.

die_rules_bad.py generates, at test time, the small layout of ``make
check-die-rules-bad``: wires whose widths are even and odd multiples of M4 to M7's
minimum, and pairs of shapes at and below the short-edge spacing rules of M1 to M3 and
M8. die_rules_bad.pending holds two pending rows for the same check, one over a failing
item and one over nothing.

Every file is read with $readmemh and holds one hex word of fixed width a line.

=============  ====================================================================
File           Line
=============  ====================================================================
sizes.hex      counts of register writes, bricks, voxel beats, acc_in beats and
               acc_out beats, 32 bits each
registers.hex  view register write {addr[7:0], data[31:0]}, CTRL last
bricks.hex     brick {WINDOW, SLAB, PUSH} register values, in stream order
voxels.hex     voxel beat {3'b0, tlast, tdata[63:0]} as the fabric sends it
rays_in.hex    acc_in beat {3'b0, tlast, tdata[127:0]} of the bricks that load
rays_out.hex   expected acc_out beat {2'b0, tuser, tlast, tdata[127:0]}
=============  ====================================================================

A case without a loading brick has an empty rays_in.hex. Volumes are integer
functions of x, y and z defined in the generator, 12 bits and zero outside the 64-cube.
Every brick is 16 x 16 rays for LANES = 2, crosses each accumulator stream as 128
beats and composites the window 2 to 13 in u and v. Along an axis whose shear is
negative the window moves by one, to 3 to 14. The bricks of the cases whose names
begin with lanes4 are 32 rays wide for LANES = 4, cross the streams as 256 beats and
composite 2 to 29 in u (3 to 30 at a negative s_u).

The table gives the size of each case.

"""


def readme(cases, results):
    header = ("Case", "Bricks", "Voxel beats", "acc_in beats", "acc_out beats")
    rows = [(case.name, *[f"{n:,}" for n in sizes(result)[1:]]) for case, result in zip(cases, results)]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = README_HEAD + "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])
    text += "\n\nThe cases are as follows.\n\n"
    for case in cases:
        text += case.name + "\n" + textwrap.fill(case.description, 88, initial_indent="   ",
                                                  subsequent_indent="   ") + "\n\n"
    return text.rstrip() + "\n"


def statistics(case, result):
    rays = np.concatenate([np.asarray(words, dtype=np.uint64) for words in result.outputs])
    final = np.concatenate([np.full(len(words), brick.final)
                            for words, brick in zip(result.outputs, case.bricks)])
    window = np.concatenate([model.window_mask(brick.window, (model.ROWS, brick.width)).reshape(-1)
                             for brick in case.bricks])
    rays, final = rays[window], final[window]
    colour = (rays & np.uint64((1 << 36) - 1)) != 0
    masked = ((rays >> np.uint64(48)) & np.uint64(1)) == 1
    positions = int(window.sum())
    counts = result.counts
    return (f"{case.name:15s} composited {counts.composited / (len(result.voxel_data) * model.BEAM):6.1%} "
            f"of lane steps, visible {counts.visible / max(counts.composited, 1):6.1%}, "
            f"ramp-scaled {counts.scaled / max(counts.composited, 1):6.1%}, "
            f"masked rays {masked.sum() / positions:6.1%}, coloured rays {colour.sum() / positions:6.1%}, "
            f"final rays masked {masked[final].sum()}/{final.sum()}")


def write_all(output, report=None):
    cases = all_cases()
    results = []
    for case in cases:
        result = generate(case)
        write_case(result, output / case.name)
        results.append(result)
        if report:
            report(statistics(case, result))
    write_bad_inputs(output)
    (output / "README.rst").write_text(readme(cases, results))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    write_all(arguments.output, None if arguments.quiet else print)


if __name__ == "__main__":
    main()
