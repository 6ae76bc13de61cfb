from model.fixed import asr
from model.gen_tables import atan_table

ATAN = atan_table()
PI = 1 << 21


def cordic_vec(x, y):
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0

    if x < 0:
        z = PI if y >= 0 else -PI
        x, y = -x, -y
    else:
        z = 0

    for i, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + asr(y, i), y - asr(x, i), z + angle
        else:
            x, y, z = x - asr(y, i), y + asr(x, i), z - angle
    return z
