"""Constant tables shared by the reference model and the ROM generator."""
import math

Q14 = 16384


def round_half_up(x):
    return int(math.floor(x + 0.5))


def zc_quarter_table():
    return [round_half_up(Q14 * math.cos(math.pi / 2 * i / 839)) for i in range(840)]


def twiddle(m):
    angle = 2 * math.pi * m / 1024
    return round_half_up(Q14 * math.cos(angle)), round_half_up(Q14 * math.sin(angle))
