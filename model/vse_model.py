#!/usr/bin/env python3
# ============================================================================
# vse_model.py : reference model of the panel output
# ============================================================================

import sys

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDR_SSCR   = 0x008
ADDR_BPCR   = 0x00C
ADDR_AWCR   = 0x010
ADDR_TWCR   = 0x014
ADDR_GCR    = 0x018
ADDR_SRCR   = 0x024
ADDR_BCCR   = 0x02C
ADDR_L1PFCR = 0x094
ADDR_L1CACR = 0x098
ADDR_L1BFCR = 0x0A0
ADDR_L2CACR = 0x118
ADDR_L2BFCR = 0x120
ADDR_SIZE   = 0x0C0
ADDR_DEPTH  = 0x0C4
ADDR_EDGE   = 0x0C8
ADDR_ILV    = 0x0CC

# Reset value and mask of the listed fields
REGISTERS = {
    ADDR_SSCR:   (0x002B0009, 0x0FFF0FFF),
    ADDR_BPCR:   (0x00BF0051, 0x0FFF0FFF),
    ADDR_AWCR:   (0x083F08C1, 0x0FFF0FFF),
    ADDR_TWCR:   (0x089708C9, 0x0FFF0FFF),
    ADDR_GCR:    (0x20000000, 0xE0000000),
    ADDR_BCCR:   (0x00000000, 0x00FFFFFF),
    ADDR_L1PFCR: (0x00000000, 0x00000007),
    ADDR_L1CACR: (0x000000FF, 0x000000FF),
    ADDR_L1BFCR: (0x00000607, 0x00000707),
    ADDR_L2CACR: (0x000000FF, 0x000000FF),
    ADDR_L2BFCR: (0x00000607, 0x00000707),
    ADDR_SIZE:   (0x0F000870, 0x0FFF0FFF),
    ADDR_DEPTH:  (0x00008000, 0x00FFFFFF),
    ADDR_EDGE:   (0x00001000, 0x0000FFFF),
    ADDR_ILV:    (0x00000000, 0x00000707),
}

SRCR_IMR = 0x1
SRCR_VBR = 0x2

FMT_REGS   = (ADDR_L1PFCR,)
SPLIT_REGS = (ADDR_SIZE, ADDR_EDGE)
SLICE_REGS = (ADDR_DEPTH, ADDR_L1CACR, ADDR_L1BFCR, ADDR_L2CACR, ADDR_L2BFCR,
              ADDR_SIZE, ADDR_BCCR, ADDR_ILV)

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
VIEWS       = 8
TILE_PIXELS = 256
HOLE_REACH  = 64
DISP_MAX    = 511
CLEAR_DEPTH = 0xFFFF
MAX_WIDTH   = 3840

# ----------------------------------------------------------------------------
# Case file codes
# ----------------------------------------------------------------------------
OP_WORD         = 0
OP_LINE         = 1
OP_IDLE         = 2
OP_CORE_RESET   = 3
OP_OLINK_RESET  = 4
OP_OLINK_PERIOD = 5
OP_WAIT_OUTPUT  = 6
OP_SLOT         = 7
OP_END          = 15

KIND_PIXEL  = 0
KIND_FRAME  = 1
KIND_RESYNC = 2
KIND_END    = 15

# An idle this long inside a frame empties the output FIFO, so the frame is
# left out of the expected output and the next one is found by a resync.
STALL_CYCLES  = 1024
RESYNC_WINDOW = 4


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def div255(n):
    n += 128
    return (n + (n >> 8)) >> 8


def widen(field, bits):
    value = 0
    filled = 0
    while filled < 8:
        value = (value << bits) | field
        filled += bits
    return value >> (filled - 8)


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


