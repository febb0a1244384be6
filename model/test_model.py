# ---------------------------------------------------------------------------
# test_model.py  Tests of the reference model and its cases
# ---------------------------------------------------------------------------

import filecmp
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

import make_cases
import render_model as model

# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def test_lerp_identities_and_range():
    values = np.r_[0:4096:37, 4095]
    a = values[:, None, None]
    b = values[None, :, None]
    w = np.arange(256)[None, None, :]
    result = model.lerp(a, b, w)

    assert (result == (a * (256 - w) + b * w + 128) >> 8).all()
    assert (result >= np.minimum(a, b)).all()
    assert (result <= np.maximum(a, b)).all()
    assert (model.lerp(a, b, 0) == a).all()
    assert (model.lerp(a, a, w) == a).all()


def test_round_half_up_on_negative_values():
    assert model.round_product(np.array([-384, -129, -128, -127, 0, 127, 128, 384])).tolist() == \
        [-1, -1, 0, 0, 0, 0, 1, 2]
    assert model.lerp(100, 99, 128) == 100
    assert model.lerp(99, 100, 128) == 100


@pytest.mark.parametrize("phase, shear", [(0, 0), (40, 64), (100, 200), (255, 256), (17, 96), (0, -1), (1, -3),
                                          (100, -200), (0, -256), (255, -256), (254, 1)])
