#!/usr/bin/env python3
import sys

import klayout.lay as lay

FACTOR = 2
LEVELS = 16                 # per channel; fewer levels keep the PNG small


def level(total):
    mean = total // (FACTOR * FACTOR)
    if mean <= 8:
        return 0
    return min(255, mean // LEVELS * LEVELS + LEVELS // 2)


source = lay.PixelBuffer.read_png(sys.argv[1])
width, height = source.width() // FACTOR, source.height() // FACTOR
image = lay.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        red = green = blue = 0
        for dy in range(FACTOR):
            for dx in range(FACTOR):
                pixel = source.pixel(x * FACTOR + dx, y * FACTOR + dy)
                red += (pixel >> 16) & 255
                green += (pixel >> 8) & 255
                blue += pixel & 255
        image.set_pixel(x, y, 0xFF000000 | (level(red) << 16) | (level(green) << 8) | level(blue))
image.write_png(sys.argv[2])
