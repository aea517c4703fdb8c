import argparse
import os
import shutil
import sys
import tempfile
import time
import traceback
from pathlib import Path

from teco import __version__, checks, config as config_io, report
from teco.config import InputError


class UsageError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise UsageError(message)


def parser():
    top = Parser(prog="python3 -m teco", description="Post-route timing ECO for ASAP7 blocks")
    top.add_argument("--version", action="version", version=f"teco {__version__}")
    commands = top.add_subparsers(dest="command", required=True, parser_class=Parser)
    run = commands.add_parser("run", help="repair a block and write the change list, ECO DEF and report")
    run.add_argument("config")
    run.add_argument("--out", default="teco_out")
    run.add_argument("--minutes", type=float)
    run.add_argument("--jobs", type=int)
    check = commands.add_parser("check", help="run the input checks alone")
    check.add_argument("config")
    check.add_argument("--jobs", type=int)
    replay = commands.add_parser("replay", help="apply a change list to a fresh copy of the start database")
    replay.add_argument("config")
    replay.add_argument("changes")
    replay.add_argument("out_odb")
    return top


def main(argv=None):
    try:
        options = parser().parse_args(argv)
    except UsageError as error:
        print(f"teco: input error: command line: {error}", file=sys.stderr)
        return 2
    try:
        if options.command == "check":
            return command_check(options)
        if options.command == "replay":
            return command_replay(options)
        return command_run(options)
    except InputError as error:
        print(f"teco: input error: {error}", file=sys.stderr)
        return 2


def jobs_of(options):
    if options.jobs is not None and options.jobs < 1:
        raise InputError(f"option --jobs {options.jobs}: must be at least 1")
    return options.jobs or min(6, os.cpu_count() or 1)


# CHECK
def command_check(options):
    jobs = jobs_of(options)
    config = config_io.load(options.config, jobs=jobs)
    with tempfile.TemporaryDirectory(prefix="teco-check-") as scratch:
        dump, _ = checks.run_all(config, scratch, jobs)
    print(f"teco: inputs of {options.config} pass every check ({len(dump['insts'])} instances, "
          f"{len(config.scenes)} scenes)")
    return 0


# REPLAY
def command_replay(options):
    from teco import replay
    config = config_io.load(options.config)
    changes = Path(options.changes)
    if not changes.is_file():
        raise InputError(f"change list {changes}: file not found")
    out = Path(options.out_odb).resolve()
    if out in {Path(path).resolve() for path in config.inputs}:
        raise InputError(f"replay output {out} is an input of the run")
    status = replay.main([str(config.odb), str(changes), str(out), "--fillers", *config.fillers])
    return 0 if status == 0 else 3


# RUN
def command_run(options):
    started = time.monotonic()
    jobs = jobs_of(options)
    if options.minutes is not None and options.minutes <= 0:
        raise InputError(f"option --minutes {options.minutes}: must be positive")
    config = config_io.load(options.config, minutes=options.minutes, jobs=jobs, out=options.out)
    out = Path(options.out).resolve()
    inputs = {Path(path).resolve() for path in config.inputs}
    if out in inputs or any(out in path.parents for path in inputs):
        raise InputError(f"option --out {out}: would write over an input")
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=f".{out.name}.", dir=out.parent))
    scratch = Path(tempfile.mkdtemp(prefix="teco-run-"))
    try:
        status = run(config, staging, scratch, jobs, started)
    except InputError:
        discard(staging)
        raise
    except BaseException as error:
        discard(staging)
        if isinstance(error, KeyboardInterrupt):
            print("teco: stopped", file=sys.stderr)
        else:
            print(f"teco: run failed: {error}", file=sys.stderr)
            traceback.print_exc(file=sys.stderr)
        return 3
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    if status != 0:
        discard(staging)
        return status
    publish(staging, out)
    print(f"teco: outputs in {out}")
    return 0


def discard(folder):
    shutil.rmtree(folder, ignore_errors=True)


def publish(staging, out):
    """Swap the finished folder in for any earlier output, in two renames."""
    old = None
    staging.chmod(0o755)
    if out.exists():
        old = out.parent / f".{out.name}.old.{os.getpid()}"
        out.rename(old)
    staging.rename(out)
    if old is not None:
        shutil.rmtree(old, ignore_errors=True)


def run(config, staging, scratch, jobs, started):
    from teco import engine as engine_io, parasitics, placement as placement_io, workers

    seconds = {}

    # LOAD
    # The workers only read the inputs, so they load while the checks run, and an input that fails
    # a check ends them before they are used.
    pool = workers.Pool(config.scene_names(), config, log_dir=staging / "workers", jobs=jobs, wait=False)
    log = None
    try:
        dump, liberty = checks.run_all(config, scratch, jobs)
        log = open(staging / "teco.log", "w")
        log.write(f"workers {len(pool.order)}, {pool.threads} timer threads each\n")
        estimators = {corner: parasitics.Estimator(corner) for corner in sorted(config.spef)}
        model = parasitics.ParasiticModel(dump, {corner: str(path) for corner, path in sorted(config.spef.items())},
                                          estimators, liberty.pin_cap)
        fits = model.calibrate(jobs)
        for corner, fit in sorted(fits.items()):
            log.write(f"estimator {corner} {fit}\n")
        placement = placement_io.Placement.from_dump(
            dump, config.cap_sites, config.window_rows, config.window_um,
            extra_immovable=dont_touch_cells(dump, config))
        pool.wait()
        engine = engine_io.Engine(config, dump, pool, placement, model, log=log, started=started)
        seconds["load"] = time.monotonic() - started

        # PASSES
        engine.run()
        for name, value in engine.seconds.items():
            seconds[name] = value

        # OUTPUTS
        begun = time.monotonic()
        engine.changes.write(staging / "changes.tcl")
        pool.call(def_scene(config), f"q::write_def {engine_io.changes.tcl_word(str(staging / 'eco.def'))}")
        seconds["write"] = time.monotonic() - begun
        seconds["total"] = time.monotonic() - started
        document = report.build(engine, seconds, {corner: fits[corner] for corner in sorted(fits)})
        report.write_json(document, staging / "report.json")
        report.write_text(document, staging / "report.txt")
    except BaseException:
        pool.close(kill=True)
        raise
    finally:
        if log is not None:
            log.close()
    pool.close()
    return 0


def dont_touch_cells(dump, config):
    """Cells on dont-touch or clock nets, which the legalizer must hold where they are."""
    names = set(config.dont_touch_nets)
    held = set()
    for net in dump["nets"]:
        if net["name"] in names or {"dont_touch", "clock"} & set(net.get("flags", [])):
            held.update(pin["inst"] for pin in net.get("pins", []) if pin.get("inst") is not None)
    return held


def def_scene(config):
    """The scene of the typical corner writes the DEF; every worker holds the same database."""
    scenes = config.scene_names()
    for scene, (_, corner) in zip(scenes, config.scenes):
        if corner.lower().startswith(("tt", "typ", "nom")):
            return scene
    return scenes[0]


if __name__ == "__main__":
    sys.exit(main())