def test_shear_schedule_offsets(phase, shear):
    step, weight, offset = model.shear_schedule(phase, shear, 40)
    j = np.arange(40)
    assert (offset == (phase + j * shear) // 256).all()
    assert (weight == (phase + j * shear) % 256).all()
    assert (weight >= 0).all() and (weight < 256).all()
    assert step[0] == 0
    assert set(step.tolist()) <= ({-1, 0} if shear < 0 else {0, 1})


def test_shear_schedule_by_hand():
    step, weight, offset = model.shear_schedule(1, -3, 4)
    assert step.tolist() == [0, -1, 0, 0]
    assert weight.tolist() == [1, 254, 251, 248]
    assert offset.tolist() == [0, -1, -1, -1]

    step, weight, _ = model.shear_schedule(77, -256, 3)
    assert step.tolist() == [0, -1, -1] and weight.tolist() == [77, 77, 77]


def test_shear_register_is_twos_complement():
    view = replace(make_cases.TISSUE_VIEW, shear_u=-256, shear_v=-1)
    assert view.register_writes()[0] == (model.ADDR_SHEAR, 0x3FF << 16 | 0x300)
    view = replace(make_cases.TISSUE_VIEW, shear_u=256, shear_v=1)
    assert view.register_writes()[0] == (model.ADDR_SHEAR, 0x1 << 16 | 0x100)


def test_widest_window_by_sign():
    assert model.widest_window(0, 0) == model.WINDOW == (2, 13, 2, 13)
    assert model.widest_window(-1, 256) == (3, 14, 2, 13)
    assert model.widest_window(256, -256) == (2, 13, 3, 14)
    assert model.widest_window(-256, -1, lanes=4) == (3, 30, 3, 14)

# ---------------------------------------------------------------------------
# Channel rotation
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("lanes", [2, 4])
@pytest.mark.parametrize("origin", [(0, 0, 0), (-19, -10, -1), (5, 2, 7), (34, 24, 20)])
@pytest.mark.parametrize("shear", [(200, 160), (-200, -160), (-256, 256)])
def test_rotation_restores_lane_order(origin, lanes, shear):
    view = replace(make_cases.TISSUE_VIEW, shear_u=shear[0], shear_v=shear[1])
    brick = model.Brick(origin=origin, depth=4, phase_u=100, phase_v=30, sequence=1, lanes=lanes)
    volume = make_cases.test_volume()
    data, last = model.voxel_beats(volume, brick, view)

    assert (model.beats_to_slices(data, brick, view) == model.fetch_slices(volume, brick, view)).all()
    assert last.sum() == brick.slices and last[-1]
    assert len(data) == brick.slices * model.ROWS * brick.width // model.BEAM


@pytest.mark.parametrize("lanes", [2, 4])
def test_lane_steps_run_through_addresses(lanes):
    width = 8 * lanes
    steps = {}
    for v in range(model.ROWS):
        for u in range(width):
            step, lane, address = model.lane_step(u, v, lanes)
            assert lane == u % lanes and address == step
            steps.setdefault(step, []).append(u)

    assert sorted(steps) == list(range(128))
    for step, columns in steps.items():
        first = columns[0]
        assert columns == list(range(first, first + lanes))
        assert first // model.BEAM == (first + lanes - 1) // model.BEAM

# ---------------------------------------------------------------------------
# Gradient invariance under shear
# ---------------------------------------------------------------------------
def window_magnitudes(case, shear=None):
    brick = case.bricks[0]
    view = case.view
    shear_u, shear_v = shear if shear else (view.shear_u, view.shear_v)
    data, _ = model.voxel_beats(case.volume, brick, view)
    samples = model.brick_samples(model.beats_to_slices(data, brick, view), brick, view)
    window = model.window_mask(brick.window)
    return np.stack([model.gradient_magnitude(samples[j - 2], samples[j - 1], samples[j], shear_u, shear_v)[window]
                     for j in range(model.PRIMING, brick.slices)])


def test_gradient_is_invariant_under_shear():
    flat = make_cases.gradient_case("gradient_flat", 0)
    steep = make_cases.gradient_case("gradient_steep", 256)
    m_flat = window_magnitudes(flat)
    m_steep = window_magnitudes(steep)

    assert (m_flat == m_steep).all()
    assert (m_flat > flat.view.ramp_low).all()


def test_gradient_is_invariant_under_negative_shear():
    window = (3, model.WIDTH - 3, 3, 13)
    flat = make_cases.gradient_case("gradient_flat", 0)
    flat.bricks[0] = replace(flat.bricks[0], window=window)
    m_flat = window_magnitudes(flat)
    for shear in (-256, -100, -1):
        steep = make_cases.gradient_case("gradient_steep", shear)
        steep.bricks[0] = replace(steep.bricks[0], window=window)
        assert (window_magnitudes(steep) == m_flat).all()


def test_gradient_without_shear_correction_differs():
    flat = make_cases.gradient_case("gradient_flat", 0)
    steep = make_cases.gradient_case("gradient_steep", 256)
    m_flat = window_magnitudes(flat)
    m_uncorrected = window_magnitudes(steep, shear=(0, 0))
    view = flat.view

    assert (m_uncorrected != m_flat).all()
    assert (model.gradient_ramp(m_uncorrected, view.ramp_low, view.ramp_slope)
            != model.gradient_ramp(m_flat, view.ramp_low, view.ramp_slope)).all()

def test_odd_gradient_squares_sum_to_two_below_a_step():
    case = make_cases.gradient_odd_case()
    brick = case.bricks[0]
    data, _ = model.voxel_beats(case.volume, brick, case.view)
    samples = model.brick_samples(model.beats_to_slices(data, brick, case.view), brick, case.view)
    window = model.window_mask(brick.window)
    for j in range(model.PRIMING, brick.slices):
        middle = samples[j - 1]
        g_u = model.neighbour(middle, 0, 1) - model.neighbour(middle, 0, -1)
        g_v = model.neighbour(middle, 1, 0) - model.neighbour(middle, -1, 0)
        g_z = samples[j] - samples[j - 2]
        assert (g_u[window] == 29).all() and (g_v[window] == 23).all() and (g_z[window] == 26).all()
    assert 29 ** 2 + 23 ** 2 + 26 ** 2 == 2046

    m = window_magnitudes(case)
    view = case.view
    assert (m == 1).all()
    assert model.gradient_ramp(1, view.ramp_low, view.ramp_slope) != model.gradient_ramp(2, view.ramp_low,
                                                                                          view.ramp_slope)

def test_gradient_clamp_case_reaches_both_limits():
    case = make_cases.gradient_clamp_case()
    brick = case.bricks[0]
    view = case.view
    data, _ = model.voxel_beats(case.volume, brick, view)
    samples = model.brick_samples(model.beats_to_slices(data, brick, view), brick, view)
    window = model.window_mask(brick.window)
    raw = []
    for j in range(model.PRIMING, brick.slices):
        middle = samples[j - 1]
        g_u = model.neighbour(middle, 0, 1) - model.neighbour(middle, 0, -1)
        g_v = model.neighbour(middle, 1, 0) - model.neighbour(middle, -1, 0)
        g_z = (samples[j] - samples[j - 2] - model.round_product(view.shear_u * g_u)
               - model.round_product(view.shear_v * g_v))
        raw += g_z[window].tolist()
        m = model.gradient_magnitude(samples[j - 2], middle, samples[j], view.shear_u, view.shear_v)[window]
        unclamped = (g_u * g_u + g_v * g_v + g_z * g_z)[window] >> 10
        clamped = np.abs(g_z[window]) > model.MAX_VALUE
        assert (m[~clamped] == unclamped[~clamped]).all()
        assert (model.gradient_ramp(m[clamped], view.ramp_low, view.ramp_slope)
                < model.gradient_ramp(unclamped[clamped], view.ramp_low, view.ramp_slope)).all()

    assert max(raw) > model.MAX_VALUE and min(raw) < -model.MAX_VALUE
    rays = model.render_brick(data, brick, view)
    assert (rays.trans[window] < model.MAX_VALUE).sum() >= 10

# ---------------------------------------------------------------------------
# Seam between adjacent bricks
# ---------------------------------------------------------------------------
def seam_comparison(spacing, first_window):
    """Bricked and direct rays over the windows of two bricks spaced in u."""
    volume = make_cases.test_volume()
    view = make_cases.SEAM_VIEW
    first = replace(make_cases.SEAM_BRICKS[0], window=first_window)
    x0, y0, z0 = first.origin
    second = replace(make_cases.SEAM_BRICKS[1], origin=(x0 + spacing, y0, z0))
    u_lo, u_hi, v_lo, v_hi = first.window
    columns = (x0 + u_lo, second.origin[0] + second.window[1])
    direct = model.render_direct(volume, view, first.origin, first.phase_u, first.phase_v, first.depth,
                                 columns, (y0 + v_lo, y0 + v_hi))

    equal = []
    for brick in (first, second):
        data, _ = model.voxel_beats(volume, brick, view)
        bricked = model.render_brick(data, brick, view)
        u_lo, u_hi, v_lo, v_hi = brick.window
        start = brick.origin[0] + u_lo - columns[0]
        expected = direct.crop(slice(None), slice(start, start + u_hi - u_lo + 1))
        equal.append(bricked.crop(slice(v_lo, v_hi + 1), slice(u_lo, u_hi + 1)).equal(expected))
    return np.concatenate(equal, axis=1), direct


# Windows of adjacent bricks are WIDTH - 4 rays wide and meet without a gap.
SPACING = model.WIDTH - 4


def test_seam_rays_equal_direct_render():
    equal, direct = seam_comparison(SPACING, model.WINDOW)
    seam = direct.crop(slice(None), slice(SPACING - 2, SPACING + 2))

    assert equal.all()
    assert (seam.red > 0).sum() >= 8 and (seam.trans < model.MAX_VALUE).sum() >= 8


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="an overlap of three positions needs samples of column WIDTH - 1, which are undefined")
def test_seam_with_overlap_of_three_fails():
    u_lo, _, v_lo, v_hi = model.WINDOW
    equal, _ = seam_comparison(SPACING + 1, (u_lo, model.WIDTH - 2, v_lo, v_hi))
    assert equal.all()


