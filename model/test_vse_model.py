#!/usr/bin/env python3
# ============================================================================
# test_vse_model.py : hand-computed checks of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True

import vse_model as vse


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_div255_exact():
    for n in range(65026):
        assert vse.div255(n) == (2 * n + 255) // 510, n


def test_disparity():
    assert vse.view_disparity(0x8000 - 2336, 7, 8, 0x8000) == 511
    assert vse.view_disparity(0x8000 - 2332, 7, 8, 0x8000) == 510
    assert vse.view_disparity(0x8000 - 3000, 7, 8, 0x8000) == 511
    assert vse.view_disparity(0x8000 + 2336, 7, 8, 0x8000) == -511
    assert vse.view_disparity(0x8000 + 2331, 7, 8, 0x8000) == -510
    assert vse.view_disparity(0x8000 - 2336, 0, 8, 0x8000) == -511
    assert vse.view_disparity(0x8000 + 2048, 3, 1, 0x8000) == 8
    assert vse.view_disparity(0x8000 - 1, 0, 1, 0x8000) == -1
    assert vse.view_disparity(0, 0, -128, 0xFFFF) == 511
    assert vse.view_disparity(0xFFFF, 0, -128, 0x0000) == -511


def test_splat_operations():
    assert vse.splat_operations(10, 8, 512) == [(10, 127), (11, 128)]
    assert vse.splat_operations(10, -16, 512) == [(9, 255)]
    assert vse.splat_operations(0, -8, 512) == [(0, 128)]
    assert vse.splat_operations(511, 8, 512) == [(511, 127)]


# ----------------------------------------------------------------------------
# Format expansion
# ----------------------------------------------------------------------------
def test_formats():
    assert vse.expand_pixel(0x80FF4020, 0) == (0x80, 0xFF, 0x40, 0x20)
    assert vse.expand_pixel(0xAB123456, 1) == (255, 0x12, 0x34, 0x56)
    assert vse.expand_pixel(0xDEADF81F, 2) == (255, 255, 0, 255)
    assert vse.expand_pixel(0x00001234, 2) == (255, 16, 69, 165)
    assert vse.expand_pixel(0xFFFF8421, 3) == (255, 8, 8, 8)
    assert vse.expand_pixel(0x00007FFF, 3) == (0, 255, 255, 255)
    assert vse.expand_pixel(0x1234C5A3, 4) == (0xCC, 0x55, 0xAA, 0x33)
    assert vse.expand_pixel(0xFFFFFF80, 5) == (255, 0x80, 0x80, 0x80)
    assert vse.expand_pixel(0xFFFFFF3C, 6) == (0x33, 0xCC, 0xCC, 0xCC)
    assert vse.expand_pixel(0xFFFF40C8, 7) == (0x40, 0xC8, 0xC8, 0xC8)


# ----------------------------------------------------------------------------
# Blend
# ----------------------------------------------------------------------------
def test_blend_factors():
    assert vse.blend_factors(128, 255, 6, 7, 255) == (128, 127)
    assert vse.blend_factors(128, 255, 6, 7, 240) == (120, 135)
    assert vse.blend_factors(0, 100, 4, 5, 255) == (100, 155)
    assert vse.blend_factors(0, 100, 4, 7, 255) == (100, 255)
    assert vse.blend_factors(200, 100, 1, 2, 255) == vse.blend_factors(200, 100, 6, 7, 255)


def test_near_blend():
    f1, f2 = vse.blend_factors(128, 255, 6, 7, 240)
    word = vse.apply_operation(vse.CLEAR_WORD, (128, 200, 100, 0), 1000, 240, f1, f2)
    assert word == (120, 94, 47, 0, 1000, 240)

    f1, f2 = vse.blend_factors(255, 255, 6, 7, 255)
    nearer = vse.apply_operation(word, (255, 0, 255, 0), 500, 255, f1, f2)
    assert nearer == (255, 0, 255, 0, 500, 255)


