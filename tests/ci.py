import concurrent.futures
import os
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"
MISSES = ROOT / "tests" / "ci_known_misses.txt"


@dataclass
class Step:
    name: str
    command: list[str]
    after: list[str] = field(default_factory=list)
    minutes: int = 60


STEPS = [
    Step("unit", [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/unit"], minutes=30),
    Step("freeze", [sys.executable, "freeze/check.py"], minutes=2),
    Step("freeze_fails_on_change", [sys.executable, "freeze/check.py", "--self-test"], minutes=2),
    Step("bench_small", ["tests/cases/pktbuf/tb/run.sh", "small"], minutes=10),
    Step("bench_full", ["tests/cases/pktbuf/tb/run.sh", "full"], minutes=15),
    Step("bench_q34", ["tests/cases/pktbuf/tb/run.sh", "q34"], minutes=15),
    Step("bench_hdrparse", ["tests/cases/hdrparse/tb/run.sh"], minutes=10),
    Step("flow_small", ["make", "pktbuf_small-spef"], minutes=60),
    # The reduced block runs with its tightened sign-off overlay, so that the DRV and hold passes
    # and inserted cells act in CI. Its no-edit rerun is the reduced block's own.
    Step("judge_start_small", ["make", "pktbuf_small_tight-judge-start"], after=["flow_small"], minutes=15),
    Step("worker_match_small", ["make", "pktbuf_small_tight-worker-match"], after=["flow_small"], minutes=15),
    # The tool runs while the start is judged. Its step stops short of the bars, whose make target
    # would judge the start too, in the stage folder that judge_start_small is writing. TECO_MINUTES
    # is part of the tool stage's key, so bars_small passes the same value.
    Step("eco_small", ["make", "-j3", "TECO_MINUTES=8", "pktbuf_small_tight-judge-eco",
                       "pktbuf_small_tight-judge-reference"], after=["flow_small"], minutes=45),
    Step("bars_small", ["make", "TECO_MINUTES=8", "pktbuf_small_tight-bars"],
         after=["judge_start_small", "eco_small"], minutes=5),
    Step("faults", [sys.executable, "tests/faults/run.py"], after=["flow_small"], minutes=20),
]


def listed_misses():
    misses = {}
    if MISSES.exists():
        for line in MISSES.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                misses[name] = reason.strip()
    return misses


def run_step(step, done, lock):
    for name in step.after:
        done[name].wait()
    with lock:
        blocked = [name for name in step.after if results.get(name, (1,))[0] != 0]
    log = LOGS / f"{step.name}.log"
    if blocked:
        log.write_text(f"not run: {', '.join(blocked)} failed\n")
        return step.name, 1, 0.0, f"not run, {', '.join(blocked)} failed"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(step.command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=step.minutes * 60).returncode
            note = ""
        except subprocess.TimeoutExpired:
            status, note = 1, f"timed out after {step.minutes} min"
    return step.name, status, time.monotonic() - start, note


results = {}


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    steps = [step for step in STEPS if not only or step.name in only]
    misses = listed_misses()
    done = {step.name: threading.Event() for step in STEPS}
    for step in STEPS:
        if step not in steps:
            results[step.name] = (0, 0.0, "not selected")
            done[step.name].set()
    lock = threading.Lock()
    wall = time.monotonic()
    failed = passed = listed = 0

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(steps)) as pool:
        futures = {pool.submit(run_step, step, done, lock): step for step in steps}
        for future in concurrent.futures.as_completed(futures):
            name, status, seconds, note = future.result()
            with lock:
                results[name] = (status, seconds, note)
            done[name].set()
            if status == 0:
                verdict = "pass"
                passed += 1
            elif name in misses:
                verdict = f"listed miss ({misses[name]})"
                listed += 1
            else:
                verdict = "FAIL"
                failed += 1
            print(f"ci: {name:24s} {verdict:8s} {seconds / 60:6.1f} min {note}", flush=True)
            if status != 0:
                tail = (LOGS / f"{name}.log").read_text(errors="replace").splitlines()[-25:]
                for line in tail:
                    print(f"    {line}")

    print(f"ci: {passed} passed, {failed} failed, {listed} listed misses, "
          f"wall time {(time.monotonic() - wall) / 60:.1f} min, {os.cpu_count()} cores")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