def test_undefined_sample_stops_ray_words():
    brick = replace(make_cases.SEAM_BRICKS[0], window=(2, model.WIDTH - 2, 2, 13))
    view = make_cases.SEAM_VIEW
    data, _ = model.voxel_beats(make_cases.test_volume(), brick, view)
    rays = model.render_brick(data, brick, view)

    assert rays.poisoned()[2:14, model.WIDTH - 2].all()
    assert rays.poisoned().sum() == 12
    with pytest.raises(ValueError, match="undefined sample"):
        rays.words()

@pytest.mark.parametrize("shear_u, shear_v", [(-200, -160), (-256, 256), (1, -1), (-3, 160)])
def test_signed_shear_window_edge_is_undefined(shear_u, shear_v):
    """One ray beyond the widest window on the side that the shear leaves undefined."""
    view = replace(make_cases.TISSUE_VIEW, shear_u=shear_u, shear_v=shear_v)
    u_lo, u_hi, v_lo, v_hi = model.widest_window(shear_u, shear_v)
    brick = model.Brick(origin=(20, 24, 20), depth=3, phase_u=9, phase_v=250, sequence=1,
                        window=(u_lo, u_hi, v_lo, v_hi))
    data, _ = model.voxel_beats(make_cases.test_volume(), brick, view)
    assert not model.render_brick(data, brick, view).poisoned().any()

    wider_u = (u_lo - 1, u_hi, v_lo, v_hi) if shear_u < 0 else (u_lo, u_hi + 1, v_lo, v_hi)
    wider_v = (u_lo, u_hi, v_lo - 1, v_hi) if shear_v < 0 else (u_lo, u_hi, v_lo, v_hi + 1)
    for wider, count in ((wider_u, v_hi - v_lo + 1), (wider_v, u_hi - u_lo + 1)):
        rays = model.render_brick(data, replace(brick, window=wider), view)
        assert rays.poisoned().sum() == count


