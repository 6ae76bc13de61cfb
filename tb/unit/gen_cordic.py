import math
import os
import random
import sys

from spec_math import ATAN, Checks, cordic

from model.cordic import cordic_vec

SEED = 5
LIMIT = 1 << 19


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_cordic")
    os.makedirs(folder, exist_ok=True)

    checks.check(ATAN[:4] == [524288, 309505, 163534, 83012] and ATAN[-4:] == [10, 5, 3, 1],
                 "angle table differs from the listed a_i")
    with open("rtl/gen/cordic_atan.vh") as f:
        listed = [int(line.split("'d")[1].rstrip(";\n")) for line in f if "CORDIC_ATAN_" in line]
    checks.check(listed == ATAN, "rtl/gen/cordic_atan.vh differs from round(atan(2^-i) 2^21 / pi)")

    # axes, zero, extremes and short vectors near the negative real axis
    vectors = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (-1, 1), (-3, 1), (-2, -1),
               (LIMIT - 1, 0), (-LIMIT, 0), (0, LIMIT - 1), (0, -LIMIT), (-LIMIT, -LIMIT),
               (LIMIT - 1, LIMIT - 1), (-LIMIT, LIMIT - 1), (LIMIT - 1, -LIMIT),
               ((1 << 18) - 1, -(1 << 18) + 1), (-(1 << 18) + 1, 1), (-(1 << 18) + 1, -1)]
    for _ in range(600):
        bits = rng.choice([4, 10, 17, 18, 20])
        span = 1 << (bits - 1)
        vectors.append((rng.randrange(-span, span), rng.randrange(-span, span)))
    for _ in range(200):
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((int(131071 * math.cos(angle)), int(131071 * math.sin(angle))))

    with open(os.path.join(folder, "vectors.txt"), "w") as out:
        for x, y in vectors:
            phi = cordic(x, y)
            checks.check(phi == cordic_vec(x, y), "model.cordic disagrees at (%d, %d)" % (x, y))
            checks.check(-(1 << 23) <= phi < (1 << 23), "phi %d does not fit 24 bits" % phi)
            size = math.hypot(x, y)
            if size >= 1024:
                exact = math.atan2(y, x) * (1 << 21) / math.pi
                error = abs((phi - exact + (1 << 21)) % (1 << 22) - (1 << 21))
                checks.check(error <= 4 + 4e6 / size, "(%d, %d) off atan2 by %.0f counts" % (x, y, error))
            out.write("%05x %05x %06x\n" % (x & 0xFFFFF, y & 0xFFFFF, phi & 0xFFFFFF))
    print("cordic vectors: %d" % len(vectors))
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
