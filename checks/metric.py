# Verdict and figure file for the measurement scripts

import argparse
import json
import os
import signal
import subprocess
import sys
import threading
import time


class Miss(Exception):
    """A measurement that cannot be made: a missing file, tool output or report section."""


class Measurement:
    def __init__(self, name, unit, target):
        self.name = name
        self.unit = unit
        self.target = target
        self.json_path = None
        self.details = {}
        self.started = time.time()

    def note(self, text):
        print(f"{self.name}: {text}", flush=True)

    def finish(self, passed, figure, reason=""):
        verdict = "PASS" if passed else "FAIL"
        shown = "none" if figure is None else figure
        record = {
            "name": self.name,
            "verdict": verdict,
            "figure": figure,
            "unit": self.unit,
            "target": self.target,
            "reason": reason,
            "seconds": round(time.time() - self.started, 1),
            "details": self.details,
        }
        if self.json_path:
            try:
                directory = os.path.dirname(os.path.abspath(self.json_path))
                os.makedirs(directory, exist_ok=True)
                with open(self.json_path, "w") as handle:
                    json.dump(record, handle, indent=2)
                    handle.write("\n")
            except OSError as error:
                verdict = "FAIL"
                passed = False
                reason = f"{reason}; " if reason else ""
                reason += f"cannot write {self.json_path}: {error.strerror}"
        line = f"{verdict} {self.name} {shown}"
        if not passed:
            line += f" {reason}"
        print(line, flush=True)
        sys.exit(0 if passed else 1)


def run(measurement, parser, body):
    """Parse the arguments and run body(arguments), turning every error into a FAIL line."""
    try:
        arguments = parser.parse_args()
    except SystemExit as exit_status:
        if exit_status.code == 0:
            raise
        measurement.finish(False, None, "bad command line")
    measurement.json_path = arguments.json
    try:
        body(arguments)
    except SystemExit:
        raise
    except Miss as miss:
        measurement.finish(False, None, str(miss))
    except Exception as error:
        measurement.finish(False, None, f"crashed: {error!r}")
    measurement.finish(False, None, "ended without a verdict")


def parser_for(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--json", required=True, help="figure file to write")
    return parser


def inside_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


def relaunch_in_openroad(measurement, timeout_s):
    """Run this script again under openroad -python, and fail on a crash or a time-out."""
    if inside_openroad():
        return
    json_path = None
    if "--json" in sys.argv[:-1]:
        json_path = sys.argv[sys.argv.index("--json") + 1]
    measurement.json_path = json_path
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(sys.argv[0])] + sys.argv[1:]
    measurement.note(f"running under {command[0]}, time-out {timeout_s} s")
    try:
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 start_new_session=True)
    except OSError as error:
        measurement.finish(False, None, f"cannot start openroad: {error.strerror}")
    verdict = None
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        os.killpg(child.pid, signal.SIGKILL)

    timer = threading.Timer(timeout_s, stop)
    timer.start()
    for line in child.stdout:
        print(line, end="", flush=True)
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL") and words[1] == measurement.name:
            verdict = words[0]
    status = child.wait()
    timer.cancel()
    if timed_out.is_set():
        measurement.finish(False, None, f"openroad timed out after {timeout_s} s")
    if verdict is None:
        measurement.finish(False, None, f"openroad ended with status {status} and no verdict")
    sys.exit(0 if verdict == "PASS" and status == 0 else 1)
