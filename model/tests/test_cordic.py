import math

import numpy as np
import pytest

import ocsi_model as om

TURN = 2**20


def test_atan_table_and_gain():
    table = [round(math.atan(2.0**-i) * TURN / (2 * math.pi)) for i in range(16)]
    assert om.ATAN == table
    assert table == [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                     652, 326, 163, 81, 41, 20, 10, 5]
    assert round(2**16 / om.cordic_gain()) == om.KINV == 39797


def wrap(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


def check_pass1(pass1, samples=3000):
    """Phase within 2e-4 rad, u within 1e-3 of unit phase, r within 1e-3 relative (|z| >= 2^12)."""
    rng = np.random.default_rng(3)
    for _ in range(samples):
        magnitude = 2.0**rng.uniform(12, 23)
        angle = rng.uniform(-math.pi, math.pi)
        z = (int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle)))
        exact = math.atan2(z[1], z[0])
        result = pass1(z)
        assert abs(wrap(result.phase * 2 * math.pi / TURN - exact)) < 2e-4, z
        u = complex(*result.u) / 2**16
        assert abs(u - complex(math.cos(exact), math.sin(exact))) < 1e-3, z
        assert abs(result.r - math.hypot(*z)) <= 1e-3 * math.hypot(*z) + 1, z


def test_pass1():
    check_pass1(om.pass1)


def test_pass1_check_fails_with_bad_table(monkeypatch):
    table = list(om.ATAN)
    table[4] += 40
    monkeypatch.setattr(om, "ATAN", table)
    with pytest.raises(AssertionError):
        check_pass1(om.pass1, samples=200)


def check_angle_unit(angle_unit, samples=2000):
    """Diagonalizes a 2x2 Hermitian block to 1e-3 of its norm and keeps c^2 + |sigma|^2 near 1."""
    rng = np.random.default_rng(4)
    for _ in range(samples):
        scale = 2.0**rng.uniform(8, 20)
        a, b = (int(x) for x in rng.uniform(0, scale, size=2))
        bound = math.sqrt(a * b)
        z = (int(rng.uniform(-1, 1) * bound * 0.7), int(rng.uniform(-1, 1) * bound * 0.7))
        result = angle_unit(a, b, z)
        c = result.c / 2**16
        sigma = complex(*result.sigma) / 2**16
        assert abs(c * c + abs(sigma)**2 - 1) < 1e-3
        matrix = np.array([[a, complex(*z)], [complex(*z).conjugate(), b]])
        rotation = np.array([[c, -sigma], [sigma.conjugate(), c]])
        rotated = rotation.conj().T @ matrix @ rotation
        norm = np.linalg.norm(matrix)
        assert abs(rotated[0, 1]) < 1e-3 * norm + 4
        assert abs(rotated[0, 0].real - result.d_p) < 1e-3 * norm + 4
        assert abs(rotated[1, 1].real - result.d_q) < 1e-3 * norm + 4


def test_angle_unit():
    check_angle_unit(om.angle_unit)


def test_angle_unit_check_fails_with_bad_gain(monkeypatch):
    monkeypatch.setattr(om, "KINV", 39797 + 200)
    with pytest.raises(AssertionError):
        check_angle_unit(om.angle_unit, samples=200)


def test_rotation_pass():
    for degrees in range(0, 91, 5):
        theta = round(degrees * TURN / 360)
        x, y, _ = om.rotation(om.KINV, 0, theta, "test")
        assert abs(x / 2**16 - math.cos(math.radians(degrees))) < 2e-4
        assert abs(y / 2**16 - math.sin(math.radians(degrees))) < 2e-4


def test_zero_pivot_is_deterministic():
    result = om.pass1((0, 0))
    assert result.phase == sum(om.ATAN)
    assert result.r == 0
