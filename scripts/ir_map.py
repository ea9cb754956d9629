#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = {'x': ('x location', 'x', 'x_um'), 'y': ('y location', 'y', 'y_um'), 'voltage': ('voltage', 'v')}
MAP_PX = 480
BAR_PX = 18
MARGIN_PX = 10
LABEL_PX = 90
TITLE_PX = 24
BACKGROUND = (235, 235, 235)
INK = (20, 20, 20)

# viridis, sampled
SCALE = np.array([(68, 1, 84), (72, 40, 120), (62, 74, 137), (49, 104, 142), (38, 130, 142),
                  (31, 158, 137), (53, 183, 121), (109, 205, 89), (180, 222, 44), (253, 231, 37)], float)

# 3 by 5 glyphs, rows from the top
GLYPHS = {
    '0': '111101101101111', '1': '010110010010111', '2': '111001111100111', '3': '111001111001111',
    '4': '101101111001001', '5': '111100111001111', '6': '111100111101111', '7': '111001010010010',
    '8': '111101111101111', '9': '111101111001111', '.': '000000000000010', '-': '000000111000000',
    ' ': '000000000000000', '%': '101001010100101', '_': '000000000000111', ',': '000000000010100',
    'A': '010101111101101', 'B': '110101110101110', 'C': '011100100100011', 'D': '110101101101110',
    'E': '111100110100111', 'F': '111100110100100', 'G': '011100101101011', 'H': '101101111101101',
    'I': '111010010010111', 'J': '001001001101010', 'K': '101101110101101', 'L': '100100100100111', 'M': '101111111101101',
    'N': '110101101101101', 'O': '010101101101010', 'P': '110101110100100', 'Q': '010101101111011', 'R': '110101110101101',
    'S': '011100010001110', 'T': '111010010010010', 'U': '101101101101111', 'V': '101101101101010',
    'W': '101101111111101', 'X': '101101010101101', 'Y': '101101010010010', 'Z': '111001010100111',
    'm': '000000111111101',
}


class MapError(Exception):
    pass


def read_nodes(path, layer):
    try:
        with open(path, newline='') as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header:
                raise MapError(f'{path} is empty')
            names = [name.strip().lower() for name in header]
            index = {}
            for key, choices in COLUMNS.items():
                found = [names.index(choice) for choice in choices if choice in names]
                if not found:
                    raise MapError(f'{path} has no {key} column in its header {header}')
                index[key] = found[0]
            layer_index = names.index('layer') if 'layer' in names else None
            if layer and layer_index is None:
                raise MapError(f'{path} has no layer column')

            rows = []
            for number, row in enumerate(reader, start=2):
                if not row:
                    continue
                if len(row) != len(header):
                    raise MapError(f'{path} line {number} has {len(row)} fields, the header {len(header)}')
                if layer and row[layer_index].strip() != layer:
                    continue
                try:
                    rows.append([float(row[index['x']]), float(row[index['y']]), float(row[index['voltage']])])
                except ValueError:
                    raise MapError(f'{path} line {number} is not numeric: {row}')
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise MapError(f'cannot read {path}: {error}')
    if not rows:
        raise MapError(f'{path} has no nodes' + (f' on {layer}' if layer else ''))
    return np.array(rows)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE) - 1)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[high] * weight).astype(np.uint8)


