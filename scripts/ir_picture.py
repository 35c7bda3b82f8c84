"""IR map pictures with title and colour scale"""

import struct
import sys
import zlib

# Bitmap font, five columns by seven rows above the baseline
# Rows past the seventh hang below the baseline.
GLYPHS = {
    " ": ".....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# .#.#. .#.#. ..#.. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# .#.#. .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    ";": "..... .##.. .##.. ..... .##.. .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "[": ".###. .#... .#... .#... .#... .#... .###.",
    "]": ".###. ...#. ...#. ...#. ...#. ...#. .###.",
    "{": "...#. ..#.. ..#.. .#... ..#.. ..#.. ...#.",
    "}": ".#... ..#.. ..#.. ...#. ..#.. ..#.. .#...",
    "<": "...#. ..#.. .#... #.... .#... ..#.. ...#.",
    ">": ".#... ..#.. ...#. ....# ...#. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "\\": "..... #.... .#... ..#.. ...#. ....# .....",
    "|": "..#.. ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "$": "..#.. .#### #.#.. .###. ..#.# ####. ..#..",
    "#": ".#.#. .#.#. ##### .#.#. ##### .#.#. .#.#.",
    "&": ".##.. #..#. #.#.. .#... #.#.# #..#. .##.#",
    "@": ".###. #...# ....# .##.# #.#.# #.#.# .###.",
    "!": "..#.. ..#.. ..#.. ..#.. ..#.. ..... ..#..",
    "?": ".###. #...# ....# ...#. ..#.. ..... ..#..",
    "'": "..#.. ..#.. .#... ..... ..... ..... .....",
    '"': ".#.#. .#.#. ..... ..... ..... ..... .....",
    "`": ".#... ..#.. ...#. ..... ..... ..... .....",
    "^": "..#.. .#.#. #...# ..... ..... ..... .....",
    "~": "..... ..... .#... #.#.# ...#. ..... .....",
}
GLYPH_WIDTH = 5
ADVANCE = 6
LINE = 12
TEXT_SCALE = 2

MARGIN = 16
BAR_GAP = 32
BAR_WIDTH = 28
TICKS = 5
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (70, 70, 70)


def write_png(path, width, height, pixels):
    """Write an RGB picture with no library."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the scale's top."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 140)), (0.35, (20, 170, 90)), (0.7, (240, 210, 30)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text_width(text, scale=TEXT_SCALE):
    return (len(text) * ADVANCE - 1) * scale if text else 0


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(WHITE) * width) for _ in range(height)]

    def box(self, x, y, width, height, rgb):
        if width <= 0 or height <= 0:
            return
        run = bytes(rgb) * width
        for row in self.rows[y:y + height]:
            row[3 * x:3 * (x + width)] = run

    def paste(self, x, y, pixels):
        for offset, line in enumerate(pixels):
            self.rows[y + offset][3 * x:3 * x + len(line)] = bytes(line)

    def outline(self, x, y, width, height, rgb):
        self.box(x - 1, y - 1, width + 2, 1, rgb)
        self.box(x - 1, y + height, width + 2, 1, rgb)
        self.box(x - 1, y - 1, 1, height + 2, rgb)
        self.box(x + width, y - 1, 1, height + 2, rgb)

    def text(self, x, y, text, rgb, scale=TEXT_SCALE):
        """Draw text with its cap line at y."""
        for index, char in enumerate(text):
            if char not in GLYPHS:
                sys.exit(f"ir_picture: no glyph for {char!r} in {text!r}")
            left = x + index * ADVANCE * scale
            for row, bits in enumerate(GLYPHS[char].split()):
                if len(bits) != GLYPH_WIDTH:
                    sys.exit(f"ir_picture: glyph {char!r} has a row of {len(bits)} columns")
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.box(left + column * scale, y + row * scale, scale, scale, rgb)


def framed(path, pixels, width, height, full_scale_v, supply_v, title, notes=()):
    """Write a map with its title above, its colour scale to the right and notes below."""
    line_px = LINE * TEXT_SCALE
    steps = [full_scale_v * step / TICKS for step in range(TICKS + 1)]
    millivolts = [f"{1000 * volts:.1f}" for volts in steps]
    percents = [f"{100 * volts / supply_v:.2f}" for volts in steps]
    digits = max(len(text) for text in millivolts + percents)
    labels = [f"{mv:>{digits}} mV  {pct:>{digits}}%" for mv, pct in zip(millivolts, percents)]
    scale_heading = f"Drop, % of {supply_v:g} V"
    scale_width = max(BAR_WIDTH + 14 + max(text_width(label) for label in labels), text_width(scale_heading))
    inner = max(width + BAR_GAP + scale_width, *(text_width(line) for line in list(title) + list(notes)))
    map_top = MARGIN + line_px * len(title) + line_px
    map_height = max(height, 8 * line_px)
    canvas = Canvas(MARGIN + inner + MARGIN, map_top + map_height + line_px // 2 + line_px * len(notes) + MARGIN)

    # Write the title, the first line in black
    for index, line in enumerate(title):
        canvas.text(MARGIN, MARGIN + index * line_px, line, BLACK if index == 0 else GREY)

    # Place the map
    canvas.paste(MARGIN, map_top, pixels)
    canvas.outline(MARGIN, map_top, width, height, BLACK)

    # Draw the colour bar, zero at the bottom, and its ticks
    bar_x = MARGIN + width + BAR_GAP
    bar_top = map_top + line_px + line_px // 2
    bar_height = max(height - line_px - line_px // 2, 4 * line_px)
    canvas.text(bar_x, map_top, scale_heading, BLACK)
    for offset in range(bar_height):
        canvas.box(bar_x, bar_top + offset, BAR_WIDTH, 1, colour(1.0 - offset / (bar_height - 1)))
    canvas.outline(bar_x, bar_top, BAR_WIDTH, bar_height, BLACK)
    glyph_height = 7 * TEXT_SCALE
    for step, label in enumerate(labels):
        y = bar_top + round((bar_height - 1) * (1.0 - step / TICKS))
        canvas.box(bar_x + BAR_WIDTH, y, 6, 1, BLACK)
        canvas.text(bar_x + BAR_WIDTH + 14, y - glyph_height // 2, label, BLACK)

    # Write the notes under the map
    notes_top = map_top + map_height + line_px // 2 + (LINE - 7) * TEXT_SCALE // 2
    for index, line in enumerate(notes):
        canvas.text(MARGIN, notes_top + index * line_px, line, GREY)
    write_png(path, canvas.width, canvas.height, canvas.rows)
