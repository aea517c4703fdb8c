import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FROZEN = ("tests/cases/pktbuf/rtl", "tests/cases/pktbuf/flow")


# HELPERS
def run_check(root, *options):
    return subprocess.run([sys.executable, str(root / "freeze" / "check.py"), *options],
                          capture_output=True, text=True, timeout=300)


def frozen_files(root):
    return sorted(path for folder in FROZEN for path in (root / folder).rglob("*") if path.is_file())


@pytest.fixture
def tree(tmp_path):
    """Copy of the frozen folders and the check, with a hash list of the copy as it stands."""
    copy = tmp_path / "tree"
    shutil.copytree(ROOT / "freeze", copy / "freeze",
                    ignore=shutil.ignore_patterns("*.sha256", "__pycache__"))
    for folder in FROZEN:
        shutil.copytree(ROOT / folder, copy / folder)
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(copy).as_posix()}"
             for path in frozen_files(copy)]
    assert len(lines) > 5
    (copy / "freeze" / "pktbuf.sha256").write_text("\n".join(lines) + "\n")
    return copy


# COMMITTED TREE
def test_self_test_passes_on_the_committed_tree():
    run = run_check(ROOT, "--self-test")
    assert run.returncode == 0, run.stdout + run.stderr


def test_committed_tree_matches_its_hash_lists():
    run = run_check(ROOT)
    assert run.returncode == 0, run.stdout + run.stderr


# COPIES
def test_unchanged_copy_passes(tree):
    run = run_check(tree)
    assert run.returncode == 0, run.stdout + run.stderr


@pytest.mark.parametrize("folder", FROZEN)
def test_one_changed_frozen_file_fails(tree, folder):
    victim = sorted(path for path in (tree / folder).rglob("*") if path.is_file())[-1]
    text = victim.read_bytes()
    victim.write_bytes(text[:-1] + (b"#" if text[-1:] != b"#" else b" "))
    assert len(victim.read_bytes()) == len(text)
    run = run_check(tree)
    assert run.returncode != 0
    assert victim.name in run.stdout + run.stderr


def test_extra_unlisted_file_in_a_frozen_folder_fails(tree):
    extra = tree / FROZEN[0] / "pktbuf_spare.sv"
    extra.write_text("module pktbuf_spare;\nendmodule\n")
    run = run_check(tree)
    assert run.returncode != 0
    assert extra.name in run.stdout + run.stderr


def test_extra_file_in_a_nested_frozen_folder_fails(tree):
    extra = tree / FROZEN[1] / "extra" / "override.tcl"
    extra.parent.mkdir()
    extra.write_text("set ::env(PLACE_DENSITY) 0.9\n")
    run = run_check(tree)
    assert run.returncode != 0


def test_removed_frozen_file_fails(tree):
    victim = frozen_files(tree)[0]
    victim.unlink()
    run = run_check(tree)
    assert run.returncode != 0
    assert victim.name in run.stdout + run.stderr


def test_copy_without_a_hash_list_fails(tree):
    (tree / "freeze" / "pktbuf.sha256").unlink()
    run = run_check(tree)
    assert run.returncode != 0
