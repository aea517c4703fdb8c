import json
import os
import queue
import shutil
import signal
import subprocess
import tempfile
import threading
import time
from pathlib import Path

TCL = Path(__file__).resolve().parent / "tcl"
PREFIX = "@@teco "
LOAD_SECONDS = 1800.0
REQUEST_SECONDS = 600.0
CLOSE_SECONDS = 30.0
# Threads per worker at most; measured up to three on the full-size block
WORKER_THREADS_MAX = 4


class WorkerError(Exception):
    """A worker died, did not answer in time, or answered with an error where none was allowed."""


SPECIAL = set(' \t\n;$[]{}"\\#')


def tcl_word(text):
    """One word of a Tcl command, quoted where the text holds characters that Tcl treats specially."""
    text = str(text)
    if text and not SPECIAL & set(text):
        return text
    if not any(char in text for char in '{}\\\n'):
        return "{" + text + "}"
    return '"' + "".join("\\" + char if char in '\\$[]"' else char for char in text).replace("\n", "\\n") + '"'


def tcl_element(text):
    """One element of a Tcl list, with every special character escaped."""
    text = str(text)
    if not text:
        return "{}"
    return "".join("\\n" if char == "\n" else "\\" + char if char in SPECIAL else char for char in text)


def tcl_words(items):
    """A Tcl list, as a list string."""
    return " ".join(tcl_element(item) for item in items)


def tcl_list(items):
    """A Tcl list as one word of a command."""
    return tcl_word(tcl_words(items))