def test_far_blend():
    word = (120, 94, 47, 0, 1000, 240)
    f1, f2 = vse.blend_factors(255, 255, 6, 7, 255)
    farther = vse.apply_operation(word, (255, 0, 0, 255), 2000, 255, f1, f2)
    assert farther == (135, 94, 47, 15, 1000, 255)

    # An equal depth takes the far branch
    equal = vse.apply_operation(word, (255, 0, 0, 255), 1000, 255, f1, f2)
    assert equal == farther


def test_output_colour():
    assert vse.output_colour((120, 94, 47, 0, 1000, 240), (255, 0, 100)) == (229, 47, 53)
    assert vse.output_colour((255, 250, 10, 20, 0, 255), (255, 255, 255)) == (250, 10, 20)


# ----------------------------------------------------------------------------
# Hole fill
# ----------------------------------------------------------------------------
def covered_word(value, depth):
    return (255, value, value, value, depth, 255)


def test_hole_fill():
    words = [vse.CLEAR_WORD] * 300
    words[10] = covered_word(10, 100)
    words[250] = covered_word(250 - 128, 500)
    words[270] = covered_word(270 - 128, 900)
    colours = vse.fill_holes(words, (1, 2, 3))
    shade = [colour[0] for colour in colours]
    assert shade[0:11] == [10] * 11
    assert shade[11:251] == [122] * 240
    assert shade[251:271] == [142] * 20
    assert shade[271:300] == [142] * 29

    words = [vse.CLEAR_WORD] * 600
    words[100] = covered_word(100, 900)
    words[330] = covered_word(130, 100)
    words[400] = covered_word(200, 950)
    shade = [colour[0] for colour in vse.fill_holes(words, (1, 2, 3))]
    assert shade[200:256] == [100] * 56
    assert shade[256:330] == [100] * 74
    assert shade[331:400] == [200] * 69
    assert shade[401:600] == [200] * 199

    words = [vse.CLEAR_WORD] * 40
    assert vse.fill_holes(words, (1, 2, 3)) == [(1, 2, 3)] * 40


def test_hole_fill_limits():
    # Equal depths take L
    words = [vse.CLEAR_WORD] * 20
    words[2] = covered_word(2, 700)
    words[9] = covered_word(9, 700)
    assert vse.fill_holes(words, (0, 0, 0))[5] == (2, 2, 2)

    # R reaches pixel 63 of the next tile but not pixel 64
    for right, fill in ((256 + 63, 63), (256 + 64, 10)):
        words = [vse.CLEAR_WORD] * 512
        words[10] = covered_word(10, 100)
        words[right] = covered_word(63, 900)
        assert vse.fill_holes(words, (0, 0, 0))[255] == (fill, fill, fill)


# ----------------------------------------------------------------------------
# Interleave
# ----------------------------------------------------------------------------
def test_interleave_mask():
    assert vse.subpixel_view(0, 0, 0, 0, 0) == 0
    assert vse.subpixel_view(1, 0, 2, 0, 0) == 5
    assert vse.subpixel_view(3, 5, 1, 3, 2) == 3

    views = [[(16 * view + 1, 16 * view + 2, 16 * view + 3)] * 4 for view in range(8)]
    panel = vse.interleave(views, 0, 0, 0)
    assert panel[1] == (49 << 16) | (66 << 8) | 83
    panel = vse.interleave(views, 1, 2, 1)
    assert panel[0] == (49 << 16) | (66 << 8) | 83


# ----------------------------------------------------------------------------
# Background drop
# ----------------------------------------------------------------------------
def test_background_drop():
    assert vse.background_dropped(8, 25, 100)
    assert not vse.background_dropped(8, 40, 100)
    assert vse.background_dropped(-8, 9, 100)
    assert not vse.background_dropped(-20 * 16, -4 * 16, 3083)

    regs = dict((addr, vse.REGISTERS[addr][0]) for addr in vse.SLICE_REGS)
    regs[vse.ADDR_SIZE] = (512 << 16) | 2
    regs[vse.ADDR_DEPTH] = (1 << 16) | 0x8000
    fg = ((255, 10, 20, 30), 0x8000 + 2048)
    bg = ((255, 40, 50, 60), 0x8000 + 6500)
    line = vse.ViewLine(3, 512)
    line.splat(vse.Position(100, fg, bg, regs))
    assert line.dropped == 1
    assert line.issued == [[(0, 100), (0, 101)]]
    line = vse.ViewLine(0, 512)
    line.splat(vse.Position(100, fg, bg, regs))
    assert line.dropped == 0
    assert [layer for layer, _ in line.issued[0]].count(1) == 2


