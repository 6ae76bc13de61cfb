import math
import random

from model.cordic import cordic_vec

PI = 1 << 21


def angle_error(x, y):
    phi = cordic_vec(x, y)
    exact = math.atan2(y, x) * PI / math.pi
    # phi is not wrapped, so compare on the circle
    return (phi - exact + PI) % (2 * PI) - PI


def error_bound(x, y):
    # asr truncation of x and y limits the resolution to about 1/|v| rad per step
    return 4 + 4.0e6 / math.hypot(x, y)


def test_zero_input():
    assert cordic_vec(0, 0) == 0


def test_axes():
    for x, y, expected in [(100000, 0, 0), (0, 100000, PI // 2), (-100000, 0, PI), (0, -100000, -PI // 2)]:
        assert abs(cordic_vec(x, y) - expected) <= error_bound(x, y)


def test_negative_x_start():
    # x < 0 starts from +pi when y >= 0 and from -pi when y < 0
    assert cordic_vec(-100000, 0) > PI - 60
    assert cordic_vec(-100000, 1) > PI - 60
    assert cordic_vec(-100000, -1) < -PI + 60
    assert cordic_vec(-100000, -100000) < -PI // 2


def test_random_accuracy():
    rng = random.Random(11)
    for _ in range(20000):
        bits = rng.randint(4, 18)
        a = rng.uniform(-math.pi, math.pi)
        r = rng.uniform(1 << (bits - 1), (1 << bits) - 1)
        x = int(round(r * math.cos(a)))
        y = int(round(r * math.sin(a)))
        if x == 0 and y == 0:
            continue
        assert abs(angle_error(x, y)) <= error_bound(x, y), (x, y)


def test_output_range():
    rng = random.Random(3)
    limit = (1 << 18) - 1
    for _ in range(5000):
        x = rng.randint(-limit, limit)
        y = rng.randint(-limit, limit)
        assert abs(cordic_vec(x, y)) <= PI + 1200
