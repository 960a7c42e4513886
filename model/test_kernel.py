# ============================================================================
# test_kernel.py    Softened-term coefficient and accuracy tests
# ============================================================================

import pathlib
import re

import numpy as np
import pytest

import kernel_coefficients as fit
import srf_model as model


def test_coefficients_and_intermediates_fit_28_bits():
    limit = 1 << 27
    for coefficients in model.SOFT_COEF:
        _, low, high = fit.horner(coefficients, track=True)
        assert -limit <= low and high < limit
        assert all(-limit <= value < limit for value in coefficients)


@pytest.mark.parametrize("parity", [0, 1])
def test_softened_term_sweep_below_one_ulp(parity):
    # Every mantissa at both exponent parities (design review R7)
    ulps = fit.worst_kernel_ulps(parity, model.SOFT_COEF[parity])
    assert ulps < 1.0


def test_sweep_rejects_a_damaged_coefficient():
    damaged = list(model.SOFT_COEF[1])
    damaged[7] += 2000
    assert fit.worst_kernel_ulps(1, damaged) >= 1.0


def test_summary_lists_the_package_coefficients():
    text = pathlib.Path(fit.TEXT_PATH).read_text()
    rows = re.findall(r"^\s+(\d)\s+(-?\d+)\s+(-?\d+)$", text, re.MULTILINE)
    assert len(rows) == 8
    for index, first, second in rows:
        assert int(first) == model.SOFT_COEF[0][int(index)]
        assert int(second) == model.SOFT_COEF[1][int(index)]


def test_kernel_against_power_over_every_exponent():
    # Softened term alone, with the t truncation of large s included
    config = model.Config(rc2=(1 << 40) - 1, pexp=63)
    rng = np.random.default_rng(7)
    worst = 0.0
    for exponent in range(0, 41):
        for _ in range(200):
            s = (1 << exponent) + int(rng.integers(0, 1 << exponent)) if exponent else 1
            value = model.kernel(0, s, config)
            exact = s ** -1.5
            ulp = 2.0 ** (np.floor(np.log2(exact)) - 14)
            worst = max(worst, abs(value.value() - exact) / ulp)
    assert worst < 1.0