def draw_text(image, text, left, top, scale=2):
    for character in text:
        glyph = GLYPHS.get(character) or GLYPHS.get(character.upper(), GLYPHS[' '])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == '1':
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = INK
        left += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                           + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def draw(nodes, net, reference, supply, cells, caption=''):
    x, y, voltage = nodes[:, 0], nodes[:, 1], nodes[:, 2]
    drop = np.abs(reference - voltage) * 1000.0
    width_um = max(x.max() - x.min(), 1e-3)
    height_um = max(y.max() - y.min(), 1e-3)

    # worst drop in each bin, on bins of equal size in x and y
    pitch = max(width_um, height_um) / cells
    columns = max(1, int(np.ceil(width_um / pitch)))
    rows = max(1, int(np.ceil(height_um / pitch)))
    column = np.minimum(((x - x.min()) / pitch).astype(int), columns - 1)
    row = np.minimum(((y - y.min()) / pitch).astype(int), rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drop)
    worst[np.isinf(worst)] = np.nan

    top_mv = drop.max()
    span = top_mv if top_mv > 0 else 1.0
    bin_px = max(1, MAP_PX // max(rows, columns))
    map_width, map_height = columns * bin_px, rows * bin_px
    width = MARGIN_PX + map_width + MARGIN_PX + BAR_PX + LABEL_PX
    title_px = TITLE_PX + (14 if caption else 0)
    height = title_px + max(map_height, 120) + MARGIN_PX
    width = max(width, MARGIN_PX + 8 * max(len(caption), 30) + MARGIN_PX)

    image = np.zeros((height, width, 3), np.uint8)
    image[:] = BACKGROUND
    tiles = colour(np.nan_to_num(worst / span))
    tiles[np.isnan(worst)] = BACKGROUND
    # row 0 of the bins is the die's bottom edge
    tiles = np.repeat(np.repeat(tiles[::-1], bin_px, axis=0), bin_px, axis=1)
    image[title_px:title_px + map_height, MARGIN_PX:MARGIN_PX + map_width] = tiles

    # colour scale
    bar_left = MARGIN_PX + map_width + MARGIN_PX
    bar = colour(np.linspace(1.0, 0.0, map_height))[:, None, :]
    image[title_px:title_px + map_height, bar_left:bar_left + BAR_PX] = bar
    for fraction in (1.0, 0.5, 0.0):
        top = title_px + int((1.0 - fraction) * (map_height - 10))
        draw_text(image, f'{fraction * top_mv:.2f}', bar_left + BAR_PX + 6, top)
    draw_text(image, 'mV', bar_left + BAR_PX + 6, title_px + map_height // 2 + 14)

    percent = 100.0 * top_mv / 1000.0 / supply if supply else None
    title = f'{net} WORST {top_mv:.2f} mV' + (f' {percent:.2f}%' if percent is not None else '')
    draw_text(image, title, MARGIN_PX, 6)
    if caption:
        draw_text(image, caption, MARGIN_PX, 20)
    return image, top_mv, percent


def main():
    parser = argparse.ArgumentParser(description='map of the static drop on one supply net')
    parser.add_argument('csv', help="sign-off's ir/NET.voltage.csv")
    parser.add_argument('png')
    parser.add_argument('--supply', type=float,
                        help='nominal supply in V; default for a power net: its highest node voltage')
    parser.add_argument('--layer', help='only nodes on this layer')
    parser.add_argument('--bins', type=int, default=120, help='bins along the longer side')
    parser.add_argument('--rail', help='name in the title, default the net')
    parser.add_argument('--caption', default='', help='second title line: load and run')
    args = parser.parse_args()

    net = Path(args.csv).name.split('.')[0]
    try:
        nodes = read_nodes(args.csv, args.layer)
        # a ground net drops from 0 V, a power net from its supply
        ground = net.upper().startswith(('VSS', 'GND'))
        supply = args.supply
        if supply is None and not ground:
            supply = float(nodes[:, 2].max())
        reference = 0.0 if ground else supply
        image, top_mv, percent = draw(nodes, args.rail or net, reference, supply, args.bins, args.caption)
        write_png(args.png, image)
    except (OSError, MapError) as error:
        print(f'error: {error}')
        print('ir_map: FAIL')
        return 1
    share = f', {percent:.2f}% of {supply:.3f} V' if percent is not None else ''
    print(f'{net}: {len(nodes)} nodes, worst drop {top_mv:.2f} mV{share}, map {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
