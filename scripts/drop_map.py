"""Static IR drop maps over the die, written as PNG with the standard library"""

import math
import os
import struct
import zlib

from own_checks import CheckError

NODE_COLUMNS = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']

PIXEL_UM = 1.0
PANEL_PX = 420
MARGIN = 16
GAP = 24
TEXT_SCALE = 2

BACKGROUND = (36, 36, 40)
EMPTY = (0, 0, 0)
OUTLINE = (150, 150, 150)
TEXT = (235, 235, 235)

# blue for no drop through green and yellow to red for the worst
RAMP = [(0.0, (40, 60, 170)), (0.25, (30, 150, 220)), (0.5, (60, 190, 90)), (0.75, (240, 210, 40)),
        (1.0, (220, 40, 30))]

# 5 x 9 glyphs, one byte a row, the low five bits from left to right
FONT = {
    'A': '0e11111f1111110000', 'B': '1e11111e11111e0000', 'C': '0e11101010110e0000', 'D': '1e11111111111e0000',
    'E': '1f10101e10101f0000', 'F': '1f10101e1010100000', 'G': '0e11101711110f0000', 'H': '1111111f1111110000',
    'I': '0e04040404040e0000', 'J': '0702020202120c0000', 'K': '111214181412110000', 'L': '1010101010101f0000',
    'M': '111b15151111110000', 'N': '111119151311110000', 'O': '0e11111111110e0000', 'P': '1e11111e1010100000',
    'Q': '0e11111115120d0000', 'R': '1e11111e1412110000', 'S': '0f10100e01011e0000', 'T': '1f0404040404040000',
    'U': '1111111111110e0000', 'V': '11111111110a040000', 'W': '1111111515150a0000', 'X': '11110a040a11110000',
    'Y': '11110a040404040000', 'Z': '1f01020408101f0000', 'a': '00000e010f110f0000', 'b': '10101e1111111e0000',
    'c': '00000e1010100e0000', 'd': '01010f1111110f0000', 'e': '00000e111f100e0000', 'f': '0609081c0808080000',
    'g': '00000f11110f010e00', 'h': '10101e111111110000', 'i': '04000c0404040e0000', 'j': '020006020202120c00',
    'k': '101012141814120000', 'l': '0c04040404040e0000', 'm': '00001a151515150000', 'n': '00001e111111110000',
    'o': '00000e1111110e0000', 'p': '00001e11111e101000', 'q': '00000f11110f010100', 'r': '000016191010100000',
    's': '00000f100e011e0000', 't': '08081c080809060000', 'u': '0000111111130d0000', 'v': '00001111110a040000',
    'w': '0000111115150a0000', 'x': '0000110a040a110000', 'y': '00001111110f010e00', 'z': '00001f0204081f0000',
    '0': '0e11131519110e0000', '1': '040c040404040e0000', '2': '0e11010204081f0000', '3': '1f02040201110e0000',
    '4': '02060a121f02020000', '5': '1f101e0101110e0000', '6': '0608101e11110e0000', '7': '1f0102040808080000',
    '8': '0e11110e11110e0000', '9': '0e11110f01020c0000', '.': '00000000000c0c0000', ',': '000000000c0c040800',
    ':': '000c0c000c0c000000', '%': '181902040813030000', '(': '020408080804020000', ')': '080402020204080000',
    '-': '0000001f0000000000', '_': '000000000000001f00', '/': '000102040810000000', '+': '0004041f0404000000',
    '=': '00001f001f00000000', ' ': '000000000000000000',
}
UNKNOWN = '1f' * 7 + '0000'


def read_nodes(path, rail, supply):
    """(x, y, drop) of every node in a voltage file of one rail"""
    if not os.path.isfile(path):
        raise CheckError(f'no node voltage file {path}')
    if os.path.getsize(path) == 0:
        raise CheckError(f'the node voltage file {path} is empty')
    nodes = []
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split(',')
        if header != NODE_COLUMNS:
            raise CheckError(f'{path} starts with the columns {header}, {NODE_COLUMNS} were expected')
        for number, line in enumerate(stream, 2):
            # An escaped instance name can hold a comma, so the fields are split from the right.
            fields = line.rstrip('\n').rsplit(',', len(NODE_COLUMNS) - 1)
            try:
                if len(fields) != len(NODE_COLUMNS):
                    raise ValueError
                x, y, volts = (float(field) for field in fields[3:])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise CheckError(f'{path} line {number} is no node voltage line: "{line.strip()}"')
            nodes.append((x, y, supply - volts if rail == 'VDD' else volts))
    if not nodes:
        raise CheckError(f'{path} holds no node')
    return nodes


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
        if fraction <= end:
            share = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * share) for a, b in zip(low, high))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * width * height)

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x, y, width, height, rgb):
        for row in range(y, y + height):
            for column in range(x, x + width):
                self.dot(column, row, rgb)

    def frame(self, x, y, width, height, rgb):
        self.box(x, y, width, 1, rgb)
        self.box(x, y + height - 1, width, 1, rgb)
        self.box(x, y, 1, height, rgb)
        self.box(x + width - 1, y, 1, height, rgb)

    def text(self, x, y, words, rgb=TEXT):
        for index, char in enumerate(words):
            glyph = bytes.fromhex(FONT.get(char, UNKNOWN))
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (16 >> column):
                        self.box(x + (6 * index + column) * TEXT_SCALE, y + row * TEXT_SCALE, TEXT_SCALE,
                                 TEXT_SCALE, rgb)

    def write(self, path):
        stride = 3 * self.width
        rows = b''.join(b'\0' + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

        with open(path, 'wb') as stream:
            stream.write(b'\x89PNG\r\n\x1a\n')
            stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b'IDAT', zlib.compress(rows, 9)))
            stream.write(chunk(b'IEND', b''))