class Worker:
    """One openroad process that holds one scene and answers the line protocol of worker.tcl."""

    def __init__(self, name, odb, liberty, sdc, spef, mode, corner, fillers=(), log_path=None,
                 load_seconds=LOAD_SECONDS, request_seconds=REQUEST_SECONDS, openroad="openroad", threads=1):
        self.name = name
        self.threads = max(1, int(threads))
        self.request_seconds = request_seconds
        self.load_seconds = load_seconds
        self.log_path = Path(log_path) if log_path else None
        self.folder = Path(tempfile.mkdtemp(prefix=f"teco-{name.replace(':', '-')}-"))
        self.replies = queue.Queue()
        self.closed = False
        self.loaded = None
        self.started = time.monotonic()
        sdc = [sdc] if isinstance(sdc, (str, Path)) else list(sdc)
        environment = dict(os.environ)
        environment.update({
            "TECO_ODB": str(odb), "TECO_LIBERTY": tcl_words(liberty), "TECO_SDC": tcl_words(sdc),
            "TECO_SPEF": str(spef), "TECO_MODE": mode, "TECO_CORNER": corner,
            "TECO_FILLERS": tcl_words(fillers), "TMPDIR": str(self.folder)})
        if self.log_path:
            self.log_path.parent.mkdir(parents=True, exist_ok=True)
            self.log = open(self.log_path, "w", encoding="utf-8", errors="replace")
        else:
            self.log = open(self.folder / "worker.log", "w", encoding="utf-8", errors="replace")
        self.log_lock = threading.Lock()
        command = [openroad, "-no_init", "-no_splash", "-threads", str(self.threads), "-exit", str(TCL / "worker.tcl")]
        try:
            self.process = subprocess.Popen(
                command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                cwd=self.folder, env=environment, text=True, encoding="utf-8", errors="replace", bufsize=1,
                start_new_session=True)
        except OSError as error:
            self.log.close()
            shutil.rmtree(self.folder, ignore_errors=True)
            raise WorkerError(f"{name}: cannot start openroad: {error}") from None
        self.readers = [threading.Thread(target=self._read, args=(self.process.stdout, True), daemon=True),
                        threading.Thread(target=self._read, args=(self.process.stderr, False), daemon=True)]
        for reader in self.readers:
            reader.start()

    # READING
    def _read(self, stream, replies):
        for line in stream:
            line = line.rstrip("\n")
            if replies and line.startswith(PREFIX):
                self.replies.put(line[len(PREFIX):])
            with self.log_lock:
                if not self.log.closed:
                    self.log.write(line + "\n")
                    self.log.flush()
        if replies:
            self.replies.put(None)

    def _reply(self, seconds, what):
        try:
            line = self.replies.get(timeout=seconds)
        except queue.Empty:
            self.kill()
            raise WorkerError(f"{self.name}: no answer to {what} within {seconds:.0f} s") from None
        if line is None:
            code = self.process.wait()
            raise WorkerError(f"{self.name}: worker ended with status {code} during {what}; see {self.log_name()}")
        status, _, text = line.partition(" ")
        try:
            payload = json.loads(text)
        except json.JSONDecodeError as error:
            raise WorkerError(f"{self.name}: unreadable reply to {what}: {error}: {text[:200]}") from None
        if status not in ("ok", "err"):
            raise WorkerError(f"{self.name}: reply status {status} to {what}")
        return status, payload

    def log_name(self):
        return str(self.log_path) if self.log_path else self.log.name

    # PROTOCOL
    def wait_loaded(self):
        """The worker's one reply once its scene is loaded, with its load time."""
        if self.loaded is None:
            status, payload = self._reply(self.load_seconds, "loading")
            if status != "ok":
                raise WorkerError(f"{self.name}: load failed: {payload.get('message')}")
            payload["wall_seconds"] = time.monotonic() - self.started
            self.loaded = payload
        return self.loaded

    def send(self, command):
        if "\n" in command or "\r" in command:
            raise ValueError("a worker command is one line")
        self.wait_loaded()
        if self.process.poll() is not None:
            raise WorkerError(f"{self.name}: worker has ended with status {self.process.returncode}")
        with self.log_lock:
            self.log.write(f"% {command}\n")
        self.sent_at = time.monotonic()
        try:
            self.process.stdin.write(command + "\n")
            self.process.stdin.flush()
        except (BrokenPipeError, OSError) as error:
            raise WorkerError(f"{self.name}: cannot send {command[:60]}: {error}") from None

    def receive(self, command="request", strict=True, seconds=None):
        status, payload = self._reply(seconds or self.request_seconds, command[:60])
        with self.log_lock:
            if not self.log.closed:
                self.log.write(f"%% {time.monotonic() - getattr(self, 'sent_at', time.monotonic()):.3f} s\n")
        if status == "err" and strict:
            raise WorkerError(f"{self.name}: {command[:80]}: {payload.get('message')}")
        if status == "err":
            payload["error"] = True
        return payload

    def call(self, command, strict=True, seconds=None):
        self.send(command)
        return self.receive(command, strict, seconds)

    # ENDING
    def request_quit(self):
        """Closing standard input ends the worker's loop once it has answered what it was sent."""
        try:
            if self.process.poll() is None and not self.process.stdin.closed:
                self.process.stdin.write("q::quit\n")
                self.process.stdin.close()
        except (BrokenPipeError, OSError):
            pass

    def close(self, seconds=CLOSE_SECONDS):
        """Asks the worker to quit, and kills it if it has not within the time given."""
        if self.closed:
            return
        self.closed = True
        self.request_quit()
        try:
            self.process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            self.kill()
        self._finish()

    def kill(self):
        if self.process.poll() is None:
            try:
                os.killpg(self.process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            self.process.wait()
        self.closed = True
        self._finish()

    def _finish(self):
        for reader in self.readers:
            reader.join(timeout=5)
        with self.log_lock:
            if not self.log.closed:
                self.log.close()
        shutil.rmtree(self.folder, ignore_errors=True)


def worker_threads(scenes, cores=None):
    """Timer threads for each worker: the cores this process may use, shared by the scenes, from 1
    to WORKER_THREADS_MAX. The timer's arrival search is threaded by level and gives the same
    figures with any count."""
    if cores is None:
        cores = len(os.sched_getaffinity(0)) if hasattr(os, "sched_getaffinity") else (os.cpu_count() or 1)
    return max(1, min(WORKER_THREADS_MAX, cores // max(1, scenes)))


class Pool:
    """One worker per scene, all loading side by side. Scenes are "mode:corner" names.

    With wait=False the workers load on a thread of their own while the caller goes on, and wait()
    collects them, raising what stopped the load.
    """

    def __init__(self, scenes, config, log_dir=None, jobs=0, request_seconds=REQUEST_SECONDS,
                 load_seconds=LOAD_SECONDS, wait=True):
        self.workers = {}
        self.order = list(scenes)
        self.loaded = {}
        self.lock = threading.Lock()
        self.closing = False
        self.failure = None
        self.loader = None
        self.threads = worker_threads(len(self.order))
        settings = (config, log_dir, jobs, request_seconds, load_seconds)
        if wait:
            self._load(*settings)
        else:
            self.loader = threading.Thread(target=self._load_aside, args=settings, daemon=True)
            self.loader.start()

    def _load(self, config, log_dir, jobs, request_seconds, load_seconds):
        batch = jobs if jobs and jobs > 0 else len(self.order)
        try:
            for first in range(0, len(self.order), batch):
                group = self.order[first:first + batch]
                for scene in group:
                    mode, _, corner = scene.partition(":")
                    log_path = Path(log_dir) / f"{mode}-{corner}.log" if log_dir else None
                    with self.lock:
                        if self.closing:
                            raise WorkerError("the pool was closed while its workers loaded")
                        self.workers[scene] = Worker(
                            scene, config.odb, config.liberty[corner], config.sdc[mode], config.spef[corner], mode,
                            corner, fillers=config.fillers, log_path=log_path, load_seconds=load_seconds,
                            request_seconds=request_seconds, threads=self.threads)
                for scene in group:
                    self.loaded[scene] = self.workers[scene].wait_loaded()
        except BaseException:
            self.close(kill=True)
            raise

    def _load_aside(self, *settings):
        try:
            self._load(*settings)
        except BaseException as error:
            self.failure = error

    def wait(self):
        """Every worker loaded, or the error that stopped one."""
        if self.loader is not None:
            self.loader.join()
            self.loader = None
        if self.failure is not None:
            raise self.failure
        return self.loaded

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close(kill=exception[0] is not None)

    def broadcast(self, command, strict=True):
        """Sends the command to every worker before reading any reply. Every reply is read before an
        error is raised, so no answer is left behind for the next request."""
        for scene in self.order:
            self.workers[scene].send(command)
        replies = {scene: self.workers[scene].receive(command, strict=False) for scene in self.order}
        if strict:
            self._raise_errors({scene: [reply] for scene, reply in replies.items()}, command)
        return replies

    def scatter(self, commands, strict=True):
        """Scene-specific command lists; each worker gets its whole list before any reply is read."""
        for scene in self.order:
            for command in commands.get(scene, []):
                self.workers[scene].send(command)
        replies = {scene: [self.workers[scene].receive(command, strict=False) for command in commands.get(scene, [])]
                   for scene in self.order if scene in commands}
        if strict:
            self._raise_errors(replies, "scattered commands")
        return replies

    @staticmethod
    def _raise_errors(replies, command):
        errors = [f"{scene}: {reply.get('message')}" for scene, items in replies.items() for reply in items
                  if reply.get("error")]
        if errors:
            raise WorkerError(f"{command[:80]}: " + "; ".join(errors))

    def call(self, scene, command, strict=True):
        if scene not in self.workers:
            raise WorkerError(f"no worker for scene {scene}")
        return self.workers[scene].call(command, strict)

    def close(self, kill=False):
        """Quits every worker, all asked before any is waited for; kill ends them at once."""
        with self.lock:
            self.closing = True
            workers = list(self.workers.values())
        if kill:
            for worker in workers:
                worker.kill()
            return
        for worker in workers:
            worker.request_quit()
        for worker in workers:
            worker.close()
