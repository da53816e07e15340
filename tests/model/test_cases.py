import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")

sys.path.insert(0, ROOT)

from model import gen_cases  # noqa: E402

# unit tests keep their own cases in folders beside these
NAMES = tuple(factory.__name__ + "." for factory in gen_cases.SCENARIOS)


def test_cases_regenerate_identical():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", folder],
                       check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
        generated = sorted(os.listdir(folder))
        committed = sorted(name for name in os.listdir(CASES) if name.startswith(NAMES))
        assert generated == committed, (generated, committed)
        _, mismatch, errors = filecmp.cmpfiles(folder, CASES, generated, shallow=False)
        assert not mismatch and not errors, mismatch + errors


if __name__ == "__main__":
    test_cases_regenerate_identical()
    print("pass test_cases_regenerate_identical")
