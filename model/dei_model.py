#!/usr/bin/env python3
# ============================================================================
# dei_model.py
# Bit-exact reference model of the deinterlacer
# ============================================================================

from types import SimpleNamespace

import numpy as np

# ============================================================================
# Sizes
# ============================================================================

COLUMNS     = 4
LANES       = 8
BANDS       = 8
SLOTS       = 18

WIN_ROWS    = 28
WIN_COLS    = 60
FIELD_LINES = 14
FULL_ROWS   = 24
FULL_COLS   = 56
HALF_ROWS   = 12
HALF_COLS   = 28
OUT_ROWS    = 16
OUT_COLS    = 48

VIN_PIXELS  = 6
VOUT_PIXELS = 4
WIN_BEATS   = 3 * FIELD_LINES * WIN_COLS // VIN_PIXELS
OUT_BEATS   = OUT_ROWS * OUT_COLS // VOUT_PIXELS
PIXEL_MAX   = 1023

BANK_DEPTH  = {"A": 256, "B": 256, "S": 128}

LAYERS = ("E1", "DN", "H1", "D1", "HEAD")

# Taps, groups, passes and output channels of each layer
SHAPES = {
    "E1":   (9, 1, 1, 4),
    "DN":   (2, 1, 4, 16),
    "H1":   (9, 2, 2, 8),
    "D1":   (1, 2, 2, 8),
    "HEAD": (1, 1, 1, 2),
}

# Register offsets
REG_MOTION_TH  = 0x001C
REG_LAYER_CFG  = 0x0100
REG_LAYER_SAT4 = 0x0104
REG_WEIGHT     = (0x1000, 0x2000)

MOTION_TH_RESET = 24


def slot_count(layer):
    taps, groups, passes, _ = SHAPES[layer]
    return taps * groups * passes


def clamp8(x):
    return np.clip(x, -128, 127)


# ============================================================================
# Configuration: layer table, weight and scale memories
# ============================================================================

