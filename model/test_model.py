# ============================================================================
# test_model.py: self-tests of the reference model
# ============================================================================

import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dtc_model as m  # noqa: E402

import numpy as np  # noqa: E402
import pytest  # noqa: E402


def frames_of(text, rect_slots=m.RECT_SLOTS):
    return m.run_scenario(text, rect_slots)


def grid(rows):
    return [[c == "#" for c in row] for row in rows]


def overlaps(a, b):
    return a[0] <= b[1] and b[0] <= a[1] and a[2] <= b[3] and b[2] <= a[3]


# ============================================================================
# CRC-32
# ============================================================================

def test_crc_check_value():
    assert m.crc32_bitwise(b"123456789") == 0xCBF43926
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_crc_bitwise_matches_zlib():
    rng = random.Random(1)
    for length in (0, 1, 3, 4, 5, 64, 255, 1000):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert m.crc32_bitwise(data) == zlib.crc32(data)
        seed = rng.randrange(1 << 32)
        assert m.crc32_bitwise(data, seed) == zlib.crc32(data, seed)


def test_tile_signature_is_crc_of_memory_order():
    panel = (200, 130)
    desc = m.Descriptor(1, 20, 30, 150, 90)
    content = m.LayerContent(0x1234, (5, 5, 40, 60, 0xBEEF))
    sigs = m.tile_signatures(desc, content, panel)
    for tx, ty in ((0, 0), (1, 1), (3, 2)):
        data = bytearray()
        for y in range(64 * ty, 64 * ty + 64):
            for x in range(64 * tx, 64 * tx + 64):
                inside = (x < panel[0] and y < panel[1] and 20 <= x < 170 and 30 <= y < 120)
                pixel = 0
                if inside:
                    u, v = x - 20, y - 30
                    seed = 0xBEEF if 5 <= u <= 40 and 5 <= v <= 60 else 0x1234
                    pixel = m.content_hash(seed, u, v)
                data += bytes([pixel & 0xFF, (pixel >> 8) & 0xFF, (pixel >> 16) & 0xFF,
                               pixel >> 24])
        assert sigs[ty][tx] == zlib.crc32(bytes(data))
        if (tx, ty) == (1, 1):
            assert sigs[ty][tx] == m.crc32_bitwise(bytes(data))
    assert sigs[2][3] == m.CRC_ZERO_TILE and sigs[1][2] != m.CRC_ZERO_TILE


def test_content_array_matches_formula():
    rng = random.Random(2)
    u = np.array([[0, 1, 77, 4095, 123456]], dtype=np.uint32)
    v = np.array([[0], [9], [2879], [99999]], dtype=np.uint32)
    for _ in range(4):
        seed = rng.randrange(1 << 32)
        block = m.content_hash_array(seed, u, v)
        for i in range(v.shape[0]):
            for j in range(u.shape[1]):
                assert int(block[i, j]) == m.content_hash(seed, int(u[0, j]), int(v[i, 0]))


def test_hash_pass_strip_order():
    panel = (700, 100)
    desc = m.Descriptor(1, 30, 10, 650, 200)
    content = m.LayerContent(77, (300, 20, 320, 40, 78))

    def pixel_of(x, y):
        return int(m.render(desc, content, panel, x, y, x, y)[0, 0])

    nx, ny = m.grid_size(*panel)
    streamed = m.hash_pass_streamed(pixel_of, panel)
    direct = m.tile_signatures(desc, content, panel)
    assert sorted(streamed) == sorted(m.address(tx, ty) for ty in range(ny) for tx in range(nx))
    for ty in range(ny):
        for tx in range(nx):
            assert streamed[m.address(tx, ty)] == direct[ty][tx]
    assert sum(1 for _ in m.hash_beats(panel)) == 320 * 64 * ny
    assert {mask for _, _, mask in m.hash_beats(panel)} == {0b111}


