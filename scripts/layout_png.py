#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from ir_map import GLYPHS, draw_text, write_png

MARGIN_PX = 10
TITLE_PX = 26
BACKGROUND = np.array((18, 20, 26), float)
CELLS = np.array((80, 200, 170), float)
MACRO_FILL = (120, 84, 28)
MACRO_EDGE = (250, 190, 80)
PARTITION_FILL = (44, 56, 120)
PARTITION_EDGE = (150, 170, 255)
DIE_EDGE = (200, 200, 200)
TEXT = (235, 235, 235)


class PictureError(Exception):
    pass


def read_dump(path):
    design, die, blocks, cells = None, None, [], []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                fields = line.split()
                try:
                    if fields[0] == 'design' and len(fields) == 2:
                        design = fields[1]
                    elif fields[0] == 'die':
                        die = np.array(fields[1:], float).reshape(-1, 2)
                    elif fields[0] in ('block', 'cell') and len(fields) == 7:
                        box = [float(value) for value in fields[3:]]
                        if fields[0] == 'block':
                            blocks.append((fields[1], fields[2], box))
                        else:
                            cells.append(box)
                    else:
                        raise ValueError
                except (IndexError, ValueError):
                    raise PictureError(f'{path} line {number} is not understood: {line.strip()}')
    except (OSError, UnicodeDecodeError) as error:
        raise PictureError(f'cannot read {path}: {error}')
    if design is None or die is None or len(die) < 4:
        raise PictureError(f'{path} has no design name or die outline')
    if not cells:
        raise PictureError(f'{path} has no standard cells')
    return design, die, blocks, np.array(cells)


def coverage(low, high, pixels):
    # share of each pixel column (or row) covered by the span low..high
    edges = np.arange(pixels + 1)
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0.0, 1.0)


def cell_density(cells, width, height):
    density = np.zeros((height, width))
    for x0, y0, x1, y1 in cells:
        left, right = int(x0), min(int(np.ceil(x1)), width)
        bottom, top = int(y0), min(int(np.ceil(y1)), height)
        across = coverage(x0 - left, x1 - left, right - left)
        up = coverage(y0 - bottom, y1 - bottom, top - bottom)
        density[bottom:top, left:right] += np.outer(up, across)

    # 3 by 3 mean, because single rows of 0.27 um otherwise show as stripes
    padded = np.pad(np.clip(density, 0.0, 1.0), 1, mode='edge')
    return sum(padded[i:i + height, j:j + width] for i in range(3) for j in range(3)) / 9.0


def outline(image, left, top, right, bottom, colour):
    image[top:bottom, left] = colour
    image[top:bottom, right - 1] = colour
    image[top, left:right] = colour
    image[bottom - 1, left:right] = colour


def write_label(image, text, centre_x, centre_y, width, colour):
    scale = 3 if len(text) * 12 < width - 8 else 2 if len(text) * 8 < width - 4 else 1
    left = centre_x - (len(text) * 4 * scale - scale) // 2
    top = centre_y - 5 * scale // 2
    # ir_map draws in one fixed ink, so the glyphs are drawn on a blank canvas and recoloured
    canvas = np.zeros_like(image)
    draw_text(canvas, text, left, top, scale)
    image[canvas.any(axis=2)] = colour


def draw(design, die, blocks, cells, partitions, run, width_px):
    die_left, die_bottom = die.min(axis=0)
    die_right, die_top = die.max(axis=0)
    pitch = (die_right - die_left) / (width_px - 2 * MARGIN_PX)
    map_width = width_px - 2 * MARGIN_PX
    map_height = int(np.ceil((die_top - die_bottom) / pitch))

    def pixels(box):
        x0, y0, x1, y1 = box
        left = MARGIN_PX + int(round((x0 - die_left) / pitch))
        right = MARGIN_PX + int(round((x1 - die_left) / pitch))
        top = TITLE_PX + map_height - int(round((y1 - die_bottom) / pitch))
        bottom = TITLE_PX + map_height - int(round((y0 - die_bottom) / pitch))
        return left, top, max(right, left + 2), max(bottom, top + 2)

    image = np.empty((TITLE_PX + map_height + MARGIN_PX, width_px, 3), np.uint8)
    image[:] = BACKGROUND

    # standard cell density
    scaled = (cells - [die_left, die_bottom, die_left, die_bottom]) / pitch
    share = cell_density(scaled, map_width, map_height)[::-1, :, None]
    shade = BACKGROUND + (CELLS - BACKGROUND) * share ** 0.7
    image[TITLE_PX:TITLE_PX + map_height, MARGIN_PX:MARGIN_PX + map_width] = shade.astype(np.uint8)

    # partitions and macros
    for master, name, box in sorted(blocks, key=lambda block: block[0] not in partitions):
        left, top, right, bottom = pixels(box)
        partition = master in partitions
        image[top:bottom, left:right] = PARTITION_FILL if partition else MACRO_FILL
        outline(image, left, top, right, bottom, PARTITION_EDGE if partition else MACRO_EDGE)
        if partition:
            write_label(image, name.upper(), (left + right) // 2, (top + bottom) // 2, right - left, TEXT)

    # die outline
    corners = [pixels((x, y, x, y))[:2] for x, y in die]
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        x0, x1 = sorted((min(x0, MARGIN_PX + map_width - 1), min(x1, MARGIN_PX + map_width - 1)))
        y0, y1 = sorted((min(y0, TITLE_PX + map_height - 1), min(y1, TITLE_PX + map_height - 1)))
        image[y0:y1 + 1, x0:x1 + 1] = DIE_EDGE

    # title and key
    canvas = np.zeros_like(image)
    draw_text(canvas, f'{design} RUN {run}'.upper(), MARGIN_PX, 8)
    key = [('CELLS', CELLS.astype(int), CELLS.astype(int))]
    if any(master not in partitions for master, _, _ in blocks):
        key.append(('MACRO', MACRO_FILL, MACRO_EDGE))
    if any(master in partitions for master, _, _ in blocks):
        key.append(('PARTITION', PARTITION_FILL, PARTITION_EDGE))
    left = width_px - MARGIN_PX - sum(8 * len(label) + 20 for label, _, _ in key)
    for label, fill, edge in key:
        image[7:17, left:left + 10] = fill
        outline(image, left, 7, left + 10, 17, edge)
        draw_text(canvas, label, left + 14, 8)
        left += 8 * len(label) + 20
    image[canvas.any(axis=2)] = TEXT
    return image


def main():
    parser = argparse.ArgumentParser(description='layout picture from a layout_dump.tcl listing')
    parser.add_argument('dump')
    parser.add_argument('png')
    parser.add_argument('--run', required=True, help='run name for the title')
    parser.add_argument('--partition', action='append', default=[], help='master drawn as a partition')
    parser.add_argument('--width', type=int, default=640)
    args = parser.parse_args()

    try:
        if not args.run.strip():
            raise PictureError('no run name given')
        unknown = set(args.run.upper()) - set(GLYPHS)
        if unknown:
            raise PictureError(f'run name {args.run} has characters the font lacks: {"".join(sorted(unknown))}')
        design, die, blocks, cells = read_dump(args.dump)
        write_png(args.png, draw(design, die, blocks, cells, set(args.partition), args.run, args.width))
    except (OSError, PictureError) as error:
        print(f'error: {error}')
        print('layout_png: FAIL')
        return 1
    partitions = sum(master in args.partition for master, _, _ in blocks)
    print(f'{design}: {len(cells)} cells, {len(blocks) - partitions} macros, '
          f'{partitions} partitions, picture {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