# ----------------------------------------------------------------------------
# Format expansion
# ----------------------------------------------------------------------------
def expand_pixel(data, pf):
    """Return (A, R, G, B) of in_data[31:0] for pixel format pf."""
    if pf == 0:
        return ((data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF)
    if pf == 1:
        return (255, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF)
    if pf == 2:
        return (255, widen((data >> 11) & 0x1F, 5), widen((data >> 5) & 0x3F, 6),
                widen(data & 0x1F, 5))
    if pf == 3:
        return (255 if data & 0x8000 else 0, widen((data >> 10) & 0x1F, 5),
                widen((data >> 5) & 0x1F, 5), widen(data & 0x1F, 5))
    if pf == 4:
        return (widen((data >> 12) & 0xF, 4), widen((data >> 8) & 0xF, 4),
                widen((data >> 4) & 0xF, 4), widen(data & 0xF, 4))
    if pf == 5:
        grey = data & 0xFF
        return (255, grey, grey, grey)
    if pf == 6:
        grey = widen(data & 0xF, 4)
        return (widen((data >> 4) & 0xF, 4), grey, grey, grey)
    grey = data & 0xFF
    return ((data >> 8) & 0xFF, grey, grey, grey)


# ----------------------------------------------------------------------------
# Disparity and blend factors
# ----------------------------------------------------------------------------
def view_disparity(depth, view, gain, zplane):
    """Disparity d16 in sixteenths of a pixel; gain is the signed GAIN field."""
    t = zplane - depth
    q = t * gain * (2 * view - 7)
    d = q >> 8
    return max(-DISP_MAX, min(DISP_MAX, d))


def blend_factors(alpha, consta, bf1, bf2, coverage):
    product = div255(alpha * consta)
    a1 = consta if bf1 == 4 else product
    a2 = consta if bf2 == 5 else product
    return div255(coverage * a1), 255 - div255(coverage * a2)


def splat_operations(x, d16, width):
    """Pixels and coverages of the splat of position x, as issued."""
    dest = 16 * x + d16
    p0 = dest >> 4
    frac = dest & 15
    ops = []
    for pixel, coverage in ((p0, 255 - 16 * frac), (p0 + 1, 16 * frac)):
        if coverage and 0 <= pixel < width:
            ops.append((pixel, coverage))
    return ops


def background_dropped(d16_fg, d16_bg, x):
    return abs(((16 * x + d16_fg) >> 4) - ((16 * x + d16_bg) >> 4)) <= 1


# ----------------------------------------------------------------------------
# Background layer
# ----------------------------------------------------------------------------
def background_layer(x, above, center, below, thresh):
    """Background layer (colour, depth) of position x, or None without an edge.

    Rows hold (colour, depth) pairs. below may be a partial row that reaches
    at least pixel x + 1.
    """
    last = len(center) - 1

    def clamp(i):
        return min(max(i, 0), last)

    zc = center[x][1]
    zl = center[clamp(x - 1)][1]
    zr = center[clamp(x + 1)][1]
    far = clamp(x - 1 if zl >= zr else x + 1)
    if center[far][1] <= zc + thresh:
        return None
    return (center[far][0], max(above[far][1], center[far][1], below[far][1]))


# ----------------------------------------------------------------------------
# Tile word operation
# ----------------------------------------------------------------------------
def apply_operation(word, colour, depth, coverage, f1, f2):
    """word and result are (A, R, G, B, Z, K); colour is (A, R, G, B)."""
    c_a, c_r, c_g, c_b, z, k = word
    if depth < z:
        g1, g2, z_new = f1, f2, depth
    else:
        g1, g2, z_new = div255(f1 * (255 - k)), 255, z
    k_new = k + div255(coverage * (255 - k))
    return (min(255, div255(g1 * 255 + g2 * c_a)),
            min(255, div255(g1 * colour[1] + g2 * c_r)),
            min(255, div255(g1 * colour[2] + g2 * c_g)),
            min(255, div255(g1 * colour[3] + g2 * c_b)),
            z_new, k_new)


CLEAR_WORD = (0, 0, 0, 0, CLEAR_DEPTH, 0)


def output_colour(word, background):
    remain = 255 - word[0]
    return tuple(min(255, word[1 + c] + div255(background[c] * remain)) for c in range(3))


# ----------------------------------------------------------------------------
# Hole fill
# ----------------------------------------------------------------------------
def right_reachable(hole, right):
    tile = hole // TILE_PIXELS
    right_tile = right // TILE_PIXELS
    return right_tile == tile or (right_tile == tile + 1 and right % TILE_PIXELS < HOLE_REACH)


def fill_holes(words, background):
    """Drained colour {R, G, B} of each pixel of one view of one line."""
    width = len(words)
    colours = [None] * width
    covered = [word[5] > 0 for word in words]
    for pixel in range(width):
        if covered[pixel]:
            colours[pixel] = output_colour(words[pixel], background)

    left = [None] * width
    last = None
    for pixel in range(width):
        left[pixel] = last
        if covered[pixel]:
            last = pixel
    right = [None] * width
    last = None
    for pixel in range(width - 1, -1, -1):
        right[pixel] = last
        if covered[pixel]:
            last = pixel

    for pixel in range(width):
        if covered[pixel]:
            continue
        l_pixel = left[pixel]
        r_pixel = right[pixel]
        if r_pixel is not None and not right_reachable(pixel, r_pixel):
            r_pixel = None
        if r_pixel is not None and (l_pixel is None or words[r_pixel][4] > words[l_pixel][4]):
            colours[pixel] = colours[r_pixel]
        elif l_pixel is not None:
            colours[pixel] = colours[l_pixel]
        else:
            colours[pixel] = tuple(background)
    return colours


# ----------------------------------------------------------------------------
# Interleave
# ----------------------------------------------------------------------------
def subpixel_view(x, y, channel, slant, offset):
    return (3 * x + channel + offset + y * slant) % VIEWS


def interleave(view_colours, y, slant, offset):
    width = len(view_colours[0])
    panel = []
    for x in range(width):
        pixel = 0
        for channel in range(3):
            view = subpixel_view(x, y, channel, slant, offset)
            pixel |= view_colours[view][x][channel] << (16 - 8 * channel)
        panel.append(pixel)
    return panel


# ----------------------------------------------------------------------------
# Line render in one slice view
# ----------------------------------------------------------------------------
class Position:
    __slots__ = ("x", "fg", "bg", "gain", "zplane", "layers", "width")

    def __init__(self, x, fg, bg, regs):
        self.x = x
        self.fg = fg
        self.bg = bg
        depth = regs[ADDR_DEPTH]
        self.gain = signed((depth >> 16) & 0xFF, 8)
        self.zplane = depth & 0xFFFF
        self.layers = (layer_regs(regs[ADDR_L1CACR], regs[ADDR_L1BFCR]),
                       layer_regs(regs[ADDR_L2CACR], regs[ADDR_L2BFCR]))
        self.width = (regs[ADDR_SIZE] >> 16) & 0xFFF


def layer_regs(cacr, bfcr):
    return (cacr & 0xFF, (bfcr >> 8) & 0x7, bfcr & 0x7)


class ViewLine:
    """Tile words and issued operations of one view of one line."""

    def __init__(self, view, width):
        self.view = view
        self.words = [CLEAR_WORD] * width
        self.issued = []
        self.dropped = 0
        self.lowest = DISP_MAX
        self.highest = -DISP_MAX

    def splat(self, position):
        x = position.x
        d_fg = view_disparity(position.fg[1], self.view, position.gain, position.zplane)
        self.lowest = min(self.lowest, d_fg)
        self.highest = max(self.highest, d_fg)
        layers = [(0, position.fg, d_fg)]
        if position.bg is not None:
            d_bg = view_disparity(position.bg[1], self.view, position.gain, position.zplane)
            if background_dropped(d_fg, d_bg, x):
                self.dropped += 1
            else:
                layers.append((1, position.bg, d_bg))

        position_ops = []
        for layer, (colour, depth), d16 in layers:
            consta, bf1, bf2 = position.layers[layer]
            for pixel, coverage in splat_operations(x, d16, position.width):
                f1, f2 = blend_factors(colour[0], consta, bf1, bf2, coverage)
                self.words[pixel] = apply_operation(self.words[pixel], colour, depth,
                                                    coverage, f1, f2)
                position_ops.append((layer, pixel))
        self.issued.append(position_ops)


class LineResult:
    def __init__(self, frame, y, views, panel):
        self.frame = frame
        self.y = y
        self.views = views
        self.panel = panel


def render_line(positions, y, bccr, ilv, frame=0):
    width = len(positions)
    for position in positions:
        if position.width != width:
            raise ValueError("slice SIZE.WIDTH %d differs from the line of %d positions"
                             % (position.width, width))
    background = ((bccr >> 16) & 0xFF, (bccr >> 8) & 0xFF, bccr & 0xFF)
    views = []
    colours = []
    for view in range(VIEWS):
        line = ViewLine(view, width)
        for position in positions:
            line.splat(position)
        views.append(line)
        colours.append(fill_holes(line.words, background))
    panel = interleave(colours, y, (ilv >> 8) & 0x7, ilv & 0x7)
    return LineResult(frame, y, views, panel)


# ----------------------------------------------------------------------------
# Register copies of one unit
# ----------------------------------------------------------------------------
class RegisterCopies:
    def __init__(self, addresses):
        self.addresses = addresses
        self.reset()

    def reset(self):
        self.shadow = {addr: REGISTERS[addr][0] for addr in self.addresses}
        self.active = dict(self.shadow)
        self.armed = False

    def write(self, addr, value):
        if addr == ADDR_SRCR:
            if value & SRCR_IMR:
                self.active = dict(self.shadow)
                self.armed = False
            elif value & SRCR_VBR:
                self.armed = True
        elif addr in self.shadow:
            self.shadow[addr] = value & REGISTERS[addr][1]

    def frame_start(self):
        if self.armed:
            self.active = dict(self.shadow)
            self.armed = False

    def __getitem__(self, addr):
        return self.active[addr]


# ----------------------------------------------------------------------------
# Output frame record
# ----------------------------------------------------------------------------
class Frame:
    def __init__(self, number, width):
        self.number = number
        self.width = width
        self.height = None
        self.lines = []
        self.cut = None


# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, keep_lines=False):
        self.keep_lines = keep_lines
        self.line_results = []
        self.events = []
        self.frames = []
        self.expected = 0
        self.waited = 0
        self.cut_since_expected = []
        self.resync_pending = False
        self.clear_core()

    # ------------------------------------------------------------------------
    # Resets and disturbances
    # ------------------------------------------------------------------------
    def core_reset(self):
        self.check_flushed("core reset")
        self.cut_open_frame("core reset")
        self.clear_core()

    def clear_core(self):
        self.fmt = RegisterCopies(FMT_REGS)
        self.split = RegisterCopies(SPLIT_REGS)
        self.slice = RegisterCopies(SLICE_REGS)
        self.frame = None
        self.rows = []
        self.row = []
        self.line_positions = []
        self.line_copies = None

    def olink_reset(self):
        self.check_flushed("output-link reset")
        self.cut_open_frame("output-link reset")

    def stall(self, cycles):
        if cycles >= STALL_CYCLES:
            self.cut_open_frame("input stall")

    def check_flushed(self, reason):
        if self.expected > self.waited:
            raise ValueError("%s with %d expected frames not yet waited for"
                             % (reason, self.expected - self.waited))

    def cut_open_frame(self, reason):
        if self.frame is not None and self.frame.cut is None:
            self.frame.cut = reason
            self.cut_since_expected.append(self.frame)
            self.resync_pending = True

    # ------------------------------------------------------------------------
    # Input words
    # ------------------------------------------------------------------------
    def config(self, addr, value):
        self.fmt.write(addr, value)
        self.split.write(addr, value)
        self.slice.write(addr, value)

    def pixel(self, data, sof, eol):
        if sof:
            self.fmt.frame_start()
        argb = expand_pixel(data & 0xFFFFFFFF, self.fmt[ADDR_L1PFCR])
        depth = (data >> 32) & 0xFFFF
        self.split_input((argb, depth), sof, eol)

    # ------------------------------------------------------------------------
    # Layer splitter, input side
    # ------------------------------------------------------------------------
    def split_input(self, pixel, sof, eol):
        height = self.split[ADDR_SIZE] & 0xFFF
        if sof:
            if self.row:
                raise ValueError("in_sof inside a line")
            if self.frame is not None:
                self.flush_frame(early=True)
            width = (self.split[ADDR_SIZE] >> 16) & 0xFFF
            if width % 2 or width > MAX_WIDTH or width == 0 or height < 2:
                raise ValueError("illegal SIZE %d x %d" % (width, height))
            self.frame = Frame(len(self.frames), width)
            self.frames.append(self.frame)
            self.rows = []
            self.row = []
        if self.frame is None:
            return

        width = self.frame.width
        self.row.append(pixel)
        x = len(self.row) - 1
        y = len(self.rows)
        if x >= width:
            raise ValueError("line %d of frame %d is longer than %d pixels"
                             % (y, self.frame.number, width))
        if y >= 1:
            if x >= 1:
                self.emit(x - 1, y - 1, self.row)
            if x == width - 1:
                self.emit(width - 1, y - 1, self.row)
        if eol:
            if len(self.row) != width:
                raise ValueError("line %d of frame %d has %d pixels, not %d"
                                 % (y, self.frame.number, len(self.row), width))
            self.rows.append(self.row)
            self.row = []
            if len(self.rows) == height:
                self.flush_frame(early=False)
        elif x == width - 1:
            raise ValueError("line %d of frame %d lacks in_eol" % (y, self.frame.number))

    def flush_frame(self, early):
        if early:
            self.cut_open_frame("early in_sof")
        frame = self.frame
        last = len(self.rows) - 1
        frame.height = len(self.rows)
        for x in range(frame.width):
            self.emit(x, last, self.rows[last])
        self.frame = None
        self.rows = []
        self.finish_frame(frame)

    # ------------------------------------------------------------------------
    # Layer splitter, output side
    # ------------------------------------------------------------------------
    def emit(self, x, y, below):
        if x == 0 and y == 0:
            self.split.frame_start()
            if (self.split[ADDR_SIZE] >> 16) & 0xFFF != self.frame.width:
                raise ValueError("SIZE.WIDTH changed by a reload in vertical blanking")
        center = self.rows[y]
        above = self.rows[y - 1] if y >= 1 else center
        bg = background_layer(x, above, center, below, self.split[ADDR_EDGE] & 0xFFFF)
        self.slice_position(x, y, center[x], bg)

    # ------------------------------------------------------------------------
    # Slice
    # ------------------------------------------------------------------------
    def slice_position(self, x, y, fg, bg):
        if x == 0 and y == 0:
            self.slice.frame_start()
        if x == 0:
            self.line_positions = []
            self.line_copies = (self.slice[ADDR_BCCR], self.slice[ADDR_ILV])
        self.line_positions.append(Position(x, fg, bg, self.slice.active))
        if x == self.frame.width - 1:
            bccr, ilv = self.line_copies
            result = render_line(self.line_positions, y, bccr, ilv, self.frame.number)
            self.frame.lines.append(result.panel)
            if self.keep_lines:
                self.line_results.append(result)
            self.line_positions = []

    # ------------------------------------------------------------------------
    # Expected frames
    # ------------------------------------------------------------------------
    def finish_frame(self, frame):
        if frame.cut is not None:
            return
        if self.resync_pending:
            first = frame.lines[0]
            if len(set(first)) == 1:
                raise ValueError("frame %d follows a resync with a uniform first line"
                                 % frame.number)
            for other in self.cut_since_expected:
                if other.lines and other.lines[0] == first:
                    raise ValueError("frame %d has the first line of cut frame %d"
                                     % (frame.number, other.number))
            self.events.append((KIND_RESYNC, RESYNC_WINDOW))
            self.resync_pending = False
        self.cut_since_expected = []
        self.events.append((KIND_FRAME, frame.width, frame.height,
                            [pixel for line in frame.lines for pixel in line]))
        self.expected += 1

    # ------------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------------
    def run(self, words):
        for word in words:
            op = word >> 60
            operand = word & ((1 << 60) - 1)
            if op == OP_WORD:
                data = operand & ((1 << 48) - 1)
                if (operand >> 50) & 1:
                    self.config((data >> 32) & 0xFFF, data & 0xFFFFFFFF)
                else:
                    self.pixel(data, (operand >> 48) & 1, (operand >> 49) & 1)
            elif op in (OP_LINE, OP_SLOT, OP_OLINK_PERIOD):
                pass
            elif op == OP_IDLE:
                self.stall(operand & 0xFFFFFFFF)
            elif op == OP_CORE_RESET:
                self.core_reset()
            elif op == OP_OLINK_RESET:
                self.olink_reset()
            elif op == OP_WAIT_OUTPUT:
                count = operand & 0xFFFFFFFF
                if count > self.expected:
                    raise ValueError("wait for %d frames with %d expected"
                                     % (count, self.expected))
                self.waited = count
            elif op == OP_END:
                break
            else:
                raise ValueError("unknown stimulus operation %d" % op)
        else:
            raise ValueError("stimulus has no end operation")
        if self.frame is not None and self.frame.cut is None:
            raise ValueError("frame %d is not complete at the end" % self.frame.number)
        self.events.append((KIND_END,))
        return self.events


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def expect_words(events):
    words = []
    for event in events:
        kind = event[0]
        if kind == KIND_FRAME:
            _, width, height, pixels = event
            words.append((KIND_FRAME << 28) | (height << 12) | width)
            words.extend(pixels)
        elif kind == KIND_RESYNC:
            words.append((KIND_RESYNC << 28) | event[1])
        else:
            words.append(KIND_END << 28)
    return words


def read_hex(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex word: %r" % (path, number, line.strip()))
    return words


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: vse_model.py STIM_HEX\n")
        return 2
    for word in expect_words(Model().run(read_hex(argv[1]))):
        print("%08x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