# ============================================================================
# Blend
# ============================================================================

def test_expand():
    values = [m.expand(c) for c in range(256)]
    assert values[0] == 0 and values[255] == 1023
    assert values[64] == 257 and values[63] == 252
    assert all(b > a for a, b in zip(values, values[1:]))
    assert all(values[c] == (c << 2) | (c >> 6) for c in range(256))
    assert all(abs(values[c] - c * 1023 / 255) < 1 for c in range(256))


def test_over_rounds_to_nearest():
    for d in range(1024):
        for a in range(256):
            p = d * (255 - a)
            q = m.over(d, 0, a)
            assert 2 * abs(p - 255 * q) < 255, (d, a)
    assert m.over(1023, 1023, 0) == 1023
    assert m.over(1000, 900, 128) == 1023
    assert m.over(512, 4, 255) == 4
    assert m.over(512, 0, 0) == 512


def test_blend_array_matches_pixel():
    rng = random.Random(3)
    count = 500
    stack = []
    for layer in range(m.LAYERS):
        values = [rng.randrange(1 << 32) for _ in range(count)]
        for index in rng.sample(range(count), 60):
            values[index] = rng.choice([0, 0xFF000000, 0x00FFFFFF, 0xFFFFFFFF])
        stack.append(np.array(values, dtype=np.uint32))
    stack[3][:] = 0
    result = m.blend_array(stack)
    for index in range(count):
        expected = m.blend_pixel([int(layer[index]) for layer in stack])
        assert int(result[index]) == expected


def test_blend_layer_zero_over_black():
    pixel = 0x80FF4010
    assert m.blend_pixel([pixel, 0, 0, 0, 0, 0]) == (m.expand(0x10) << 20 | m.expand(0x40) << 10
                                                    | m.expand(0xFF))


# ============================================================================
# Signature word
# ============================================================================

def test_word_layout():
    assert m.pack_word(0x01020307, 1, 0) == (0x01020307 | 1 << 32 | 1 << 34 | 1 << 36
                                             | 1 << 37 | 1 << 38)
    assert m.pack_word(0x000000FF, 1, 1) == 0xFF | 1 << 32 | 1 << 33
    assert m.pack_word(0, 0, 0) == 0


def test_every_single_bit_error_is_seen():
    word = m.pack_word(0xDEADBEEF, 1, 0)
    assert not m.parity_error(word)
    for bit in range(39):
        assert m.parity_error(word ^ (1 << bit)), bit


def test_dirty_rule_terms():
    sig = 0x12345678
    clean = m.pack_word(sig, 1, 1)
    assert m.compare_word(clean, sig, True, True, False, False) == m.pack_word(sig, 1, 0)
    assert m.compare_word(clean, sig, True, True, False, True) >> 33 & 1
    assert m.compare_word(clean, sig + 1, True, True, False, False) >> 33 & 1
    assert m.compare_word(clean, sig, False, True, False, False) >> 33 & 1
    assert m.compare_word(clean, sig, True, True, True, False) >> 33 & 1
    assert m.compare_word(clean ^ 1, sig, True, True, False, False) >> 33 & 1
    uncovered = m.pack_word(sig, 0, 0)
    assert not m.compare_word(uncovered, sig + 1, False, False, False, False) >> 33 & 1
    assert m.compare_word(uncovered, sig, False, True, True, False) >> 33 & 1
    assert not m.compare_word(uncovered, sig, False, False, True, False) >> 33 & 1
    with pytest.raises(m.ModelError):
        m.compare_word(None, sig, True, True, False, False)
    assert m.compare_word(None, sig, True, True, False, True) == m.pack_word(sig, 1, 1)


# ============================================================================
# Coalescer
# ============================================================================