class Config:

    def __init__(self):
        self.motion_th = MOTION_TH_RESET
        self.layer_cfg = [0] * len(LAYERS)
        self.layer_sat4 = [0] * len(LAYERS)
        self.ram = np.zeros((2, 256, 16), dtype=np.uint8)

    def set_layer(self, layer, shift, relu, weight_base, scale_base, sat4=0):
        index = LAYERS.index(layer)
        self.layer_cfg[index] = ((shift & 0x1F) | (int(relu) << 8)
                                 | ((weight_base & 0xFF) << 16)
                                 | ((scale_base & 0xFF) << 24))
        self.layer_sat4[index] = sat4 & 0xFFFF

    def shift(self, layer):
        return self.layer_cfg[LAYERS.index(layer)] & 0x1F

    def relu(self, layer):
        return (self.layer_cfg[LAYERS.index(layer)] >> 8) & 1

    def weight_base(self, layer):
        return (self.layer_cfg[LAYERS.index(layer)] >> 16) & 0xFF

    def scale_base(self, layer):
        return (self.layer_cfg[LAYERS.index(layer)] >> 24) & 0xFF

    def sat4(self, layer):
        return self.layer_sat4[LAYERS.index(layer)] & 0xFFFF

    # Slot word {RAM1[a], RAM0[a]}, column j lane i in byte 8j + i
    def slot_word(self, address):
        raw = np.concatenate([self.ram[0, address], self.ram[1, address]])
        return raw.view(np.int8).reshape(COLUMNS, LANES).astype(np.int64)

    def set_slot_word(self, address, columns):
        raw = np.asarray(columns, dtype=np.int64).reshape(COLUMNS * LANES)
        raw = raw.astype(np.int8).view(np.uint8)
        self.ram[0, address] = raw[:16]
        self.ram[1, address] = raw[16:]

    # All columns of every pass, [passes x COLUMNS, groups, taps, lanes]
    def column_weights(self, layer):
        taps, groups, passes, _ = SHAPES[layer]
        base = self.weight_base(layer)
        weights = np.zeros((passes * COLUMNS, groups, taps, LANES), np.int64)
        for p in range(passes):
            for g in range(groups):
                for t in range(taps):
                    m = (p * groups + g) * taps + t
                    weights[p * COLUMNS:(p + 1) * COLUMNS, g, t] = \
                        self.slot_word(base + m)
        return weights

    def weights(self, layer):
        return self.column_weights(layer)[:SHAPES[layer][3]]

    def set_weights(self, layer, weights):
        taps, groups, passes, _ = SHAPES[layer]
        full = np.zeros((passes * COLUMNS, groups, taps, LANES), np.int64)
        full[:len(weights)] = weights
        base = self.weight_base(layer)
        for p in range(passes):
            for g in range(groups):
                for t in range(taps):
                    m = (p * groups + g) * taps + t
                    self.set_slot_word(base + m,
                                       full[p * COLUMNS:(p + 1) * COLUMNS, g, t])

    def scales(self, layer):
        address = self.scale_base(layer)
        out = SHAPES[layer][3]
        scales = np.zeros(out, np.int64)
        for o in range(out):
            word = self.ram[1 if o >= 8 else 0, address]
            n = o % 8
            scales[o] = int(word[2 * n]) | (int(word[2 * n + 1]) << 8)
        return scales

    def set_scales(self, layer, scales):
        address = self.scale_base(layer)
        for o, k in enumerate(scales):
            word = self.ram[1 if o >= 8 else 0, address]
            n = o % 8
            word[2 * n] = int(k) & 0xFF
            word[2 * n + 1] = (int(k) >> 8) & 0xFF

    def memory_addresses(self):
        used = set()
        for layer in LAYERS:
            base = self.weight_base(layer)
            used.update(range(base, base + slot_count(layer)))
            used.add(self.scale_base(layer))
        return sorted(used)

    # AXI4-Lite writes (address, data), lane 3 of a word last
    def axil_writes(self):
        writes = [(REG_MOTION_TH, self.motion_th & 0x3FF)]
        for index in range(len(LAYERS)):
            writes.append((REG_LAYER_CFG + 8 * index, self.layer_cfg[index]))
            writes.append((REG_LAYER_SAT4 + 8 * index, self.layer_sat4[index]))
        for address in self.memory_addresses():
            for ram in (0, 1):
                for lane in range(4):
                    data = int.from_bytes(
                        self.ram[ram, address, 4 * lane:4 * lane + 4].tobytes(),
                        "little")
                    writes.append((REG_WEIGHT[ram] + 16 * address + 4 * lane,
                                   data))
        return writes


# ============================================================================
# Window
# ============================================================================

