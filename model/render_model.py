# ---------------------------------------------------------------------------
# render_model.py  Bit-exact reference model of render_engine
# ---------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# ---------------------------------------------------------------------------
# Geometry and ranges
# ---------------------------------------------------------------------------
LANES     = 2
WIDTH     = 8 * LANES
ROWS      = 16
BEAM      = 4
PRIMING   = 3
MAX_VALUE = 4095
SHEAR_MAX = 256
WINDOW    = (2, WIDTH - 3, 2, ROWS - 3)

# An undefined sample, or a ray that took one, holds this value so that a leak
# shows in every comparison and stops the packing of ray words.
POISON = -(1 << 40)

# ---------------------------------------------------------------------------
# Register addresses
# ---------------------------------------------------------------------------
ADDR_CTRL        = 0x00
ADDR_IRQ_ENABLE  = 0x02
ADDR_SHEAR       = 0x04
ADDR_SAMPLE      = 0x05
ADDR_RAMP        = 0x06
ADDR_KNOT        = 0x10
KNOTS            = 17

# ---------------------------------------------------------------------------
# View and brick descriptors
# ---------------------------------------------------------------------------
@dataclass(frozen=True)
class View:
    shear_u: int
    shear_v: int
    weight_z: int
    threshold: int
    ramp_low: int
    ramp_slope: int
    knots: tuple

    def register_writes(self):
        writes = [
            (ADDR_SHEAR,  (self.shear_u & 0x3FF) | (self.shear_v & 0x3FF) << 16),
            (ADDR_SAMPLE, self.weight_z | self.threshold << 16),
            (ADDR_RAMP,   self.ramp_low | self.ramp_slope << 16),
        ]
        for i, (red, green, blue, alpha) in enumerate(self.knots):
            writes.append((ADDR_KNOT + i, red | green << 8 | blue << 16 | alpha << 24))
        return writes


@dataclass(frozen=True)
class Brick:
    origin: tuple
    depth: int
    phase_u: int
    phase_v: int
    sequence: int
    load: bool = False
    final: bool = False
    window: tuple = WINDOW
    lanes: int = LANES

    @property
    def slices(self):
        return self.depth + PRIMING

    @property
    def width(self):
        return 8 * self.lanes

    @property
    def rotation(self):
        return sum(self.origin) % 4

    def register_words(self):
        u_lo, u_hi, v_lo, v_hi = self.window
        window = u_lo | u_hi << 8 | v_lo << 16 | v_hi << 24
        slab = self.depth | self.phase_u << 8 | self.phase_v << 16 | self.rotation << 24
        push = self.sequence & 0xFF | int(self.load) << 8 | int(self.final) << 9
        return window, slab, push


