# ============================================================================
# test_gds_digest.py : GDS checksums with and without dates
# ============================================================================

import os
import struct
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "lib", "gds_digest.py")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def stream(date=0, boundary_x=0):
    dates = struct.pack(">12h", *([date] * 12))
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 8)),
        record(0x10, 0x03, struct.pack(">10i", boundary_x, 0, 10, 0, 10, 10, 0, 10, boundary_x, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def run(tmp_path, *streams):
    paths = []
    for index, data in enumerate(streams):
        path = tmp_path / f"s{index}.gds"
        path.write_bytes(data)
        paths.append(str(path))
    return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)


def test_equal_streams(tmp_path):
    result = run(tmp_path, stream(), stream())
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "GDS EQUAL"


def test_streams_that_differ_in_their_dates_alone(tmp_path):
    result = run(tmp_path, stream(date=126), stream(date=0))
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "GDS EQUAL BUT FOR DATES"


def test_streams_that_differ_in_a_shape(tmp_path):
    result = run(tmp_path, stream(), stream(boundary_x=2))
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "GDS DIFFERENT"


def test_a_stream_cut_short(tmp_path):
    result = run(tmp_path, stream()[:30])
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL ")


def test_a_stream_against_released_digests(tmp_path):
    (tmp_path / "s0.gds").write_bytes(stream(date=7))
    listing = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "s0.gds")], capture_output=True, text=True)
    plain, dateless = listing.stdout.split()[:2]
    released = tmp_path / "released.digest"
    released.write_text(f"sha256 {plain}\nsha256_dateless {dateless}\n")
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "s0.gds"), "--expect", str(released)],
                            capture_output=True, text=True)
    assert result.stdout.splitlines()[-1] == "GDS EQUAL"
    (tmp_path / "s1.gds").write_bytes(stream(boundary_x=3))
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "s1.gds"), "--expect", str(released)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "GDS DIFFERENT"


def test_plain_equality_refuses_streams_that_differ_in_their_dates(tmp_path):
    result = run(tmp_path, stream(date=0), stream(date=0))
    assert result.returncode == 0
    paths = [str(tmp_path / "s0.gds"), str(tmp_path / "s1.gds")]
    result = subprocess.run([sys.executable, SCRIPT, *paths, "--plain"], capture_output=True, text=True)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "GDS EQUAL"
    (tmp_path / "s1.gds").write_bytes(stream(date=126))
    result = subprocess.run([sys.executable, SCRIPT, *paths, "--plain"], capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "GDS EQUAL BUT FOR DATES"
