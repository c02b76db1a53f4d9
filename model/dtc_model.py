# ============================================================================
# dtc_model.py: bit-exact reference model of Oamaru-DTC
# ============================================================================

import os
import zlib
from dataclasses import dataclass, field

# The model uses elementwise work only, so the numeric library is held to one
# thread to avoid idle worker threads on a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

# ============================================================================
# Sizes
# ============================================================================

LAYERS = 6
TILE = 64
STRIP = 320
LANES = 8
GRID_STRIDE = 40
SRAM_WORDS = 2048
RECT_SLOTS = 8
RECT_SLOTS_MIN = 4
RECT_SLOTS_MAX = 12

PANEL_MIN_WIDTH = 64
PANEL_MAX_WIDTH = 2560
PANEL_MIN_HEIGHT = 64
PANEL_MAX_HEIGHT = 2880
FIELD_MAX = 0xFFF

CRC_POLY = 0xEDB88320
CRC_ZERO_TILE = zlib.crc32(bytes(TILE * TILE * 4))

BLEND_ROWS = 128


class ModelError(Exception):
    pass


class ScenarioError(Exception):
    pass


def ceil_div(a, b):
    return -(-a // b)


def grid_size(width, height):
    return ceil_div(width, TILE), ceil_div(height, TILE)


def address(tx, ty):
    return ty * GRID_STRIDE + tx


# ============================================================================
# CRC-32
# ============================================================================

def crc32_bitwise(data, value=0):
    crc = value ^ 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLY
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def pixel_bytes(pixel):
    return (pixel & 0xFFFFFFFF).to_bytes(4, "little")


# ============================================================================
# Pixel content
# ============================================================================

HASH_U = np.uint32(0x9E3779B1)
HASH_V = np.uint32(0x85EBCA77)
HASH_M1 = np.uint32(0x7FEB352D)
HASH_M2 = np.uint32(0x846CA68B)


def content_hash(seed, u, v):
    mask = 0xFFFFFFFF
    h = (seed ^ (u * 0x9E3779B1) ^ (v * 0x85EBCA77)) & mask
    h ^= h >> 16
    h = (h * 0x7FEB352D) & mask
    h ^= h >> 15
    h = (h * 0x846CA68B) & mask
    h ^= h >> 16
    return h


def content_hash_array(seed, u, v):
    # u is a row vector and v a column vector, both uint32; the products wrap.
    h = np.uint32(seed) ^ (u * HASH_U) ^ (v * HASH_V)
    h ^= h >> np.uint32(16)
    h *= HASH_M1
    h ^= h >> np.uint32(15)
    h *= HASH_M2
    h ^= h >> np.uint32(16)
    return h


@dataclass
class LayerContent:
    seed: int = 0
    damage: tuple = None

    def pixels(self, u, v):
        block = content_hash_array(self.seed, u, v)
        if self.damage is None:
            return block
        du0, dv0, du1, dv1, dseed = self.damage
        cols = np.nonzero((u[0] >= du0) & (u[0] <= du1))[0]
        rows = np.nonzero((v[:, 0] >= dv0) & (v[:, 0] <= dv1))[0]
        if cols.size and rows.size:
            c0, c1 = cols[0], cols[-1] + 1
            r0, r1 = rows[0], rows[-1] + 1
            block[r0:r1, c0:c1] = content_hash_array(dseed, u[:, c0:c1], v[r0:r1, :])
        return block


@dataclass
class SolidContent:
    colour: int = 0

    def pixels(self, u, v):
        return np.full((v.shape[0], u.shape[1]), self.colour, dtype=np.uint32)


# ============================================================================
# Descriptors and coverage
# ============================================================================

@dataclass(frozen=True)
class Descriptor:
    enable: int = 0
    x0: int = 0
    y0: int = 0
    width: int = 0
    height: int = 0


DESCRIPTOR_ZERO = Descriptor()


def covers(desc, tx, ty):
    return (desc.enable == 1 and desc.width > 0 and desc.height > 0
            and desc.x0 < TILE * (tx + 1) and desc.x0 + desc.width > TILE * tx
            and desc.y0 < TILE * (ty + 1) and desc.y0 + desc.height > TILE * ty)


def render(desc, content, panel, x0, y0, x1, y1):
    """Layer pixels of the inclusive area, 0 outside the layer and the panel."""
    width, height = panel
    block = np.zeros((y1 - y0 + 1, x1 - x0 + 1), dtype=np.uint32)
    if desc.enable != 1 or desc.width == 0 or desc.height == 0:
        return block
    left = max(x0, desc.x0)
    right = min(x1, desc.x0 + desc.width - 1, width - 1)
    top = max(y0, desc.y0)
    bottom = min(y1, desc.y0 + desc.height - 1, height - 1)
    if left > right or top > bottom:
        return block
    u = np.arange(left - desc.x0, right - desc.x0 + 1, dtype=np.uint32)[None, :]
    v = np.arange(top - desc.y0, bottom - desc.y0 + 1, dtype=np.uint32)[:, None]
    block[top - y0:bottom - y0 + 1, left - x0:right - x0 + 1] = content.pixels(u, v)
    return block


# ============================================================================
# Signature word
# ============================================================================

def byte_parity(value):
    return bin(value & 0xFF).count("1") & 1


def pack_word(sig, valid, dirty):
    word = (sig & 0xFFFFFFFF) | (valid << 32) | (dirty << 33)
    for index in range(4):
        word |= byte_parity(sig >> (8 * index)) << (34 + index)
    word |= (valid ^ dirty) << 38
    return word


def unpack_word(word):
    return word & 0xFFFFFFFF, (word >> 32) & 1, (word >> 33) & 1


def parity_error(word):
    sig, valid, dirty = unpack_word(word)
    return pack_word(sig, valid, dirty) != word & ((1 << 39) - 1)


def compare_word(word, sig_new, cov, cov_old, moved, full):
    """New stored word of one layer and screen tile."""
    if full:
        dirty = 1
    else:
        if word is None:
            raise ModelError("stored signature word is unknown")
        sig, valid, _ = unpack_word(word)
        dirty = int(parity_error(word)
                    or cov != valid
                    or (cov and sig_new != sig)
                    or (moved and (cov or cov_old)))
    return pack_word(sig_new, int(cov), dirty)


# ============================================================================
# Hash pass
# ============================================================================

def tile_signatures(desc, content, panel):
    """CRC-32 of every screen tile of one layer, as [ty][tx]."""
    width, height = panel
    nx, ny = grid_size(width, height)
    sigs = [[CRC_ZERO_TILE] * nx for _ in range(ny)]
    if desc.enable != 1 or desc.width == 0 or desc.height == 0:
        return sigs
    right = min(desc.x0 + desc.width - 1, width - 1)
    bottom = min(desc.y0 + desc.height - 1, height - 1)
    if desc.x0 > right or desc.y0 > bottom:
        return sigs
    tx_first, tx_last = desc.x0 // TILE, right // TILE
    ty_first, ty_last = desc.y0 // TILE, bottom // TILE
    columns = tx_last - tx_first + 1
    for ty in range(ty_first, ty_last + 1):
        block = render(desc, content, panel,
                       TILE * tx_first, TILE * ty,
                       TILE * (tx_last + 1) - 1, TILE * (ty + 1) - 1)
        tiles = np.ascontiguousarray(
            block.reshape(TILE, columns, TILE).transpose(1, 0, 2)).astype("<u4")
        for index in range(columns):
            sigs[ty][tx_first + index] = zlib.crc32(tiles[index].tobytes())
    return sigs


def hash_beats(panel):
    """Hash-pass beats in fetch order as (row, strip position, lane mask)."""
    width, height = panel
    _, ny = grid_size(width, height)
    lanes = ceil_div(width, STRIP)
    mask = (1 << lanes) - 1
    for y in range(TILE * ny):
        for p in range(STRIP):
            yield y, p, mask


def hash_pass_streamed(pixel_of, panel):
    """Signatures of one layer from the beat stream, as the tiles and the
    compare unit see it. pixel_of(x, y) gives the layer pixel inside the
    panel. Slow, for small panels only. Returns {address: signature}."""
    width, height = panel
    nx, _ = grid_size(width, height)
    lanes = ceil_div(width, STRIP)
    states = [[0] * 5 for _ in range(lanes)]
    found = {}
    ty = 0
    for y, p, mask in hash_beats(panel):
        r = y % TILE
        column = p // TILE
        finished = []
        for lane in range(lanes):
            if not mask >> lane & 1:
                continue
            x = STRIP * lane + p
            pixel = pixel_of(x, y) if x < width and y < height else 0
            start = r == 0 and p % TILE == 0
            state = 0 if start else states[lane][column]
            states[lane][column] = zlib.crc32(pixel_bytes(pixel), state)
            if r == TILE - 1 and p % TILE == TILE - 1:
                finished.append((lane, column, states[lane][column]))
        for lane, column, sig in finished:
            tx = 5 * lane + column
            if tx >= nx:
                continue
            key = address(tx, ty)
            if key in found:
                raise ModelError(f"address {key} compared twice")
            found[key] = sig
        if finished and finished[0][1] == 4:
            ty += 1
    return found


# ============================================================================
# Coalescer
# ============================================================================

def coalesce(dirty, nx, ny, slots=RECT_SLOTS):
    """Closed rectangles (tx0, tx1, ty0, ty1) in closing order."""
    if not RECT_SLOTS_MIN <= slots <= RECT_SLOTS_MAX:
        raise ModelError(f"RECT_SLOTS {slots} outside {RECT_SLOTS_MIN} to {RECT_SLOTS_MAX}")
    open_slots = [None] * slots
    closed = []
    for ty in range(ny):
        for tx in range(nx):
            if not dirty[ty][tx]:
                continue

            # extend
            hit = next((s for s in open_slots if s is not None and s[0] <= tx <= s[1]), None)
            if hit is not None:
                hit[3] = ty
                continue

            # grow
            hit = next((s for s in open_slots
                        if s is not None and s[2] == ty and s[1] + 1 == tx), None)
            if hit is not None:
                hit[1] = tx
                continue

            # open
            free = next((i for i, s in enumerate(open_slots) if s is None), None)
            if free is not None:
                open_slots[free] = [tx, tx, ty, ty]
                continue

            # band
            for s in open_slots:
                if s[2] == ty:
                    continue
                closed.append((s[0], s[1], s[2], min(s[3], ty - 1)))
            closed.append((0, nx - 1, ty, ny - 1))
            return closed

        # row end
        last = ty == ny - 1
        for index, s in enumerate(open_slots):
            if s is not None and (last or s[3] < ty):
                closed.append(tuple(s))
                open_slots[index] = None
    return closed


def window_of(rect, panel):
    tx0, tx1, ty0, ty1 = rect
    width, height = panel
    return (TILE * tx0, TILE * ty0,
            min(TILE * tx1 + TILE - 1, width - 1), min(TILE * ty1 + TILE - 1, height - 1))


def window_beats(x0, y0, x1, y1):
    return (y1 - y0 + 1) * ceil_div(x1 - x0 + 1, LANES)


def window_lanes(x0, y0, x1, y1):
    """Beats of a window in order as (row, first column, lane mask)."""
    width = x1 - x0 + 1
    for y in range(y0, y1 + 1):
        for n in range(ceil_div(width, LANES)):
            count = min(LANES, width - LANES * n)
            yield y, x0 + LANES * n, (1 << count) - 1


# ============================================================================
# Blend
# ============================================================================

def expand(c8):
    return 4 * c8 + c8 // 64


def over(d, s, a):
    return min(1023, s + (d * (255 - a) + 127) // 255)


def blend_pixel(pixels):
    """Blended RGB101010 of one pixel from the six layer pixels, bottom first."""
    result = [expand((pixels[0] >> (8 * ch)) & 0xFF) for ch in range(3)]
    for pixel in pixels[1:]:
        a = (pixel >> 24) & 0xFF
        result = [over(result[ch], expand((pixel >> (8 * ch)) & 0xFF), a) for ch in range(3)]
    return (result[0] << 20) | (result[1] << 10) | result[2]


def expand_array(c8):
    return 4 * c8 + (c8 >> 6)


def blend_array(layers):
    """Blended RGB101010 of a stack of six uint32 arrays, bottom first."""
    bottom = layers[0].astype(np.int64)
    result = [expand_array((bottom >> (8 * ch)) & 0xFF) for ch in range(3)]
    for pixels in layers[1:]:
        # Skip a layer of transparent black, which leaves every channel as it
        # was because (255 D + 127) div 255 = D.
        if not pixels.any():
            continue
        values = pixels.astype(np.int64)
        inverse = 255 - ((values >> 24) & 0xFF)
        for ch in range(3):
            source = expand_array((values >> (8 * ch)) & 0xFF)
            result[ch] = np.minimum(1023, source + (result[ch] * inverse + 127) // 255)
    return ((result[0].astype(np.uint32) << 20) | (result[1].astype(np.uint32) << 10)
            | result[2].astype(np.uint32))


# ============================================================================
# Block
# ============================================================================

@dataclass
class Window:
    x0: int
    y0: int
    x1: int
    y1: int
    beats: int
    crc: int


@dataclass
class Frame:
    aborted: bool = False
    full: bool = False
    windows: list = field(default_factory=list)
    rects: list = field(default_factory=list)
    dirty: list = field(default_factory=list)


class Model:
    """Oamaru-DTC as software and the fetch engine see it, frame by frame.

    The SRAM words start as None, which stands for unknown contents. A frame
    that would read an unknown word without a full refresh raises ModelError,
    because its result cannot be predicted."""

    def __init__(self, rect_slots=RECT_SLOTS):
        self.rect_slots = rect_slots
        self.contents = [LayerContent() for _ in range(LAYERS)]
        self.sram = [[None] * SRAM_WORDS for _ in range(LAYERS)]
        self.reset_fab()
        self.reset_core()

    # registers
    def reset_fab(self):
        self.panel = (PANEL_MAX_WIDTH, PANEL_MAX_HEIGHT)
        self.descriptors = [DESCRIPTOR_ZERO] * LAYERS

    def write_panel(self, width, height):
        self.panel = (min(max(width & FIELD_MAX, PANEL_MIN_WIDTH), PANEL_MAX_WIDTH),
                      min(max(height & FIELD_MAX, PANEL_MIN_HEIGHT), PANEL_MAX_HEIGHT))

    def write_layer(self, layer, enable, x0, y0, width, height):
        self.descriptors[layer] = Descriptor(enable & 1, x0 & FIELD_MAX, y0 & FIELD_MAX,
                                             width & FIELD_MAX, height & FIELD_MAX)

    # fetch engine
    def set_seed(self, layer, seed):
        self.contents[layer].seed = seed

    def set_damage(self, layer, region):
        self.contents[layer].damage = region

    # core
    def reset_core(self):
        self.previous = [DESCRIPTOR_ZERO] * LAYERS
        self.previous_panel = None
        self.full_pending = True
        self.asleep = False

    def bist(self):
        # March C- ends with up (r0), so every word holds 0, which has good parity.
        self.sram = [[0] * SRAM_WORDS for _ in range(LAYERS)]
        self.full_pending = True

    def bist_reset_core(self):
        # The cut run leaves any word, and the run held through the reset
        # writes every word again.
        self.reset_core()
        self.bist()

    def sleep(self):
        if self.asleep:
            raise ScenarioError("sleep while asleep has no effect, so ASLEEP never comes")
        self.asleep = True

    def wake(self):
        if not self.asleep:
            raise ScenarioError("wake while awake has no effect, so AWAKE never comes")
        self.asleep = False

    def kick_reset_core(self):
        # The aborted frame may have written any word of its own panel.
        nx, ny = grid_size(*self.panel)
        for words in self.sram:
            for ty in range(ny):
                for tx in range(nx):
                    words[address(tx, ty)] = None
        self.reset_core()
        return Frame(aborted=True)

    def bist_write_reset(self):
        # The reset may cut the run after any word, or leave the command in
        # the slot to run after it.
        self.sram = [[None] * SRAM_WORDS for _ in range(LAYERS)]
        self.reset_core()

    def sleep_write_reset(self):
        # A sleep that ran after the reset is followed by a wake.
        self.reset_core()

    def scan_shift(self):
        # Shift moves the SRAM enables of a netlist too, so any word may be
        # written, and both resets follow.
        self.sram = [[None] * SRAM_WORDS for _ in range(LAYERS)]
        self.reset_fab()
        self.reset_core()

    def kick(self, full=False):
        panel = self.panel
        current = list(self.descriptors)

        # A stored word tells what the panel shows only for the panel that
        # wrote it, so a frame with another panel is a full refresh.
        force = full or self.full_pending or panel != self.previous_panel
        nx, ny = grid_size(*panel)
        self.asleep = False

        # hash and compare
        dirty = [[False] * nx for _ in range(ny)]
        for layer in range(LAYERS):
            desc, old = current[layer], self.previous[layer]
            moved = desc != old
            sigs = tile_signatures(desc, self.contents[layer], panel)
            words = self.sram[layer]
            for ty in range(ny):
                for tx in range(nx):
                    key = address(tx, ty)
                    try:
                        word = compare_word(words[key], sigs[ty][tx], covers(desc, tx, ty),
                                            covers(old, tx, ty), moved, force)
                    except ModelError:
                        raise ModelError(
                            f"layer {layer} screen tile ({tx}, {ty}) holds an unknown word "
                            "and the frame is not a full refresh") from None
                    words[key] = word
                    if (word >> 33) & 1:
                        dirty[ty][tx] = True
        self.previous = current
        self.previous_panel = panel
        self.full_pending = False

        # coalesce and blend
        rects = coalesce(dirty, nx, ny, self.rect_slots)
        frame = Frame(full=force, rects=rects, dirty=dirty)
        for rect in rects:
            x0, y0, x1, y1 = window_of(rect, panel)
            frame.windows.append(Window(x0, y0, x1, y1, window_beats(x0, y0, x1, y1),
                                        self.window_crc(current, panel, x0, y0, x1, y1)))
        return frame

    def window_pixels(self, descriptors, panel, x0, y0, x1, y1):
        stack = [render(descriptors[layer], self.contents[layer], panel, x0, y0, x1, y1)
                 for layer in range(LAYERS)]
        return blend_array(stack)

    def window_crc(self, descriptors, panel, x0, y0, x1, y1):
        crc = 0
        for top in range(y0, y1 + 1, BLEND_ROWS):
            bottom = min(top + BLEND_ROWS - 1, y1)
            block = self.window_pixels(descriptors, panel, x0, top, x1, bottom)
            crc = zlib.crc32(block.astype("<u4").tobytes(), crc)
        return crc


# ============================================================================
# Scenarios
# ============================================================================

def parse_number(word):
    if word[:2].lower() == "0x" and len(word) > 2:
        digits, base = word[2:], 16
        valid = all(c in "0123456789abcdefABCDEF" for c in digits)
    else:
        digits, base = word, 10
        valid = word.isascii() and word.isdigit()
    if not valid:
        raise ScenarioError(f"'{word}' is not a number")
    return int(digits, base)


def parse_scenario(text):
    """Commands as (line number, words), without comments and '@' lines."""
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0].startswith("@"):
            continue
        commands.append((number, words))
    return commands


def _numbers(words, count, name):
    if len(words) != count:
        raise ScenarioError(f"{name} takes {count} arguments, not {len(words)}")
    return [parse_number(w) for w in words]


def _check(value, limit, what):
    if value > limit:
        raise ScenarioError(f"{what} {value} is above {limit}")


def run_command(model, words):
    """Apply one scenario command. Returns a Frame for a kick, else None."""
    name, args = words[0], words[1:]
    if name == "panel":
        width, height = _numbers(args, 2, name)
        _check(width, FIELD_MAX, "width")
        _check(height, FIELD_MAX, "height")
        model.write_panel(width, height)
    elif name == "layer":
        layer, enable, x0, y0, width, height, seed = _numbers(args, 7, name)
        _check(layer, LAYERS - 1, "layer")
        _check(enable, 1, "enable")
        for value, what in ((x0, "x0"), (y0, "y0"), (width, "width"), (height, "height")):
            _check(value, FIELD_MAX, what)
        _check(seed, 0xFFFFFFFF, "seed")
        model.write_layer(layer, enable, x0, y0, width, height)
        model.set_seed(layer, seed)
    elif name == "damage":
        if len(args) == 2 and args[1] == "none":
            layer = parse_number(args[0])
            _check(layer, LAYERS - 1, "layer")
            model.set_damage(layer, None)
        else:
            layer, du0, dv0, du1, dv1, seed = _numbers(args, 6, name)
            _check(layer, LAYERS - 1, "layer")
            _check(seed, 0xFFFFFFFF, "seed")
            if du1 < du0 or dv1 < dv0:
                raise ScenarioError("damage region is empty")
            model.set_damage(layer, (du0, dv0, du1, dv1, seed))
    elif name == "kick":
        if args == []:
            return model.kick()
        if args == ["full"]:
            return model.kick(full=True)
        raise ScenarioError(f"kick takes nothing or 'full', not {' '.join(args)}")
    elif name in ("kick_reset_core", "kick_request_reset"):
        _numbers(args, 1, name)
        return model.kick_reset_core()
    elif name in ("bist_write_reset", "sleep_write_reset"):
        _numbers(args, 1, name)
        getattr(model, name)()
    elif name == "bist_reset_core":
        _numbers(args, 1, name)
        model.bist_reset_core()
    elif name in ("reset_core", "reset_fab", "bist", "sleep", "wake", "scan_shift"):
        if args:
            raise ScenarioError(f"{name} takes no arguments")
        getattr(model, name)()
    else:
        raise ScenarioError(f"unknown command '{name}'")
    return None


def run_scenario(text, rect_slots=RECT_SLOTS):
    """Frames of a scenario, one for each kick, in order."""
    model = Model(rect_slots)
    frames = []
    for number, words in parse_scenario(text):
        try:
            frame = run_command(model, words)
        except (ScenarioError, ModelError) as error:
            raise ScenarioError(f"line {number}: {error}") from None
        if frame is not None:
            frames.append(frame)
    return frames


def expected_lines(frames):
    lines = []
    for number, frame in enumerate(frames, 1):
        if frame.aborted:
            lines.append(f"frame {number} aborted")
            continue
        lines.append(f"frame {number} windows {len(frame.windows)}")
        for w in frame.windows:
            lines.append(f"window {w.x0} {w.y0} {w.x1} {w.y1} beats {w.beats} crc 0x{w.crc:08x}")
    return lines
