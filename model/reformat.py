from .common import clamp

RGB, YCC709, YCC601 = 0, 1, 2
SUB422 = 4

COEFFICIENTS = {
    YCC709: ((2983, 10034, 1013), (-1644, -5531, 7175), (7175, -6517, -658)),
    YCC601: ((4195, 8236, 1599), (-2421, -4754, 7175), (7175, -6008, -1167)),
}

FORMAT_NAMES = {
    RGB: "rgb",
    YCC709: "ycc709",
    YCC601: "ycc601",
    YCC709 | SUB422: "ycc709_422",
    YCC601 | SUB422: "ycc601_422",
}


def ycocg_to_rgb10(pixel, bpc):
    y, co, cg = pixel
    co -= 1 << bpc
    cg -= 1 << bpc
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    top = (1 << bpc) - 1
    shift = 10 - bpc
    return tuple(clamp(value, 0, top) << shift for value in (red, green, blue))


def rgb10_to_ycbcr(rgb, standard):
    rows = COEFFICIENTS[standard]
    offsets = (64, 512, 512)
    result = []
    for row, offset in zip(rows, offsets):
        total = row[0] * rgb[0] + row[1] * rgb[1] + row[2] * rgb[2]
        result.append(clamp(offset + ((total + 8192) >> 14), 0, 1023))
    return tuple(result)      # Y, Cb, Cr


def line_fields(line, bpc, out_format):
    """Per pixel (upper, middle, lower) 10-bit fields of the output word."""
    color = out_format & 3
    if color == 3:
        color = RGB
    rgb = [ycocg_to_rgb10(pixel, bpc) for pixel in line]
    if color == RGB:
        return rgb
    ycc = [rgb10_to_ycbcr(value, color) for value in rgb]
    if not out_format & SUB422:
        return [(cr, y, cb) for y, cb, cr in ycc]
    fields = []
    for pair in range(0, len(ycc), 2):
        first, second = ycc[pair], ycc[pair + 1]
        cb = (first[1] + second[1] + 1) >> 1
        cr = (first[2] + second[2] + 1) >> 1
        fields.append((0, first[0], cb))
        fields.append((0, second[0], cr))
    return fields


def output_words(line, bpc, out_format):
    """pix_data words (120 bits, four pixels, pixel 0 at [29:0]) of one picture line."""
    fields = line_fields(line, bpc, out_format)
    words = []
    for start in range(0, len(fields), 4):
        word = 0
        for index in range(4):
            upper, middle, lower = fields[start + index]
            word |= ((upper << 20) | (middle << 10) | lower) << (30 * index)
        words.append(word)
    return words


def reformat_picture(pixels, bpc, out_format):
    return [output_words(line, bpc, out_format) for line in pixels]