def continuation(brick, view, sequence, load=True, final=False):
    """The brick behind this one along the same rays."""
    x0, y0, z0 = brick.origin
    advance_u = brick.phase_u + brick.depth * view.shear_u
    advance_v = brick.phase_v + brick.depth * view.shear_v
    return Brick(origin=(x0 + advance_u // 256, y0 + advance_v // 256, z0 + brick.depth),
                 depth=brick.depth, phase_u=advance_u % 256, phase_v=advance_v % 256,
                 sequence=sequence, load=load, final=final, window=brick.window, lanes=brick.lanes)

# ---------------------------------------------------------------------------
# Shear accumulators
# ---------------------------------------------------------------------------
def shear_schedule(phase, shear, slices):
    """Step, weight and integer offset I of one axis for voxel slices 0 .. slices - 1."""
    step = np.zeros(slices, dtype=np.int64)
    weight = np.zeros(slices, dtype=np.int64)
    accumulator = phase
    for j in range(slices):
        if j > 0:
            accumulator = accumulator % 256 + shear
            step[j] = accumulator // 256
        weight[j] = accumulator % 256
    return step, weight, np.cumsum(step)

# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def round_product(x):
    return (x + 128) >> 8


def lerp(a, b, w):
    return a + round_product((b - a) * w)

# ---------------------------------------------------------------------------
# Volume and fabric fetch
# ---------------------------------------------------------------------------
def voxel(volume, x, y, z):
    """V(x, y, z) of a cube indexed [z, y, x], zero outside it."""
    size = volume.shape[0]
    x, y, z = np.broadcast_arrays(x, y, z)
    inside = (x >= 0) & (x < size) & (y >= 0) & (y < size) & (z >= 0) & (z < size)
    values = volume[np.clip(z, 0, size - 1), np.clip(y, 0, size - 1), np.clip(x, 0, size - 1)]
    return np.where(inside, values, 0).astype(np.int64)


def fabric_coordinates(brick, view):
    """Volume coordinates of G_j(u, v), each shaped (slices, ROWS, W)."""
    x0, y0, z0 = brick.origin
    _, _, offset_u = shear_schedule(brick.phase_u, view.shear_u, brick.slices)
    _, _, offset_v = shear_schedule(brick.phase_v, view.shear_v, brick.slices)
    j = np.arange(brick.slices)[:, None, None]
    v = np.arange(ROWS)[None, :, None]
    u = np.arange(brick.width)[None, None, :]
    x = x0 + u + offset_u[j]
    y = y0 + v + offset_v[j]
    z = z0 + j
    return np.broadcast_arrays(x, y, z)


def fetch_slices(volume, brick, view):
    return voxel(volume, *fabric_coordinates(brick, view))


def voxel_beats(volume, brick, view, container_bits=None):
    """Voxel beats as the fabric sends them: tdata per beat and tlast per beat.

    Each voxel goes to the container of its memory channel (x + y + z) mod 4.
    container_bits, shaped like the fetched grid, fills bits 15:12 of each container.
    """
    x, y, z = fabric_coordinates(brick, view)
    values = voxel(volume, x, y, z).astype(np.uint64)
    if container_bits is not None:
        values |= (np.asarray(container_bits, dtype=np.uint64) & np.uint64(0xF)) << np.uint64(12)
    channel = ((x + y + z) % 4).astype(np.uint64)

    beams = brick.width // BEAM
    shape = (brick.slices, ROWS, beams, BEAM)
    values = values.reshape(shape)
    channel = channel.reshape(shape)
    assert (np.sort(channel, axis=-1) == np.arange(BEAM)).all()
    data = np.bitwise_or.reduce(values << (np.uint64(16) * channel), axis=-1).reshape(-1)

    last = np.zeros((brick.slices, ROWS, beams), dtype=bool)
    last[:, ROWS - 1, beams - 1] = True
    return data, last.reshape(-1)

# ---------------------------------------------------------------------------
# Lane steps
# ---------------------------------------------------------------------------
def lane_step(u, v, lanes=LANES):
    """Step of slice, lane and memory address of ray (u, v).

    A beam is 4 / lanes steps with its lower columns first, so the steps of a
    slice run through the addresses in order.
    """
    beam, column = divmod(u, BEAM)
    beams_per_row = 8 * lanes // BEAM
    step = (v * beams_per_row + beam) * (BEAM // lanes) + column // lanes
    return step, u % lanes, 8 * v + u // lanes

# ---------------------------------------------------------------------------
# Engine: channel rotation
# ---------------------------------------------------------------------------
def beats_to_slices(data, brick, view):
    """G_j(u, v) from the received beats, undoing the rotation r of each beam."""
    _, _, offset_u = shear_schedule(brick.phase_u, view.shear_u, brick.slices)
    _, _, offset_v = shear_schedule(brick.phase_v, view.shear_v, brick.slices)
    j = np.arange(brick.slices)[:, None]
    v = np.arange(ROWS)[None, :]
    rotation = (brick.rotation + offset_u[j] + offset_v[j] + v + j) % 4

    data = np.asarray(data, dtype=np.uint64).reshape(brick.slices, ROWS, brick.width // BEAM, 1)
    containers = (data >> (np.uint64(16) * np.arange(BEAM, dtype=np.uint64))) & np.uint64(0xFFF)
    column = np.arange(BEAM)[None, None, None, :]
    source = (column + rotation[:, :, None, None]) % 4
    source = np.broadcast_to(source, containers.shape)
    grid = np.take_along_axis(containers, source, axis=-1)
    return grid.reshape(brick.slices, ROWS, brick.width).astype(np.int64)

# ---------------------------------------------------------------------------
# Samples
# ---------------------------------------------------------------------------
def bilinear(grid, row, column, rows, columns, weight_u, weight_v):
    """Bilinear value over rows x columns rays whose north-west voxel starts at (row, column)."""
    north_west = grid[row:row + rows, column:column + columns]
    north_east = grid[row:row + rows, column + 1:column + 1 + columns]
    south_west = grid[row + 1:row + 1 + rows, column:column + columns]
    south_east = grid[row + 1:row + 1 + rows, column + 1:column + 1 + columns]
    north = lerp(north_west, north_east, weight_u)
    south = lerp(south_west, south_east, weight_u)
    return lerp(north, south, weight_v)


def first_defined(shear):
    """Lowest ray index with a defined sample along an axis of this shear."""
    return 1 if shear >= 0 else 2


def widest_window(shear_u, shear_v, lanes=LANES):
    """The largest composited window for the signs of the shear."""
    width = 8 * lanes
    u_lo = first_defined(shear_u) + 1
    v_lo = first_defined(shear_v) + 1
    return (u_lo, u_lo + width - 5, v_lo, v_lo + ROWS - 5)


def brick_samples(grids, brick, view):
    """s_j(u, v) for every voxel slice j, POISON where the samples are undefined.

    The stencil of slice j - 1 moves by (step_u, step_v), so a negative step
    needs one more column or row behind the ray and a positive one ahead of it.
    """
    step_u, weight_u, _ = shear_schedule(brick.phase_u, view.shear_u, brick.slices)
    step_v, weight_v, _ = shear_schedule(brick.phase_v, view.shear_v, brick.slices)
    u_first = first_defined(view.shear_u)
    v_first = first_defined(view.shear_v)
    rows = ROWS - 2
    columns = brick.width - 2
    samples = np.full((brick.slices, ROWS, brick.width), POISON, dtype=np.int64)
    for j in range(1, brick.slices):
        current = bilinear(grids[j], v_first - 1, u_first - 1, rows, columns, weight_u[j], weight_v[j])
        previous = bilinear(grids[j - 1], v_first - 1 + step_v[j], u_first - 1 + step_u[j], rows, columns,
                            weight_u[j], weight_v[j])
        samples[j, v_first:v_first + rows, u_first:u_first + columns] = lerp(previous, current, view.weight_z)
    return samples

# ---------------------------------------------------------------------------
# Gradient
# ---------------------------------------------------------------------------
def neighbour(samples, dv, du):
    """samples[v + dv, u + du], POISON beyond the grid."""
    rows, columns = samples.shape
    shifted = np.full_like(samples, POISON)
    shifted[max(0, -dv):rows - max(0, dv), max(0, -du):columns - max(0, du)] = \
        samples[max(0, dv):rows - max(0, -dv), max(0, du):columns - max(0, -du)]
    return shifted


def gradient_magnitude(older, middle, newer, shear_u, shear_v):
    """m of the middle slice's samples, POISON where any term is undefined."""
    terms = [neighbour(middle, 0, 1), neighbour(middle, 0, -1),
             neighbour(middle, 1, 0), neighbour(middle, -1, 0), newer, older]
    undefined = np.logical_or.reduce([term == POISON for term in terms])
    east, west, south, north, newer, older = [np.where(undefined, 0, term) for term in terms]

    g_u = east - west
    g_v = south - north
    g_r = newer - older
    c_u = round_product(shear_u * g_u)
    c_v = round_product(shear_v * g_v)
    g_z = np.clip(g_r - c_u - c_v, -MAX_VALUE, MAX_VALUE)
    m = (g_u * g_u + g_v * g_v + g_z * g_z) >> 10
    return np.where(undefined, POISON, m)

# ---------------------------------------------------------------------------
# Classification and opacity
# ---------------------------------------------------------------------------
def classify(samples, knots):
    """RGBA8 of every sample, shaped (..., 4)."""
    table = np.asarray(knots, dtype=np.int64)
    defined = samples != POISON
    samples = np.where(defined, samples, 0)
    segment = samples >> 8
    fraction = (samples & 0xFF)[..., None]
    colour = lerp(table[segment], table[segment + 1], fraction)
    return np.where(defined[..., None], colour, POISON)


def gradient_ramp(m, ramp_low, ramp_slope):
    excess = np.minimum(m - ramp_low, MAX_VALUE)
    scale = np.minimum((excess * ramp_slope + 8) >> 4, 256)
    return np.where(m <= ramp_low, 0, scale)


def opacity(alpha, scale):
    return round_product(alpha * scale)

# ---------------------------------------------------------------------------
# Rays
# ---------------------------------------------------------------------------
FIELDS = ("red", "green", "blue", "trans", "mask")


@dataclass
class Rays:
    red: np.ndarray
    green: np.ndarray
    blue: np.ndarray
    trans: np.ndarray
    mask: np.ndarray

    @classmethod
    def fresh(cls, shape=(ROWS, WIDTH)):
        zero = np.zeros(shape, dtype=np.int64)
        return cls(zero.copy(), zero.copy(), zero.copy(), zero + MAX_VALUE, zero.copy())

    @classmethod
    def from_words(cls, words):
        words = np.asarray([int(word) for word in words], dtype=np.uint64).reshape(ROWS, -1)
        fields = [(words >> np.uint64(shift)) & np.uint64(mask)
                  for shift, mask in ((0, 0xFFF), (12, 0xFFF), (24, 0xFFF), (36, 0xFFF), (48, 1))]
        return cls(*[field.astype(np.int64) for field in fields])

    def copy(self):
        return Rays(*[getattr(self, name).copy() for name in FIELDS])

    def crop(self, rows, columns):
        return Rays(*[getattr(self, name)[rows, columns] for name in FIELDS])

    def poisoned(self):
        return np.logical_or.reduce([getattr(self, name) == POISON for name in FIELDS])

    def equal(self, other):
        """Per ray: every field equal and defined."""
        same = np.logical_and.reduce([getattr(self, name) == getattr(other, name) for name in FIELDS])
        return same & ~self.poisoned() & ~other.poisoned()

    def words(self):
        """Ray words in ray index order W v + u."""
        if self.poisoned().any():
            v, u = np.argwhere(self.poisoned())[0]
            raise ValueError(f"undefined sample reached ray ({u}, {v})")
        word = (self.red | self.green << 12 | self.blue << 24 | self.trans << 36 | self.mask << 48)
        return [int(w) for w in word.reshape(-1)]

# ---------------------------------------------------------------------------
# Compositing
# ---------------------------------------------------------------------------
def composite(rays, colour, alpha, window, undefined, threshold):
    """One front-to-back step for the rays in the window whose mask is clear."""
    active = window & (rays.mask == 0)
    weight = round_product(rays.trans * alpha)
    result = Rays(
        red=np.minimum(rays.red + round_product(weight * colour[..., 0]), MAX_VALUE),
        green=np.minimum(rays.green + round_product(weight * colour[..., 1]), MAX_VALUE),
        blue=np.minimum(rays.blue + round_product(weight * colour[..., 2]), MAX_VALUE),
        trans=rays.trans - weight,
        mask=np.zeros_like(rays.mask))
    result.mask = (result.trans < threshold).astype(np.int64)

    leak = active & undefined
    for name in FIELDS:
        value = np.where(active, getattr(result, name), getattr(rays, name))
        setattr(result, name, np.where(leak, POISON, value))
    return result, active


def window_mask(window, shape=(ROWS, WIDTH), origin=(0, 0)):
    u_lo, u_hi, v_lo, v_hi = window
    v = np.arange(shape[0])[:, None] + origin[1]
    u = np.arange(shape[1])[None, :] + origin[0]
    return (u >= u_lo) & (u <= u_hi) & (v >= v_lo) & (v <= v_hi)


@dataclass
class Counts:
    composited: int = 0
    scaled: int = 0
    visible: int = 0


def cast(samples, view, rays, window, counts=None):
    """Composite s_j-1 of every slice j >= 3 into the rays."""
    for j in range(PRIMING, samples.shape[0]):
        m = gradient_magnitude(samples[j - 2], samples[j - 1], samples[j], view.shear_u, view.shear_v)
        colour = classify(samples[j - 1], view.knots)
        undefined = (m == POISON) | (samples[j - 1] == POISON)
        scale = gradient_ramp(np.where(undefined, 0, m), view.ramp_low, view.ramp_slope)
        alpha = opacity(np.where(undefined, 0, colour[..., 3]), scale)
        colour = np.where(undefined[..., None], 0, colour)
        rays, active = composite(rays, colour, alpha, window, undefined, view.threshold)

        if counts is not None:
            counts.composited += int(active.sum())
            counts.scaled += int((active & (scale > 0) & (scale < 256)).sum())
            counts.visible += int((active & (alpha > 0)).sum())
    return rays

# ---------------------------------------------------------------------------
# Bricks
# ---------------------------------------------------------------------------
def render_brick(data, brick, view, rays_in=None, counts=None):
    """Rays of one brick from its voxel beats and, when it loads, its acc_in ray words."""
    shape = (ROWS, brick.width)
    rays = Rays.from_words(rays_in) if brick.load else Rays.fresh(shape)
    grids = beats_to_slices(data, brick, view)
    samples = brick_samples(grids, brick, view)
    return cast(samples, view, rays, window_mask(brick.window, shape), counts)


def render_direct(volume, view, origin, phase_u, phase_v, depth, columns, rows):
    """Fresh rays at volume columns and rows, cast from the volume without bricks.

    Ray (X, Y) is the ray of a brick at origin (X0, Y0, Z0) with u = X - X0 and v = Y - Y0.
    """
    slices = depth + PRIMING
    _, weight_u, offset_u = shear_schedule(phase_u, view.shear_u, slices)
    _, weight_v, offset_v = shear_schedule(phase_v, view.shear_v, slices)
    z0 = origin[2]
    x_rays = np.arange(columns[0] - 1, columns[1] + 2)
    y_rays = np.arange(rows[0] - 1, rows[1] + 2)

    samples = np.full((slices, y_rays.size, x_rays.size), POISON, dtype=np.int64)
    for j in range(1, slices):
        x = x_rays[None, :] - 1 + offset_u[j]
        y = y_rays[:, None] - 1 + offset_v[j]

        def bilinear_at(z):
            north = lerp(voxel(volume, x, y, z), voxel(volume, x + 1, y, z), weight_u[j])
            south = lerp(voxel(volume, x, y + 1, z), voxel(volume, x + 1, y + 1, z), weight_u[j])
            return lerp(north, south, weight_v[j])

        samples[j] = lerp(bilinear_at(z0 + j - 1), bilinear_at(z0 + j), view.weight_z)

    shape = (y_rays.size, x_rays.size)
    window = np.zeros(shape, dtype=bool)
    window[1:-1, 1:-1] = True
    rays = cast(samples, view, Rays.fresh(shape), window)
    return Rays(*[getattr(rays, name)[1:-1, 1:-1] for name in FIELDS])

# ---------------------------------------------------------------------------
# Accumulator beats
# ---------------------------------------------------------------------------
def pack_beats(words):
    """Two ray words a beat, ray 2n in bits 63:0 and ray 2n + 1 in bits 127:64."""
    return [words[2 * n] | words[2 * n + 1] << 64 for n in range(len(words) // 2)]


def unpack_beats(beats):
    mask = (1 << 64) - 1
    words = []
    for beat in beats:
        words += [beat & mask, beat >> 64]
    return words