class Window:

    # luma and chroma are [3, 14, 60]: previous, current and next field
    def __init__(self, luma, chroma, parity, tile):
        self.luma = np.asarray(luma, dtype=np.int64)
        self.chroma = np.asarray(chroma, dtype=np.int64)
        assert self.luma.shape == (3, FIELD_LINES, WIN_COLS)
        assert self.chroma.shape == (3, FIELD_LINES, WIN_COLS)
        assert self.luma.min() >= 0 and self.luma.max() <= PIXEL_MAX
        assert self.chroma.min() >= 0 and self.chroma.max() <= PIXEL_MAX
        self.parity = parity & 1
        self.tile = tile & 0xFFF

    # Field f on window rows, zero on the rows of the other parity
    def plane(self, values, field):
        grid = np.zeros((WIN_ROWS, WIN_COLS), np.int64)
        offset = self.parity if field == 1 else 1 - self.parity
        grid[offset::2] = values[field]
        return grid

    def planes(self):
        return {name: self.plane(source, field)
                for field, (yname, cname) in enumerate(
                    (("Yp", "Cp"), ("Yc", "Cc"), ("Yn", "Cn")))
                for name, source in ((yname, self.luma), (cname, self.chroma))}

    def beats(self):
        beats = []
        for field in range(3):
            for line in range(FIELD_LINES):
                for b in range(WIN_COLS // VIN_PIXELS):
                    data = 0
                    for n in range(VIN_PIXELS):
                        col = VIN_PIXELS * b + n
                        pixel = (int(self.chroma[field, line, col]) << 10) \
                            | int(self.luma[field, line, col])
                        data |= pixel << (20 * n)
                    beats.append([data, 0, 0])
        beats[0][1] = 1 | (self.parity << 1) | (self.tile << 2)
        beats[-1][2] = 1
        return [tuple(beat) for beat in beats]


# ============================================================================
# Fallback
# ============================================================================

def fallback(window, motion_th):
    planes = window.planes()
    yp, yc, yn = planes["Yp"], planes["Yc"], planes["Yn"]
    cp, cc, cn = planes["Cp"], planes["Cc"], planes["Cn"]
    rows = np.arange(WIN_ROWS)[:, None]
    original = np.broadcast_to(rows % 2 == window.parity, (WIN_ROWS, WIN_COLS))

    inner = (slice(1, WIN_ROWS - 1), slice(1, WIN_COLS - 1))
    shape = (WIN_ROWS - 2, WIN_COLS - 2)

    # Motion and weave
    motion = np.abs(yp - yn)
    weave_y = (yp + yn + 1) >> 1
    weave_c = (cp + cn + 1) >> 1
    moving = ~original & (motion > motion_th)

    # Edge directions d = -1, 0, +1
    above = {d: yc[0:WIN_ROWS - 2, 1 + d:WIN_COLS - 1 + d] for d in (-1, 0, 1)}
    below = {d: yc[2:WIN_ROWS, 1 - d:WIN_COLS - 1 - d] for d in (-1, 0, 1)}
    error = {d: np.abs(above[d] - below[d]) for d in (-1, 0, 1)}
    centre = (error[0] <= error[-1]) & (error[0] <= error[1])
    direction = np.where(centre, 0, np.where(error[-1] <= error[1], -1, 1))
    edge_y = np.zeros(shape, np.int64)
    for d in (-1, 0, 1):
        edge_y = np.where(direction == d, (above[d] + below[d] + 1) >> 1, edge_y)
    vertical_c = (cc[0:WIN_ROWS - 2, 1:WIN_COLS - 1]
                  + cc[2:WIN_ROWS, 1:WIN_COLS - 1] + 1) >> 1

    result = SimpleNamespace()
    result.original = original
    result.motion = np.where(original, 0, motion)
    result.moving = moving
    result.direction = np.zeros((WIN_ROWS, WIN_COLS), np.int64)
    result.direction[inner] = np.where(moving[inner], direction, 0)
    result.weave_y = np.where(original, yc, weave_y)
    result.fy = np.zeros((WIN_ROWS, WIN_COLS), np.int64)
    result.fc = np.zeros((WIN_ROWS, WIN_COLS), np.int64)
    result.fy[inner] = np.where(original[inner], yc[inner],
                                np.where(moving[inner], edge_y, weave_y[inner]))
    result.fc[inner] = np.where(original[inner], cc[inner],
                                np.where(moving[inner], vertical_c,
                                         weave_c[inner]))
    result.vertical_y = np.zeros((WIN_ROWS, WIN_COLS), np.int64)
    result.vertical_y[inner] = (yc[0:WIN_ROWS - 2, 1:WIN_COLS - 1]
                                - yc[2:WIN_ROWS, 1:WIN_COLS - 1])
    result.field_y = yn - yp
    return result


# ============================================================================
# Feature map F0
# ============================================================================

def feature_map(fb):
    area = (slice(2, 2 + FULL_ROWS), slice(2, 2 + FULL_COLS))
    interp = ~fb.original[area]
    f0 = np.zeros((FULL_ROWS, FULL_COLS, LANES), np.int64)
    f0[..., 0] = (fb.fy[area] >> 2) - 128
    f0[..., 1] = (fb.weave_y[area] >> 2) - 128
    f0[..., 2] = np.where(interp, np.minimum(fb.motion[area] >> 1, 127), 0)
    f0[..., 3] = np.where(interp, -64, 64)
    f0[..., 4] = np.where(interp, clamp8(fb.vertical_y[area] >> 2), 0)
    f0[..., 5] = (fb.fc[area] >> 2) - 128
    f0[..., 6] = np.where(interp, clamp8(fb.field_y[area] >> 2), 0)
    f0[..., 7] = np.where(fb.moving[area], 32 * fb.direction[area], 0)
    return f0


# ============================================================================
# Layer operands, [..., groups, taps, lanes]
# ============================================================================

TAP_OFFSETS = [(t // 3 - 1, t % 3 - 1) for t in range(9)]


def e1_operands(f0):
    padded = np.zeros((FULL_ROWS + 2, FULL_COLS + 2, LANES), np.int64)
    padded[1:-1, 1:-1] = f0
    x = np.zeros((FULL_ROWS, FULL_COLS, 1, 9, LANES), np.int64)
    for t, (dy, dx) in enumerate(TAP_OFFSETS):
        x[:, :, 0, t] = padded[1 + dy:1 + dy + FULL_ROWS,
                               1 + dx:1 + dx + FULL_COLS]
    return x


def dn_operands(e1):
    x = np.zeros((HALF_ROWS, HALF_COLS, 1, 2, LANES), np.int64)
    for t in range(2):
        rows = e1[t::2]
        x[:, :, 0, t, 0:4] = rows[:, 0::2, 0:4]
        x[:, :, 0, t, 4:8] = rows[:, 1::2, 0:4]
    return x


def h1_operands(dn):
    padded = np.zeros((HALF_ROWS + 2, HALF_COLS + 2, 16), np.int64)
    padded[1:-1, 1:-1] = dn
    x = np.zeros((HALF_ROWS, HALF_COLS, 2, 9, LANES), np.int64)
    for g in range(2):
        for t, (dy, dx) in enumerate(TAP_OFFSETS):
            x[:, :, g, t] = padded[1 + dy:1 + dy + HALF_ROWS,
                                   1 + dx:1 + dx + HALF_COLS,
                                   8 * g:8 * g + 8]
    return x


def d1_operands(h1, e1):
    oy = np.arange(OUT_ROWS)[:, None]
    ox = np.arange(OUT_COLS)[None, :]
    x = np.zeros((OUT_ROWS, OUT_COLS, 2, 1, LANES), np.int64)
    x[:, :, 0, 0] = h1[(oy + 4) >> 1, (ox + 4) >> 1]
    x[:, :, 1, 0, 0:4] = e1[oy + 4, ox + 4, 0:4]
    return x


def head_operands(d1):
    return d1[:, :, None, None, :]


def accumulate(operands, weights):
    outer = operands.shape[:-3]
    flat = operands.reshape(-1, np.prod(operands.shape[-3:]))
    sums = flat @ weights.reshape(len(weights), -1).T
    return sums.reshape(outer + (len(weights),))


# ============================================================================
# Requantization and blend
# ============================================================================

def requantize(sums, scales, shift, relu, sat4):
    value = sums * np.asarray(scales, np.int64)
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    rounded = value.copy()
    if relu:
        value = np.maximum(value, 0)
    channels = np.arange(sums.shape[-1])
    four_bit = ((sat4 >> channels) & 1).astype(bool)
    low = np.where(four_bit, 0, -128)
    high = np.where(four_bit, 15, 127)
    return np.clip(value, low, high), rounded


def blend(fy, r, w):
    return np.clip(fy + ((4 * w * r + 8) >> 4), 0, PIXEL_MAX)


# ============================================================================
# Tile
# ============================================================================

def run_layer(config, layer, operands, result):
    sums = accumulate(operands, config.weights(layer))
    out, rounded = requantize(sums, config.scales(layer), config.shift(layer),
                              config.relu(layer), config.sat4(layer))
    result.sums[layer] = sums
    result.rounded[layer] = rounded
    result.maps[layer] = out
    return out


def run_tile(window, config):
    result = SimpleNamespace(window=window, sums={}, rounded={}, maps={})

    fb = fallback(window, config.motion_th)
    result.fallback = fb
    f0 = feature_map(fb)
    result.maps["F0"] = f0

    e1 = run_layer(config, "E1", e1_operands(f0), result)
    dn = run_layer(config, "DN", dn_operands(e1), result)
    h1 = run_layer(config, "H1", h1_operands(dn), result)
    d1 = run_layer(config, "D1", d1_operands(h1, e1), result)
    head = run_layer(config, "HEAD", head_operands(d1), result)

    out_area = (slice(6, 6 + OUT_ROWS), slice(6, 6 + OUT_COLS))
    result.fy = fb.fy[out_area]
    result.fc = fb.fc[out_area]
    result.r = head[..., 0]
    result.w = head[..., 1]
    result.y = blend(result.fy, result.r, result.w)
    result.beats = output_beats(result.y, result.fc, window.tile)
    return result


def output_beats(y, c, tile):
    beats = []
    per_row = OUT_COLS // VOUT_PIXELS
    for oy in range(OUT_ROWS):
        for b in range(per_row):
            data = 0
            for n in range(VOUT_PIXELS):
                ox = VOUT_PIXELS * b + n
                data |= ((int(c[oy, ox]) << 10) | int(y[oy, ox])) << (20 * n)
            first = oy == 0 and b == 0
            last = oy == OUT_ROWS - 1 and b == per_row - 1
            beats.append((data, (tile << 1) | int(first), int(last)))
    return beats


# ============================================================================
# Bank images, [band, word] of unsigned 64-bit words
# ============================================================================

def full_row_place(r):
    return r // 3, r % 3


def half_row_place(y):
    band = (2 * y) // 3
    return band, y - (3 * band + 1) // 2


def pack_lanes(lanes):
    lanes = np.ascontiguousarray(np.asarray(lanes, np.int64).astype(np.int8))
    return lanes.view("<u8")[..., 0]


def unpack_words(words):
    words = np.asarray(words, dtype="<u8")
    lanes = np.ascontiguousarray(words.reshape(-1, 1)).view(np.int8)
    return lanes.reshape(words.shape + (LANES,)).astype(np.int64)


def empty_bank(bank_set):
    return np.zeros((BANDS, BANK_DEPTH[bank_set]), np.uint64)


def pack_f0(f0):
    image = empty_bank("A")
    words = pack_lanes(f0)
    for r in range(FULL_ROWS):
        band, j = full_row_place(r)
        image[band, 56 * j:56 * j + FULL_COLS] = words[r]
    return image


def pack_e1(e1, bank_set):
    image = empty_bank(bank_set)
    lanes = np.concatenate([e1[:, 0::2, 0:4], e1[:, 1::2, 0:4]], axis=-1)
    words = pack_lanes(lanes)
    for r in range(FULL_ROWS):
        band, j = full_row_place(r)
        image[band, 28 * j:28 * j + FULL_COLS // 2] = words[r]
    return image


def pack_dn(dn):
    image = empty_bank("A")
    for y in range(HALF_ROWS):
        band, j = half_row_place(y)
        for h in range(2):
            words = pack_lanes(dn[y, :, 8 * h:8 * h + 8])
            start = 2 * 28 * j + h
            image[band, start:start + 2 * HALF_COLS:2] = words
    return image


def pack_h1(h1):
    image = empty_bank("B")
    words = pack_lanes(h1)
    for y in range(HALF_ROWS):
        band, j = half_row_place(y)
        image[band, 28 * j:28 * j + HALF_COLS] = words[y]
    return image


def pack_d1(d1):
    image = empty_bank("A")
    words = pack_lanes(d1)
    for oy in range(OUT_ROWS):
        image[oy // 2, 48 * (oy % 2):48 * (oy % 2) + OUT_COLS] = words[oy]
    return image


def pack_head(r, w):
    image = empty_bank("S")
    fields = (np.asarray(r, np.int64) & 0xFF) | ((np.asarray(w, np.int64) & 0xF) << 8)
    for oy in range(OUT_ROWS):
        for ox in range(OUT_COLS):
            address = 96 + 12 * (oy % 2) + (ox >> 2)
            image[oy // 2, address] |= np.uint64(int(fields[oy, ox]) << (16 * (ox % 4)))
    return image


# Images named by set and the step that wrote them
def bank_images(result):
    maps = result.maps
    return {
        "a_f0":   pack_f0(maps["F0"]),
        "b_e1":   pack_e1(maps["E1"], "B"),
        "s_e1":   pack_e1(maps["E1"], "S"),
        "a_dn":   pack_dn(maps["DN"]),
        "b_h1":   pack_h1(maps["H1"]),
        "a_d1":   pack_d1(maps["D1"]),
        "s_head": pack_head(result.r, result.w),
    }
