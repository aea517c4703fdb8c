import random
import re
import subprocess
import threading
import time
from pathlib import Path
from types import SimpleNamespace

import pytest

from teco import checks, config as config_io, parasitics, workers
from teco.spef import canonical

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "tiny"


# NAMES
def test_canonical_drops_escapes_as_the_template_did():
    pattern = re.compile(r"\\(.)")
    generator = random.Random(3)
    alphabet = "ab[]$/\\\\\\.\n_0"
    for _ in range(3000):
        name = "".join(generator.choice(alphabet) for _ in range(generator.randint(0, 14)))
        assert canonical(name) == pattern.sub(r"\1", name), repr(name)


# WORKERS LOADING ASIDE
class FakeWorker:
    """Stands in for an openroad worker; loads for a set time, or fails."""

    started = []
    seconds = 0.3
    failing = set()

    def __init__(self, name, *args, **options):
        self.name = name
        self.killed = False
        self.ready = threading.Event()
        FakeWorker.started.append(self)
        threading.Timer(self.seconds, self.ready.set).start()

    def wait_loaded(self):
        self.ready.wait()
        if self.killed:
            raise workers.WorkerError(f"{self.name}: killed while loading")
        if self.name in self.failing:
            raise workers.WorkerError(f"{self.name}: load failed")
        return {"loaded": True, "scene": self.name}

    def kill(self):
        self.killed = True
        self.ready.set()

    def request_quit(self):
        pass

    def close(self):
        self.killed = True


SCENES = ["func:SS", "func:TT", "func:FF", "derived:SS", "derived:TT", "derived:FF"]
CONFIG = SimpleNamespace(odb="x.odb", liberty={corner: [] for corner in ("SS", "TT", "FF")},
                         sdc={"func": "f.sdc", "derived": "d.sdc"},
                         spef={corner: f"{corner}.spef" for corner in ("SS", "TT", "FF")}, fillers=[])


@pytest.fixture
def fake(monkeypatch):
    FakeWorker.started = []
    FakeWorker.failing = set()
    monkeypatch.setattr(workers, "Worker", FakeWorker)
    return FakeWorker


def test_pool_loads_aside_in_batches(fake):
    begun = time.monotonic()
    pool = workers.Pool(SCENES, CONFIG, jobs=4, wait=False)
    assert time.monotonic() - begun < 0.2
    assert set(pool.wait()) == set(SCENES)
    assert time.monotonic() - begun >= 2 * fake.seconds
    assert [worker.name for worker in fake.started] == SCENES
    pool.close()


def test_pool_failure_is_raised_by_wait_and_ends_every_worker(fake):
    fake.failing = {"func:TT"}
    pool = workers.Pool(SCENES, CONFIG, jobs=4, wait=False)
    with pytest.raises(workers.WorkerError, match="func:TT"):
        pool.wait()
    assert len(fake.started) == 4
    assert all(worker.killed for worker in fake.started)


def test_pool_closed_while_loading_starts_no_further_batch(fake):
    pool = workers.Pool(SCENES, CONFIG, jobs=2, wait=False)
    time.sleep(0.05)
    pool.close(kill=True)
    with pytest.raises(workers.WorkerError):
        pool.wait()
    time.sleep(2 * fake.seconds)
    assert len(fake.started) == 2
    assert all(worker.killed for worker in fake.started)


def test_pool_that_waits_loads_before_it_returns(fake):
    pool = workers.Pool(SCENES[:2], CONFIG, jobs=0)
    assert set(pool.loaded) == set(SCENES[:2])
    assert pool.wait() == pool.loaded


# CALIBRATION
@pytest.fixture(scope="module")
def tiny_dump(tmp_path_factory):
    done = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=3600)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stderr[-2000:]}")
    config = config_io.load(CASE / "teco.toml")
    dump = checks.make_dump(config, tmp_path_factory.mktemp("dump"))
    return config, dump, checks.LibertyIndex(config, 1)


def fitted_model(config, dump, liberty, jobs):
    estimators = {corner: parasitics.Estimator(corner) for corner in sorted(config.spef)}
    model = parasitics.ParasiticModel(dump, {corner: str(path) for corner, path in sorted(config.spef.items())},
                                      estimators, liberty.pin_cap)
    return model, model.calibrate(jobs)


def test_corners_fitted_side_by_side_match_one_by_one(tiny_dump):
    config, dump, liberty = tiny_dump
    serial, serial_fits = fitted_model(config, dump, liberty, 1)
    forked, forked_fits = fitted_model(config, dump, liberty, 2)
    assert forked_fits == serial_fits
    for corner in serial.estimators:
        assert vars(forked.estimators[corner]) == vars(serial.estimators[corner])
        assert forked.estimators[corner].fitted

    # The profiles the forked fit left behind are made again on demand, with the same result
    nets = sorted(net for net, pins in serial._start_pins.items() if 2 <= len(pins) <= 8)[:50]
    for corner in serial.estimators:
        for net in nets:
            assert forked._start_profile(net, corner) == serial._start_profile(net, corner)
