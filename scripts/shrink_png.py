#!/usr/bin/env python3
import struct
import sys
import zlib


def read_png(path):
    data = open(path, 'rb').read()
    position = 8
    chunks = {}
    idat = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IDAT':
            idat += body
        else:
            chunks[kind] = body
        position += 12 + length
    width, height, depth, color = struct.unpack('>IIBB', chunks[b'IHDR'][:10])
    if depth != 8 or color not in (2, 6):
        sys.exit('only 8-bit RGB or RGBA pictures are handled')
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[x] = (line[x] + best) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


width, height, channels, rows = read_png(sys.argv[1])
half = []
for y in range(0, height - 1, 2):
    line = bytearray()
    for x in range(0, width - 1, 2):
        for c in range(3):
            line.append(max(rows[y][x * channels + c], rows[y][(x + 1) * channels + c],
                            rows[y + 1][x * channels + c], rows[y + 1][(x + 1) * channels + c]))
    half.append(line)
write_png(sys.argv[2], width // 2, height // 2, half)
