import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "rebuild_release.sh"

RELEASES = {
    "1.1": ("ce283b3", 10),
    "1.2": ("4f2204f", 20),
    "1.3": ("48cb186", 10),
    "1.4": ("3fdf1c3", 10),
    "1.4.1": ("4885f15", 10),
    "1.5": ("869125b", 10),
}


# Without FLOW_HOME the script stops ahead of any worktree or build, should
# it ever take a wrong argument for a release.
def run(*args):
    env = {name: value for name, value in os.environ.items() if name != "FLOW_HOME"}
    return subprocess.run(["sh", str(SCRIPT), *args], capture_output=True, text=True, timeout=60, env=env)


@pytest.mark.parametrize("release", RELEASES)
def test_known_release_names_its_commit_and_sums(release):
    commit, count = RELEASES[release]
    result = run("--check", release)
    assert result.returncode == 0, result.stderr
    sums = ROOT / "runs" / f"release_{release.replace('.', '_')}.sha256"
    assert result.stdout.strip() == f"rebuild_release.sh: release {release}, commit {commit}, {count} sums in {sums}"


@pytest.mark.parametrize("args", [["--check", "1.6"], ["1.6"], ["--check", "1.4.2"], ["--check", "1_3"]])
def test_unknown_release_is_refused(args):
    result = run(*args)
    assert result.returncode == 2
    assert f"rebuild_release.sh: no release {args[-1]}" in result.stderr
    assert not (ROOT / "build" / f"rebuild_{args[-1]}").exists()


@pytest.mark.parametrize("args", [[], ["--check"], ["1.3", "1.4"]])
def test_wrong_arguments_are_refused(args):
    result = run(*args)
    assert result.returncode != 0
    assert "usage: scripts/rebuild_release.sh" in result.stderr