@pytest.mark.parametrize("slots", [4, 8, 12])
def test_coalescer_properties(slots):
    rng = random.Random(slots)
    for trial in range(150):
        nx, ny = rng.randint(1, 40), rng.randint(1, 45)
        density = rng.choice([0.02, 0.1, 0.3, 0.6, 0.95])
        dirty = [[rng.random() < density for _ in range(nx)] for _ in range(ny)]
        if trial % 5 == 0:
            x0, y0 = rng.randrange(nx), rng.randrange(ny)
            for ty in range(y0, min(ny, y0 + rng.randint(1, 6))):
                for tx in range(x0, min(nx, x0 + rng.randint(1, 6))):
                    dirty[ty][tx] = True
        rects = m.coalesce(dirty, nx, ny, slots)
        for index, a in enumerate(rects):
            assert 0 <= a[0] <= a[1] < nx and 0 <= a[2] <= a[3] < ny
            for b in rects[index + 1:]:
                assert not overlaps(a, b), (a, b)
        for ty in range(ny):
            for tx in range(nx):
                if dirty[ty][tx]:
                    assert any(r[0] <= tx <= r[1] and r[2] <= ty <= r[3] for r in rects)
        width = 64 * nx - rng.randrange(64)
        height = 64 * ny - rng.randrange(64)
        width, height = max(width, 64), max(height, 64)
        windows = [m.window_of(r, (width, height)) for r in rects]
        assert sum(m.window_beats(*w) for w in windows) <= m.window_beats(0, 0, width - 1,
                                                                            height - 1)


def test_coalescer_single_tile():
    assert m.coalesce(grid(["....", "..#.", "...."]), 4, 3) == [(2, 2, 1, 1)]
    assert m.coalesce(grid(["....", "....", "...."]), 4, 3) == []


def test_coalescer_l_shape():
    rects = m.coalesce(grid(["#...", "#...", "###."]), 4, 3)
    assert rects == [(0, 0, 0, 2), (1, 2, 2, 2)]


def test_coalescer_diagonal_move():
    rects = m.coalesce(grid(["##..", "####", "..##", "..##"]), 4, 4)
    assert rects == [(0, 1, 0, 1), (2, 3, 1, 3)]


def test_coalescer_reuses_lowest_slot_and_closes_in_index_order():
    rects = m.coalesce(grid(["#.#", "..#", "#.#"]), 3, 3)
    assert rects == [(0, 0, 0, 0), (0, 0, 2, 2), (2, 2, 0, 2)]
    rects = m.coalesce(grid(["#.#.", "#..."]), 4, 2)
    assert rects == [(0, 0, 0, 1), (2, 2, 0, 0)]


@pytest.mark.parametrize("slots", [4, 8, 12])
def test_coalescer_band_in_first_row(slots):
    nx, ny = 2 * slots + 3, 3
    row = ["#" if tx % 2 == 0 else "." for tx in range(nx)]
    rects = m.coalesce(grid(["".join(row), "." * nx, "#" * nx]), nx, ny, slots)
    assert rects == [(0, nx - 1, 0, ny - 1)]


def test_coalescer_band_clips_older_slots():
    nx, ny, slots = 20, 4, 8
    first = "#" + "." * (nx - 1)
    second = "".join("#" if tx % 2 == 0 else "." for tx in range(nx))
    rects = m.coalesce(grid([first, second, "." * nx, "." * nx]), nx, ny, slots)
    assert rects == [(0, 0, 0, 0), (0, nx - 1, 1, ny - 1)]


def test_window_clip_and_beats():
    assert m.window_of((0, 1, 0, 0), (100, 64)) == (0, 0, 99, 63)
    assert m.window_beats(0, 0, 99, 63) == 64 * 13
    lanes = list(m.window_lanes(0, 0, 69, 2))
    assert len(lanes) == m.window_beats(0, 0, 69, 2) == 27
    assert [mask for _, _, mask in lanes[:9]] == [0xFF] * 8 + [0x3F]


# ============================================================================
# Frames
# ============================================================================

