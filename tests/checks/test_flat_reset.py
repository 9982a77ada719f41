# ============================================================================
# test_flat_reset.py : reset release items of the flat timing check
# ============================================================================

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "checks"))

import common  # noqa: E402
import flat_timing  # noqa: E402

SLOW, FAST = common.CORNERS


def judge(tmp_path, monkeypatch, corner, rows, ports):
    monkeypatch.setattr(common, "OUT", str(tmp_path))
    out_dir = tmp_path / "flat_timing" / "func" / corner
    out_dir.mkdir(parents=True)
    (out_dir / "reset.tsv").write_text("".join(f"{kind}\t{value}\n" for kind, value in rows))
    tally = common.Tally("flat_timing")
    flat_timing.reset_release(tally, "func", corner, ports)
    return tally


def partition_ports(setup):
    return {(instance, "rst_n"): ("input", setup, 0.5) for instance in common.PARTITIONS}


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_release_with_margin_passes(tmp_path, monkeypatch):
    tally = judge(tmp_path, monkeypatch, SLOW, [("recovery", "5.9"), ("removal", "0.7")], partition_ports(6.1))
    assert (tally.passed, tally.failed) == (6, 0)


def test_recovery_under_floor_fails(tmp_path, monkeypatch):
    tally = judge(tmp_path, monkeypatch, SLOW, [("recovery", "1.856"), ("removal", "0.7")], partition_ports(6.1))
    assert tally.failed == 1


def test_partition_under_floor_fails(tmp_path, monkeypatch):
    ports = partition_ports(6.1)
    ports[("u_ant2", "rst_n")] = ("input", 1.9, 0.5)
    tally = judge(tmp_path, monkeypatch, SLOW, [("recovery", "5.9"), ("removal", "0.7")], ports)
    assert tally.failed == 1


def test_removal_miss_fails_at_fast(tmp_path, monkeypatch):
    tally = judge(tmp_path, monkeypatch, FAST, [("recovery", "7.7"), ("removal", "-0.01")], {})
    assert (tally.passed, tally.failed) == (1, 1)


def test_missing_release_fails(tmp_path, monkeypatch):
    tally = judge(tmp_path, monkeypatch, SLOW, [("removal", "0.7")], partition_ports(6.1))
    assert tally.failed == 1
