# -----------------------------------------------------------------------------
# test_isolation.py  Sidelobe isolation between occupied windows
# -----------------------------------------------------------------------------

from model import accuracy
from model.kernel import TAPER


def _worst_rise(taper, widths):
    figures = [accuracy.isolation(width, taper) for width in widths]
    return max(f[2] for f in figures if f is not None)


def test_taper_keeps_the_neighbour_floor():
    assert _worst_rise(TAPER, range(1, 1025)) <= accuracy.RISE_LIMIT_DB


def test_untapered_pilot_breaks_the_limit():
    assert _worst_rise(None, (72, 256, 1024)) > accuracy.RISE_LIMIT_DB


def test_one_user_per_symbol_has_no_neighbour():
    assert accuracy.isolation(4) is None and accuracy.isolation(5) is not None
