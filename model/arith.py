def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    if a < b:
        a, b = b, a
    return a + (b >> 1)


def msb(value):
    return value.bit_length() - 1
