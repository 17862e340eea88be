#!/usr/bin/env python3
# Placement map of the datapath groups: each group's members in a colour, other cells grey
#
# Usage: group_map.py PLACED.def FLOORPLAN_DIR OUT.png (FLOORPLAN_DIR holds the *.members
# lists that flow/floorplan.tcl writes)

import glob
import os
import re
import struct
import sys
import zlib

COLOURS = [(230, 60, 60), (60, 200, 60), (70, 110, 255), (240, 200, 40), (220, 70, 220), (40, 210, 210)]
BACKGROUND = (20, 20, 20)
OTHER = (110, 110, 110)
WIDTH = 900


def read_members(folder):
    owner = {}
    lists = sorted(glob.glob(os.path.join(folder, '*.members')))
    for index, path in enumerate(lists):
        with open(path) as handle:
            for line in handle:
                owner[line.strip()] = index
    return owner, [os.path.basename(path)[:-len('.members')] for path in lists]


def read_cells(path):
    units, die, cells, inside = 1000, None, [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE'):
                units = int(line.split()[3])
            found = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
            if found:
                die = [int(value) for value in found.groups()]
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                found = re.match(r'\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    name, master, x, y = found.groups()
                    cells.append((name.replace('\\', ''), master, int(x), int(y)))
    if die is None:
        sys.exit(f'{path}: no DIEAREA')
    return die, cells


def write_png(path, pixels):
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    height, width = len(pixels), len(pixels[0])
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 6)))
        handle.write(chunk(b'IEND', b''))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__ or 'usage: group_map.py PLACED.def FLOORPLAN_DIR OUT.png')
    def_path, folder, out = sys.argv[1:]
    owner, names = read_members(folder)
    if not names:
        sys.exit(f'{folder}: no member lists')
    die, cells = read_cells(def_path)
    scale = WIDTH / die[2]
    height = int(die[3] * scale) + 1
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]
    for name, master, x, y in cells:
        if master.startswith('RM_') or 'fill' in master:
            continue
        column = min(WIDTH - 1, int(x * scale))
        row = height - 1 - min(height - 1, int(y * scale))
        if name in owner:
            pixels[row][column] = COLOURS[owner[name] % len(COLOURS)]
        elif pixels[row][column] == BACKGROUND:
            pixels[row][column] = OTHER
    write_png(out, pixels)
    for index, name in enumerate(names):
        print(f'{name}: rgb{COLOURS[index % len(COLOURS)]}')


if __name__ == '__main__':
    main()