# ----------------------------------------------------------------------------
# Stream order through the splitter
# ----------------------------------------------------------------------------
def test_reload_points():
    words = []

    def config(addr, value):
        words.append((vse.OP_WORD << 60) | (1 << 50) | (addr << 32) | value)

    def pixel(data, depth, sof=0, eol=0):
        words.append((vse.OP_WORD << 60) | (eol << 49) | (sof << 48) | (depth << 32) | data)

    config(vse.ADDR_SIZE, (4 << 16) | 2)
    config(vse.ADDR_SRCR, vse.SRCR_IMR)
    config(vse.ADDR_L1PFCR, 5)
    config(vse.ADDR_SRCR, vse.SRCR_VBR)
    config(vse.ADDR_BCCR, 0x102030)
    for y in range(2):
        for x in range(4):
            pixel(0x00000080, 0x9000, sof=int(x == 0 and y == 0), eol=int(x == 3))
    words.append(vse.OP_END << 60)
    model = vse.Model(keep_lines=True)
    events = model.run(words)
    frame = events[0]
    assert frame[:3] == (vse.KIND_FRAME, 4, 2)
    assert set(frame[3]) == {0x808080}
    assert events[-1] == (vse.KIND_END,)


class Words:
    def __init__(self):
        self.words = []

    def config(self, addr, value):
        self.words.append((vse.OP_WORD << 60) | (1 << 50) | (addr << 32) | value)

    def pixel(self, data, depth, sof=0, eol=0):
        self.words.append((vse.OP_WORD << 60) | (eol << 49) | (sof << 48) | (depth << 32) | data)

    def frame(self, rows, hooks=None):
        hooks = hooks or {}
        for y, row in enumerate(rows):
            for x, (data, depth) in enumerate(row):
                if (y, x) in hooks:
                    hooks[(y, x)]()
                self.pixel(data, depth, int(x == 0 and y == 0), int(x == len(row) - 1))

    def run(self):
        self.words.append(vse.OP_END << 60)
        return vse.Model().run(self.words)


def test_frame_matches_direct():
    width, height = 24, 3
    seed = 12345
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            seed = (seed * 1103515245 + 12345) & 0x7FFFFFFF
            depth = 0x7000 + (seed >> 8) % 0x2000
            row.append((0x80000000 | (seed & 0xFFFFFF), depth))
        rows.append(row)

    stream = Words()
    stream.config(vse.ADDR_SIZE, (width << 16) | height)
    stream.config(vse.ADDR_DEPTH, (40 << 16) | 0x8000)
    stream.config(vse.ADDR_EDGE, 0x0400)
    stream.config(vse.ADDR_ILV, 0x0302)
    stream.config(vse.ADDR_BCCR, 0x405060)
    stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
    stream.frame(rows)
    events = stream.run()

    regs = dict((addr, vse.REGISTERS[addr][0]) for addr in vse.SLICE_REGS)
    regs[vse.ADDR_SIZE] = (width << 16) | height
    regs[vse.ADDR_DEPTH] = (40 << 16) | 0x8000
    expanded = [[(vse.expand_pixel(data, 0), depth) for data, depth in row] for row in rows]
    panel = []
    for y in range(height):
        above = expanded[max(0, y - 1)]
        below = expanded[min(height - 1, y + 1)]
        positions = []
        for x in range(width):
            bg = vse.background_layer(x, above, expanded[y], below, 0x0400)
            positions.append(vse.Position(x, expanded[y][x], bg, regs))
        panel += vse.render_line(positions, y, 0x405060, 0x0302).panel
    assert events[0] == (vse.KIND_FRAME, width, height, panel)


