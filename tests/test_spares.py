import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

import spares  # noqa: E402


@pytest.fixture
def listing(tmp_path, monkeypatch):
    """Points $SPARES_USED at a list with the given text, read afresh."""
    def write(text):
        path = tmp_path / "spares_used.txt"
        path.write_text(text)
        monkeypatch.setenv(spares.USED_VARIABLE, str(path))
        monkeypatch.setattr(spares, "_used", None)
        return path
    return write


def test_without_list_every_prefixed_name_is_spare(monkeypatch):
    monkeypatch.setenv(spares.USED_VARIABLE, "")
    monkeypatch.setattr(spares, "_used", None)
    assert spares.is_spare("spare_west_0_SDFHx1_0")
    assert not spares.is_spare("u_merge.g_input[0].spare_data[0]$_DFF_P_")


def test_listed_spare_is_functional(listing):
    listing("# release 1.4\n\nspare_west_0_SDFHx1_0\n  spare_west_0_BUFx4_0  \n")
    assert not spares.is_spare("spare_west_0_SDFHx1_0")
    assert not spares.is_spare("spare_west_0_BUFx4_0")
    assert spares.is_spare("spare_west_1_SDFHx1_0")
    assert spares.used_note(["spare_west_0_SDFHx1_0", "u_csr.window[13]"]) == \
        ", 1 of 2 listed spares taken as functional cells"


def test_escaped_name_is_read_plain(listing):
    listing("spare\\_west_0_AO21x1_2\n")
    assert spares.used() == {"spare_west_0_AO21x1_2"}


def test_line_of_two_names_fails(listing):
    listing("spare_west_0_SDFHx1_0 spare_west_0_BUFx4_0\n")
    with pytest.raises(ValueError, match="not one instance name"):
        spares.is_spare("spare_west_0_SDFHx1_0")


def test_missing_list_fails_for_any_name(tmp_path, monkeypatch):
    monkeypatch.setenv(spares.USED_VARIABLE, str(tmp_path / "missing.txt"))
    monkeypatch.setattr(spares, "_used", None)
    with pytest.raises(FileNotFoundError):
        spares.is_spare("u_csr.window[13]")