SPRITE = """
panel 512 256
layer 0 1 0 0 512 256 10
layer 1 1 64 64 64 64 11
"""


def windows(frame):
    return [(w.x0, w.y0, w.x1, w.y1) for w in frame.windows]


def test_first_frame_is_full_and_repeat_sends_nothing():
    frames = frames_of(SPRITE + "kick\nkick\n")
    assert windows(frames[0]) == [(0, 0, 511, 255)]
    assert frames[0].windows[0].beats == 256 * 64
    assert windows(frames[1]) == []


def test_change_then_no_change():
    frames = frames_of(SPRITE + "kick\ndamage 0 70 70 80 80 99\nkick\nkick\n")
    assert windows(frames[1]) == [(64, 64, 127, 127)]
    assert windows(frames[2]) == []


def test_moved_sprite_marks_old_and_new_footprints():
    frames = frames_of(SPRITE + "kick\nlayer 1 1 192 64 64 64 11\nkick\n"
                       "layer 1 1 150 120 100 100 11\nkick\n")
    assert windows(frames[1]) == [(64, 64, 127, 127), (192, 64, 255, 127)]
    assert windows(frames[2]) == [(128, 64, 255, 255)]


def test_window_crc_matches_east_stream():
    text = """
panel 130 70
layer 0 1 0 0 130 70 1
layer 1 1 3 2 120 60 2
layer 2 1 60 0 10 70 3
layer 3 0 0 0 130 70 4
layer 4 1 0 20 130 5 5
layer 5 1 100 60 30 10 6
kick
"""
    model = m.Model()
    frame = None
    for _, words in m.parse_scenario(text):
        frame = m.run_command(model, words) or frame
    assert windows(frame) == [(0, 0, 129, 69)]
    data = bytearray()
    beats = 0
    for y, x, mask in m.window_lanes(0, 0, 129, 69):
        beats += 1
        for lane in range(8):
            if mask >> lane & 1:
                pixels = [int(m.render(model.descriptors[layer], model.contents[layer],
                                       model.panel, x + lane, y, x + lane, y)[0, 0])
                          for layer in range(m.LAYERS)]
                data += m.blend_pixel(pixels).to_bytes(4, "little")
    assert beats == frame.windows[0].beats == 70 * 17
    assert frame.windows[0].crc == zlib.crc32(bytes(data))


def test_more_runs_than_slots_gives_band():
    text = "panel 1536 192\n"
    text += "".join(f"layer {i} 1 {256 * i} 64 64 64 {i + 1}\n" for i in range(6))
    text += "kick\n"
    text += "".join(f"layer {i} 1 {256 * i + 128} 64 64 64 {i + 1}\n" for i in range(6))
    text += "kick\n"
    assert windows(frames_of(text, 8)[1]) == [(0, 64, 1535, 191)]
    assert windows(frames_of(text, 4)[1]) == [(0, 64, 1535, 191)]
    twelve = frames_of(text, 12)[1]
    assert windows(twelve) == [(128 * i, 64, 128 * i + 63, 127) for i in range(12)]


def test_parity_error_makes_tile_dirty():
    model = m.Model()
    for _, words in m.parse_scenario(SPRITE):
        m.run_command(model, words)
    model.kick()
    assert windows(model.kick()) == []
    model.sram[3][m.address(5, 2)] ^= 1 << 17
    assert windows(model.kick()) == [(320, 128, 383, 191)]
    assert windows(model.kick()) == []