def test_vblank_reload_at_slice():
    # A write that reaches the slice after the marker and before the first
    # position of the next frame is part of that reload.
    rows = [[(0xFF800000, 0x8000)] * 4] * 2
    stream = Words()
    stream.config(vse.ADDR_SIZE, (4 << 16) | 2)
    stream.config(vse.ADDR_BCCR, 0x0000FF)
    stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
    stream.frame(rows)
    stream.config(vse.ADDR_L1CACR, 0x00)
    stream.config(vse.ADDR_SRCR, vse.SRCR_VBR)
    stream.frame(rows, {(0, 2): lambda: stream.config(vse.ADDR_L1CACR, 0x80)})
    events = stream.run()
    assert set(events[0][3]) == {0x800000}
    assert set(events[1][3]) == {0x40007F}


def test_immediate_cancels_armed():
    # A reload at once, with or without VBR, cancels an armed reload in
    # blanking, so a write behind it waits for a later marker.
    rows = [[(0xFF800000, 0x8000)] * 4] * 2
    for marker in (vse.SRCR_IMR, vse.SRCR_IMR | vse.SRCR_VBR):
        stream = Words()
        stream.config(vse.ADDR_SIZE, (4 << 16) | 2)
        stream.config(vse.ADDR_BCCR, 0x0000FF)
        stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
        stream.frame(rows)
        stream.config(vse.ADDR_SRCR, vse.SRCR_VBR)
        stream.config(vse.ADDR_SRCR, marker)
        stream.config(vse.ADDR_L1CACR, 0x00)
        stream.frame(rows)
        events = stream.run()
        assert set(events[1][3]) == {0x800000}


def test_size_between_frames():
    # A SIZE write with a reload at once between two frames sets the next
    # frame, and a SIZE reload in blanking is refused.
    stream = Words()
    stream.config(vse.ADDR_SIZE, (4 << 16) | 2)
    stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
    stream.frame([[(0xFF102030, 0x8000)] * 4] * 2)
    stream.config(vse.ADDR_SIZE, (2 << 16) | 3)
    stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
    stream.frame([[(0xFF405060, 0x8000)] * 2] * 3)
    events = stream.run()
    assert [event[:3] for event in events[:2]] == [(vse.KIND_FRAME, 4, 2), (vse.KIND_FRAME, 2, 3)]
    assert set(events[1][3]) == {0x405060}

    stream = Words()
    stream.config(vse.ADDR_SIZE, (4 << 16) | 2)
    stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
    stream.frame([[(0xFF102030, 0x8000)] * 4] * 2)
    stream.config(vse.ADDR_SIZE, (2 << 16) | 2)
    stream.config(vse.ADDR_SRCR, vse.SRCR_VBR)
    stream.frame([[(0xFF405060, 0x8000)] * 2] * 2)
    try:
        stream.run()
    except ValueError:
        return
    raise AssertionError("SIZE reload in blanking accepted")


def test_early_sof_and_resync():
    rows = [[(0xFF000000 | (17 * x + y), 0x8000) for x in range(4)] for y in range(3)]
    stream = Words()
    stream.config(vse.ADDR_SIZE, (4 << 16) | 3)
    stream.config(vse.ADDR_SRCR, vse.SRCR_IMR)
    stream.frame(rows)
    stream.frame(rows[:2])
    stream.frame(rows[1:] + rows[:1])
    events = stream.run()
    kinds = [event[0] for event in events]
    assert kinds == [vse.KIND_FRAME, vse.KIND_RESYNC, vse.KIND_FRAME, vse.KIND_END]
    assert events[2][3][0:4] == [17 * x + 1 for x in range(4)]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass  %s" % test.__name__)
    print("%d checks passed" % len(tests))
    return 0


if __name__ == "__main__":
    sys.exit(main())
