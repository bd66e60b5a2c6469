# Layout picture from a picture.tcl dump
import struct
import sys
import zlib

COLOURS = [(228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0),
           (166, 86, 40), (247, 129, 191), (0, 170, 170), (200, 200, 0), (0, 0, 140),
           (140, 0, 0), (0, 100, 0), (255, 200, 120), (120, 200, 255), (90, 90, 0)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    dump, png = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    items = [line.split() for line in open(dump)]
    die = next(list(map(float, item[1:5])) for item in items if item[0] == "die")
    scale = size / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))
    print("drawing", dump, "at", round(1 / scale, 2), "um per pixel")

    def fill(box, colour, outline=False):
        x1 = max(0, int((box[0] - die[0]) * scale))
        x2 = min(width - 1, int((box[2] - die[0]) * scale))
        y1 = max(0, int((die[3] - box[3]) * scale))
        y2 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if not outline or y in (y1, y2) or x in (x1, x2):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for item in items:
        kind, box = item[0], list(map(float, item[1:5]))
        if kind == "blockage":
            fill(box, (235, 235, 235))
        elif kind == "macro":
            fill(box, (150, 150, 150))
            fill(box, (60, 60, 60), outline=True)
    names = sorted({item[5] for item in items if item[0] == "cell"} - {"top"})
    modules = {name: COLOURS[index % len(COLOURS)] for index, name in enumerate(names)}
    modules["top"] = (120, 120, 120)
    for item in items:
        if item[0] == "cell":
            fill(list(map(float, item[1:5])), modules[item[5]])
    for item in items:
        if item[0] == "pin":
            box = list(map(float, item[1:5]))
            fill([box[0] - 2 / scale, box[1] - 2 / scale, box[2] + 2 / scale, box[3] + 2 / scale], (200, 0, 0))
        elif item[0] in ("die", "core"):
            fill(list(map(float, item[1:5])), (0, 0, 0), outline=True)
    write_png(png, width, height, pixels)
    for module, colour in sorted(modules.items()):
        print(f"  {module}: rgb{colour}")
    print("wrote", png)


main()