def test_move_rule_with_unchanged_signatures():
    model = m.Model()
    model.write_panel(256, 256)
    model.contents[1] = m.SolidContent(0)
    model.write_layer(1, 1, 70, 70, 32, 32)
    model.kick()
    before = [model.sram[1][a] & 0xFFFFFFFF for a in range(m.SRAM_WORDS) if model.sram[1][a]]
    model.write_layer(1, 1, 80, 80, 32, 32)
    assert windows(model.kick()) == [(64, 64, 127, 127)]
    after = [model.sram[1][a] & 0xFFFFFFFF for a in range(m.SRAM_WORDS) if model.sram[1][a]]
    assert before == after
    assert windows(model.kick()) == []

    model.contents[2] = m.SolidContent(0x80402010)
    model.write_layer(2, 1, 0, 0, 300, 300)
    assert windows(model.kick()) == [(0, 0, 255, 255)]
    assert windows(model.kick()) == []
    model.write_layer(2, 1, 0, 0, 320, 300)
    assert windows(model.kick()) == [(0, 0, 255, 255)]


@pytest.mark.parametrize("event", ["kick full", "reset_core", "bist", "kick_reset_core 500", "bist_reset_core 300",
                                   "kick_request_reset 5", "bist_write_reset 3", "sleep_write_reset 3"])
def test_full_refresh_events(event):
    command = event if event == "kick full" else f"{event}\nkick"
    frames = frames_of(SPRITE + "kick\n" + command + "\n")
    assert windows(frames[-1]) == [(0, 0, 511, 255)]
    assert frames[-1].full
    if event.startswith("kick_re"):
        assert frames[1].aborted


def test_bist_cut_by_a_reset_leaves_words_unknown():
    model = m.Model()
    for _, words in m.parse_scenario(SPRITE + "kick\nbist_write_reset 4\n"):
        m.run_command(model, words)
    assert all(word is None for words in model.sram for word in words)
    assert not model.asleep


def test_scan_shift_resets_both_domains():
    frames = frames_of(SPRITE + "kick\nscan_shift\npanel 512 256\nkick\n")
    assert frames[1].full and windows(frames[1]) == [(0, 0, 511, 255)]
    assert frames[1].windows[0].crc == zlib.crc32(bytes(4 * 512 * 256))


def test_sleep_keeps_signatures():
    frames = frames_of(SPRITE + "kick\nsleep\nwake\nkick\nsleep\nkick\n")
    assert windows(frames[1]) == [] and windows(frames[2]) == []


def test_fabric_reset_clears_layers():
    frames = frames_of(SPRITE + "kick\nreset_fab\npanel 512 256\nkick\n")
    frame = frames[1]
    assert windows(frame) == [(0, 0, 511, 255)]
    assert frame.windows[0].crc == zlib.crc32(bytes(4 * 512 * 256))


def test_unknown_word_is_an_error():
    model = m.Model()
    for _, words in m.parse_scenario(SPRITE):
        m.run_command(model, words)
    model.kick()
    model.sram[2][m.address(3, 1)] = None
    with pytest.raises(m.ModelError, match="unknown word"):
        model.kick()
    frames = frames_of("panel 640 128\nkick\nkick_reset_core 9\npanel 640 64\nkick\n"
                       "panel 640 128\nkick\n")
    assert frames[2].full and frames[3].full


@pytest.mark.parametrize("panels", [((512, 256), (512, 192)), ((512, 192), (512, 256)),
                                    ((512, 256), (448, 256)), ((448, 256), (512, 256)),
                                    ((512, 256), (500, 250))])
def test_panel_change_is_full_refresh(panels):
    (w0, h0), (w1, h1) = panels
    text = SPRITE.replace("panel 512 256", f"panel {w0} {h0}")
    frames = frames_of(text + f"kick\nkick\npanel {w1} {h1}\nkick\nkick\n")
    assert not frames[1].full and frames[2].full and not frames[3].full
    nx, ny = m.grid_size(w1, h1)
    assert windows(frames[2]) == [(0, 0, w1 - 1, h1 - 1)]
    assert all(all(row) for row in frames[2].dirty) and len(frames[2].dirty) == ny
    assert windows(frames[3]) == []