@pytest.mark.parametrize("name", ["shear_negative", "shear_extreme", "shear_near_zero", "shear_mixed"])
def test_signed_shear_rays_equal_direct_render(name):
    case = next(case for case in make_cases.all_cases() if case.name == name)
    brick = case.bricks[0]
    x0, y0, _ = brick.origin
    u_lo, u_hi, v_lo, v_hi = brick.window
    data, _ = model.voxel_beats(case.volume, brick, case.view)
    bricked = model.render_brick(data, brick, case.view)
    direct = model.render_direct(case.volume, case.view, brick.origin, brick.phase_u, brick.phase_v, brick.depth,
                                 (x0 + u_lo, x0 + u_hi), (y0 + v_lo, y0 + v_hi))
    window = (slice(v_lo, v_hi + 1), slice(u_lo, u_hi + 1))

    assert bricked.crop(*window).equal(direct).all()
    assert (direct.red > 0).sum() >= 100

# ---------------------------------------------------------------------------
# Whole rays against a scalar reading of the formulas
# ---------------------------------------------------------------------------
def scalar_ray(volume, view, brick, u, v, word):
    """One ray cast with plain integers straight from the volume, no arrays."""
    x0, y0, z0 = brick.origin
    size = volume.shape[0]

    def schedule(phase, shear):
        rows = [(0, phase % 256, 0)]
        accumulator = phase
        for _ in range(1, brick.slices):
            accumulator = accumulator % 256 + shear
            rows.append((accumulator // 256, accumulator % 256, rows[-1][2] + accumulator // 256))
        return rows

    along_u = schedule(brick.phase_u, view.shear_u)
    along_v = schedule(brick.phase_v, view.shear_v)

    def lerp(a, b, w):
        return a + (((b - a) * w + 128) >> 8)

    def fetched(j, column, row):
        x, y, z = x0 + column + along_u[j][2], y0 + row + along_v[j][2], z0 + j
        inside = 0 <= x < size and 0 <= y < size and 0 <= z < size
        return int(volume[z, y, x]) if inside else 0

    def sample(j, column, row):
        du, fu, _ = along_u[j]
        dv, fv, _ = along_v[j]
        q = lerp(lerp(fetched(j, column - 1, row - 1), fetched(j, column, row - 1), fu),
                 lerp(fetched(j, column - 1, row), fetched(j, column, row), fu), fv)
        p = lerp(lerp(fetched(j - 1, column - 1 + du, row - 1 + dv), fetched(j - 1, column + du, row - 1 + dv), fu),
                 lerp(fetched(j - 1, column - 1 + du, row + dv), fetched(j - 1, column + du, row + dv), fu), fv)
        return lerp(p, q, view.weight_z)

    red, green, blue, trans, mask = [(word >> shift) & 0xFFF for shift in (0, 12, 24, 36)] + [(word >> 48) & 1]
    for j in range(3, brick.slices):
        if mask:
            break
        g_u = sample(j - 1, u + 1, v) - sample(j - 1, u - 1, v)
        g_v = sample(j - 1, u, v + 1) - sample(j - 1, u, v - 1)
        g_r = sample(j, u, v) - sample(j - 2, u, v)
        g_z = g_r - ((view.shear_u * g_u + 128) >> 8) - ((view.shear_v * g_v + 128) >> 8)
        g_z = max(-4095, min(4095, g_z))
        m = (g_u * g_u + g_v * g_v + g_z * g_z) >> 10

        s = sample(j - 1, u, v)
        low, high = view.knots[s >> 8], view.knots[(s >> 8) + 1]
        r_c, g_c, b_c, a_c = [lerp(low[c], high[c], s & 0xFF) for c in range(4)]
        scale = 0 if m <= view.ramp_low else min((min(m - view.ramp_low, 4095) * view.ramp_slope + 8) >> 4, 256)
        alpha = (a_c * scale + 128) >> 8

        w = (trans * alpha + 128) >> 8
        red = min(red + ((w * r_c + 128) >> 8), 4095)
        green = min(green + ((w * g_c + 128) >> 8), 4095)
        blue = min(blue + ((w * b_c + 128) >> 8), 4095)
        trans = trans - w
        mask = int(trans < view.threshold)
    return red | green << 12 | blue << 24 | trans << 36 | mask << 48


@pytest.mark.parametrize("name", ["shear", "small_load", "threshold", "shear_negative", "shear_extreme",
                                  "shear_near_zero", "shear_mixed", "saturation", "gradient_odd",
                                  "gradient_clamp", "empty_load", "lanes4_small", "lanes4_signed"])
def test_rays_match_scalar_formulas(name):
    case = next(case for case in make_cases.all_cases() if case.name == name)
    result = make_cases.generate(case)
    for index, (brick, source) in enumerate(zip(case.bricks, case.sources)):
        u_lo, u_hi, v_lo, v_hi = brick.window
        fresh = model.Rays.fresh((model.ROWS, brick.width)).words()
        rays_in = fresh if not brick.load else result.outputs[source] if isinstance(source, int) else source
        for v in range(v_lo, v_hi + 1):
            for u in range(u_lo, u_hi + 1):
                ray = brick.width * v + u
                expected = scalar_ray(case.volume, case.view, brick, u, v, rays_in[ray])
                assert result.outputs[index][ray] == expected, (index, u, v)

# ---------------------------------------------------------------------------
# Colour saturation
# ---------------------------------------------------------------------------
def wrapping_composite(rays, colour, alpha, window, undefined, threshold):
    """Compositing whose colour sums wrap at 12 bits instead of saturating."""
    active = window & (rays.mask == 0)
    weight = model.round_product(rays.trans * alpha)
    result = model.Rays(
        red=(rays.red + model.round_product(weight * colour[..., 0])) & model.MAX_VALUE,
        green=(rays.green + model.round_product(weight * colour[..., 1])) & model.MAX_VALUE,
        blue=(rays.blue + model.round_product(weight * colour[..., 2])) & model.MAX_VALUE,
        trans=rays.trans - weight,
        mask=(rays.trans - weight < threshold).astype(np.int64))
    for name in model.FIELDS:
        setattr(result, name, np.where(active, getattr(result, name), getattr(rays, name)))
    return result, active


def saturation_result(monkeypatch=None):
    case = make_cases.saturation_case()
    brick = case.bricks[0]
    data, _ = model.voxel_beats(case.volume, brick, case.view)
    if monkeypatch:
        monkeypatch.setattr(model, "composite", wrapping_composite)
    return case, model.render_brick(data, brick, case.view, case.sources[0])


def test_saturation_case_reaches_4095():
    case, rays = saturation_result()
    loaded = model.Rays.from_words(case.sources[0])
    active = model.window_mask(case.bricks[0].window) & (loaded.mask == 0)

    for name in ("red", "green", "blue"):
        assert (getattr(rays, name)[active] == model.MAX_VALUE).sum() >= 80
    assert (loaded.red[active] == model.MAX_VALUE).sum() < 10

    # one alpha of 128 for every step: the loaded red 15 gains 4080 in all and
    # lands on 4095, while 14 stays one below and 16 saturates
    fresh_trans = active & (loaded.trans == model.MAX_VALUE)
    assert (rays.trans[fresh_trans] == 0).all()
    for red_in, red_out in ((0, 4080), (14, 4094), (15, 4095), (16, 4095), (2055, 4095)):
        chosen = fresh_trans & (loaded.red == red_in)
        assert chosen.any() and (rays.red[chosen] == red_out).all()

    masked = model.window_mask(case.bricks[0].window) & (loaded.mask == 1)
    assert masked.sum() >= 10 and rays.equal(loaded)[masked].all()


def test_wrapping_colour_differs_on_the_saturation_case(monkeypatch):
    _, saturated = saturation_result()
    _, wrapped = saturation_result(monkeypatch)
    differing = ~saturated.equal(wrapped)

    assert differing.sum() >= 80
    assert (wrapped.red[differing] < saturated.red[differing]).any()


def test_fresh_rays_cannot_saturate():
    """A step adds at most w to each colour and takes w from T, so R + T stays at most 4095."""
    view = make_cases.SATURATION_VIEW
    brick = model.Brick(origin=(0, 20, 0), depth=61, phase_u=0, phase_v=0, sequence=1, final=True)
    data, _ = model.voxel_beats(make_cases.steep_ramp_volume(), brick, view)
    rays = model.render_brick(data, brick, view)
    window = model.window_mask(brick.window)

    assert (rays.red[window] == 4080).all() and (rays.trans[window] == 0).all()
    weight = np.arange(model.MAX_VALUE + 1)
    assert (model.round_product(weight * 255) <= weight).all()

def test_empty_brick_drains_loaded_rays():
    case = make_cases.empty_load_case()
    result = make_cases.generate(case)
    loaded = case.sources[0]

    assert case.bricks[0].depth == 0 and result.counts.composited == 0
    assert result.outputs[0] == [word & (1 << 49) - 1 for word in loaded]
    assert any(word >> 49 for word in loaded)

# ---------------------------------------------------------------------------
# Four lanes
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("name", ["lanes4_small", "lanes4_signed"])
def test_four_lane_rays_equal_two_lane_rays(name):
    case = next(case for case in make_cases.all_cases() if case.name == name)
    result = make_cases.generate(case)
    window = model.widest_window(case.view.shear_u, case.view.shear_v, lanes=2)
    u_lo, u_hi, v_lo, v_hi = window
    crop = (slice(v_lo, v_hi + 1), slice(u_lo, u_hi + 1))
    for brick, source, words in zip(case.bricks, case.sources, result.outputs):
        narrow = replace(brick, lanes=2, window=window)
        rays_in = None
        if brick.load:
            wide_in = result.outputs[source] if isinstance(source, int) else source
            rays_in = [word for v in range(model.ROWS)
                       for word in wide_in[brick.width * v:brick.width * v + narrow.width]]
        data, _ = model.voxel_beats(case.volume, narrow, case.view)
        rays = model.render_brick(data, narrow, case.view, rays_in)
        wide = model.Rays.from_words(words)

        assert brick.lanes == 4 and len(words) == model.ROWS * 32
        assert wide.crop(*crop).equal(rays.crop(*crop)).all()
        assert (wide.red > 0).sum() >= 16 and (wide.trans < model.MAX_VALUE).sum() >= 16


# ---------------------------------------------------------------------------
# Accumulator beats
# ---------------------------------------------------------------------------
def test_beat_packing_round_trip():
    words = make_cases.random_rays(seed=9)
    beats = model.pack_beats(words)

    assert len(beats) == model.ROWS * model.WIDTH // 2
    assert all(beat & (1 << 64) - 1 == words[2 * n] and beat >> 64 == words[2 * n + 1]
               for n, beat in enumerate(beats))
    assert model.unpack_beats(beats) == words

    cleared = [word & (1 << 49) - 1 for word in words]
    assert model.Rays.from_words(model.unpack_beats(beats)).words() == cleared
    assert cleared != words

# ---------------------------------------------------------------------------
# Cases on disk
# ---------------------------------------------------------------------------
def generated(root, written):
    """Files under root, less the hand-written bad inputs.

    Those are the top-level names ending in _bad, and the fault patches under
    faults/, that a fresh generation does not write.
    """
    names = []
    for path in root.rglob("*"):
        name = path.relative_to(root)
        top = name.parts[0]
        hand_written = Path(top).stem.endswith("_bad") or top == "faults"
        if path.is_file() and (not hand_written or top in written):
            names.append(name)
    return sorted(names)


def differing_files(reference, candidate):
    written = {path.name for path in candidate.iterdir()}
    names = generated(reference, written)
    others = generated(candidate, written)
    if names != others:
        return sorted(set(names) ^ set(others))
    return [name for name in names if not filecmp.cmp(reference / name, candidate / name, shallow=False)]


@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    output = tmp_path_factory.mktemp("cases")
    make_cases.write_all(output)
    return output


def test_cases_on_disk_match_fresh_generation(fresh_cases):
    assert make_cases.CASES.is_dir()
    assert differing_files(make_cases.CASES, fresh_cases) == []


def test_stale_case_is_detected(fresh_cases, tmp_path):
    stale = tmp_path / "cases"
    stale.mkdir()
    for path in fresh_cases.rglob("*"):
        if path.is_file():
            target = stale / path.relative_to(fresh_cases)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(path.read_bytes())
    lines = (stale / "small" / "rays_out.hex").read_text().splitlines()
    lines[7] = lines[7][:-1] + ("0" if lines[7][-1] != "0" else "1")
    (stale / "small" / "rays_out.hex").write_text("\n".join(lines) + "\n")

    assert differing_files(stale, fresh_cases) == [stale.joinpath("small", "rays_out.hex").relative_to(stale)]


def test_stray_case_file_is_detected(fresh_cases, tmp_path):
    stray = tmp_path / "cases"
    stray.mkdir()
    for path in fresh_cases.rglob("*"):
        if path.is_file():
            target = stray / path.relative_to(fresh_cases)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(path.read_bytes())
    (stray / "small_bad").mkdir()
    (stray / "small_bad" / "rays_out.hex").write_text("0\n")
    (stray / "floorplan_bad.mk").write_text("\n")
    assert differing_files(stray, fresh_cases) == []

    (stray / "small" / "extra.hex").write_text("0\n")
    (stray / "smaller").mkdir()
    (stray / "smaller" / "sizes.hex").write_text("0\n")
    assert differing_files(stray, fresh_cases) == [Path("small", "extra.hex"), Path("smaller", "sizes.hex")]


def test_bad_inputs_differ_by_one_bit(fresh_cases):
    for folder, names, width, brick, u, v, bit in make_cases.BAD_INPUTS:
        bad = fresh_cases / folder / names[0] if len(names) > 1 else fresh_cases / folder
        case = fresh_cases / names[0]
        for path in case.iterdir():
            if path.name != "rays_out.hex":
                assert path.read_bytes() == (bad / path.name).read_bytes()
        good = case.joinpath("rays_out.hex").read_text().splitlines()
        flipped = bad.joinpath("rays_out.hex").read_text().splitlines()
        changed = [n for n, (a, b) in enumerate(zip(good, flipped)) if a != b]
        ray = width * v + u

        assert len(good) == len(flipped) and changed == [brick * model.ROWS * width // 2 + ray // 2]
        assert int(good[changed[0]], 16) ^ int(flipped[changed[0]], 16) == 1 << (64 * (ray % 2) + bit)
        for name in names[1:]:
            assert differing_files(fresh_cases / name, fresh_cases / folder / name) == []
