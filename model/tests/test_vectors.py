import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_committed_tile_vectors_match_the_model(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_tile_vectors.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(path.name for path in tmp_path.glob("tile_*.hex"))
    assert generated
    for name in generated:
        committed = ROOT / "tests" / "cases" / name
        assert committed.exists(), name
        assert committed.read_text() == (tmp_path / name).read_text(), name