def test_panel_write_of_the_same_size_is_not_full():
    frames = frames_of(SPRITE + "kick\npanel 512 256\nkick\npanel 520 256\npanel 512 256\nkick\n")
    assert not frames[1].full and not frames[2].full


# A panel that grows over screen tiles whose stored words the panel does not
# show: words of BIST (case A), words of a frame cut in its blend pass (case
# B), and an edge tile whose signature counted pixels outside the panel as 0
# (case C). Each frame after the growth sends every screen tile.
SIX_LAYERS = "".join(f"layer {i} 1 0 0 448 64 {0x300 + i}\n" for i in range(6))


def test_panel_grows_over_bist_words():
    text = ("panel 448 64\n" + SIX_LAYERS + "kick\nbist\n"
            + "".join(f"layer {i} 1 0 0 64 64 {0x300 + i}\n" for i in range(6))
            + "panel 64 64\nkick\npanel 448 64\nkick\n")
    frames = frames_of(text)
    assert windows(frames[1]) == [(0, 0, 63, 63)]
    assert frames[2].full and windows(frames[2]) == [(0, 0, 447, 63)]


def test_panel_grows_over_words_of_a_cut_frame():
    text = ("panel 448 64\n" + SIX_LAYERS + "kick\ndamage 5 0 0 447 63 0x3F5\n"
            "kick_reset_core 22000\npanel 64 64\nkick\npanel 448 64\nkick\n")
    frames = frames_of(text)
    assert frames[1].aborted
    assert windows(frames[2]) == [(0, 0, 63, 63)]
    assert frames[3].full and windows(frames[3]) == [(0, 0, 447, 63)]


def test_panel_grows_over_an_edge_tile():
    model = m.Model()
    model.write_panel(256, 64)
    model.contents[0] = m.SolidContent(0xFF102030)
    model.write_layer(0, 1, 0, 0, 256, 64)
    model.kick()
    model.write_panel(212, 64)
    model.write_layer(0, 1, 0, 0, 212, 64)
    assert windows(model.kick()) == [(0, 0, 211, 63)]
    model.write_panel(256, 64)
    frame = model.kick()
    assert frame.full and windows(frame) == [(0, 0, 255, 63)]
    sigs = m.tile_signatures(model.descriptors[0], model.contents[0], model.panel)
    assert sigs[0][3] == m.tile_signatures(m.Descriptor(1, 0, 0, 212, 64), model.contents[0], (212, 64))[0][3]


# ============================================================================
# Scenario format
# ============================================================================

def test_scenario_parsing_and_output():
    text = "# start\n@east_stall 3 1\npanel 0x100 64  # hex\nlayer 0 1 0 0 256 64 0x5\n"
    text += "kick\nkick_reset_core 40\nkick\n"
    frames = frames_of(text)
    lines = m.expected_lines(frames)
    assert lines[0] == "frame 1 windows 1"
    assert lines[1] == f"window 0 0 255 63 beats 2048 crc 0x{frames[0].windows[0].crc:08x}"
    assert lines[2] == "frame 2 aborted"
    assert lines[3] == "frame 3 windows 1"


def test_crc_is_written_as_eight_hex_digits():
    frame = m.Frame(windows=[m.Window(0, 64, 63, 127, 512, 0xABCDEF)])
    assert m.expected_lines([frame]) == ["frame 1 windows 1",
                                         "window 0 64 63 127 beats 512 crc 0x00abcdef"]


@pytest.mark.parametrize("line", ["blit 1 2", "kick now", "layer 6 1 0 0 1 1 1",
                                  "panel 64", "layer 0 2 0 0 1 1 1", "panel 1e3 64",
                                  "damage 0 5 5 4 9 1", "wake", "reset_core 1"])
def test_bad_commands_are_errors(line):
    with pytest.raises(m.ScenarioError):
        frames_of(line + "\n")


def test_panel_is_clamped():
    model = m.Model()
    model.write_panel(10, 4000)
    assert model.panel == (64, 2880)
