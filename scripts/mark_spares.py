#!/usr/bin/env python3
# ============================================================================
# mark_spares.py    Spare clusters outlined on a layout picture
# ============================================================================

# The picture is the layout drawn over the die; the boxes file gives the
# die's box in um on its first line, then each cluster's box, which is
# outlined in yellow. PNG is read and written here with zlib
# alone, for 8-bit RGB or RGBA pictures.

import argparse
import struct
import sys
import zlib


class PictureError(ValueError):
    pass


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise PictureError(f"{path} is no PNG")
    position, idat, header = 8, b"", None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if header is None:
        raise PictureError(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise PictureError(f"{path}: depth {depth}, colour type {colour}, interlace {interlace} not read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows, previous, offset = [], bytearray(stride), 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                pa, pb, pc = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                predictor = left if pa <= pb and pa <= pc else up if pb <= pc else corner
                line[i] = (line[i] + predictor) & 255
            elif kind != 0:
                raise PictureError(f"{path}: filter {kind} not read")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2 if channels == 3 else 6, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Outlines spare clusters on a layout picture.")
    parser.add_argument("--png", required=True)
    parser.add_argument("--boxes", required=True, help="lines of: die or cluster, then x0 y0 x1 y1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=10, help="smallest outline in pixels")
    args = parser.parse_args()
    try:
        width, height, channels, rows = read_png(args.png)
        lines = [line.split() for line in open(args.boxes) if line.strip()]
        if not lines or lines[0][0] != "die" or len(lines[0]) != 5:
            raise PictureError(f"{args.boxes} does not start with the die's box")
        x0, y0, x1, y1 = (float(value) for value in lines[0][1:])
        boxes = lines[1:]
        if not boxes:
            raise PictureError(f"{args.boxes} holds no cluster")
        colour = (255, 230, 0, 255)[:channels]
        for name, *corners in boxes:
            bx0, by0, bx1, by1 = (float(value) for value in corners)
            left = int((bx0 - x0) / (x1 - x0) * width)
            right = int((bx1 - x0) / (x1 - x0) * width)
            top = int((y1 - by1) / (y1 - y0) * height)
            bottom = int((y1 - by0) / (y1 - y0) * height)
            grow_x = max(0, (args.size - (right - left)) // 2)
            grow_y = max(0, (args.size - (bottom - top)) // 2)
            left, right, top, bottom = left - grow_x - 2, right + grow_x + 2, top - grow_y - 2, bottom + grow_y + 2
            for y in range(max(0, top), min(height, bottom + 1)):
                for x in range(max(0, left), min(width, right + 1)):
                    if min(x - left, right - x, y - top, bottom - y) < 2:
                        rows[y][x * channels:(x + 1) * channels] = bytes(colour)
        write_png(args.out, width, height, channels, rows)
        print(f"{len(boxes)} clusters outlined on {args.out}")
        return 0
    except (OSError, ValueError, zlib.error, struct.error) as error:
        print(f"FAIL: the picture could not be marked: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