def text_width(words):
    return 6 * TEXT_SCALE * len(words)


def render(path, caption, die, macros, outline_note, rails, supply, limit_pct):
    """One panel of worst drop per pixel for each rail, side by side on one colour scale

    die and macros are (x0, y0, x1, y1) in microns, rails maps a rail to its nodes."""
    x0, y0, x1, y1 = die
    columns = max(1, round((x1 - x0) / PIXEL_UM))
    rows = max(1, round((y1 - y0) / PIXEL_UM))
    zoom = max(1, PANEL_PX // max(columns, rows))
    panel_width = columns * zoom
    panel_height = rows * zoom
    line = 11 * TEXT_SCALE

    # worst drop per pixel
    grids = {}
    for rail, nodes in rails.items():
        grid = {}
        for x, y, drop in nodes:
            if not (x0 - PIXEL_UM <= x <= x1 + PIXEL_UM and y0 - PIXEL_UM <= y <= y1 + PIXEL_UM):
                raise CheckError(f'the {rail} node at ({x}, {y}) lies outside the die {die}')
            column = min(max(int((x - x0) / PIXEL_UM), 0), columns - 1)
            row = min(max(int((y1 - y) / PIXEL_UM), 0), rows - 1)
            if drop > grid.get((column, row), float('-inf')):
                grid[(column, row)] = drop
        grids[rail] = grid
    worst = {rail: max(drop for _, _, drop in nodes) for rail, nodes in rails.items()}
    scale = max(max(worst.values()), 1e-6)

    # layout
    percent = 100.0 / supply
    notes = [f'worst node drop in each {PIXEL_UM:g} um square, black: no node', outline_note,
             f'colour scale 0 to {1e3 * scale:.2f} mV of the {supply:g} V supply, limit {limit_pct:g}%']
    bar_width = len(rails) * panel_width + (len(rails) - 1) * GAP
    width = 2 * MARGIN + max([bar_width] + [text_width(words) for words in [caption] + notes])
    titles_top = MARGIN + line + MARGIN // 2
    panels_top = titles_top + 2 * line
    bar_top = panels_top + panel_height + MARGIN + line
    notes_top = bar_top + 14 + 4 + line + MARGIN // 2
    height = notes_top + len(notes) * line + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, caption)

    # panels
    for index, rail in enumerate(rails):
        left = MARGIN + index * (panel_width + GAP)
        canvas.text(left, titles_top, rail)
        canvas.text(left, titles_top + line, f'worst {1e3 * worst[rail]:.2f} mV, {percent * worst[rail]:.2f}%')
        canvas.box(left, panels_top, panel_width, panel_height, EMPTY)
        for (column, row), drop in grids[rail].items():
            canvas.box(left + column * zoom, panels_top + row * zoom, zoom, zoom, colour(drop / scale))
        for mx0, my0, mx1, my1 in macros:
            canvas.frame(left + round((mx0 - x0) / PIXEL_UM * zoom), panels_top + round((y1 - my1) / PIXEL_UM * zoom),
                         max(2, round((mx1 - mx0) / PIXEL_UM * zoom)), max(2, round((my1 - my0) / PIXEL_UM * zoom)),
                         OUTLINE)
        canvas.frame(left - 1, panels_top - 1, panel_width + 2, panel_height + 2, OUTLINE)

    # colour scale, with the limit marked when it falls inside
    for column in range(bar_width):
        canvas.box(MARGIN + column, bar_top, 1, 14, colour(column / (bar_width - 1)))
    high = f'{1e3 * scale:.2f} mV, {percent * scale:.2f}%'
    canvas.text(MARGIN, bar_top + 18, '0 mV, 0%')
    canvas.text(MARGIN + bar_width - text_width(high), bar_top + 18, high)
    limit = limit_pct / percent
    if limit <= scale:
        mark = MARGIN + round(limit / scale * (bar_width - 1))
        canvas.box(mark - 1, bar_top - 4, 3, 22, TEXT)
        label = f'limit {limit_pct:g}%'
        canvas.text(min(mark - text_width(label) // 2, MARGIN + bar_width - text_width(label)), bar_top - 4 - line,
                    label)
    for index, words in enumerate(notes):
        canvas.text(MARGIN, notes_top + index * line, words)

    canvas.write(path)
