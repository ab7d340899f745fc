# Shared steps of the measurement bad-input tests

import json
import os
import subprocess
import sys
import tempfile
import threading

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESULTS = os.path.join(PROJECT, "build/flow/results/sky130hd/pangani_prd/base")


class BadInputTest:
    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.passed = 0
        self.scratch = tempfile.mkdtemp(prefix=f"{name}_")

    def path(self, name):
        return os.path.join(self.scratch, name)

    def expect_fail(self, label, script, arguments, reason, timeout_s=600):
        """Run a measurement on a bad input; it must end with its FAIL line, exit nonzero and record FAIL."""
        figure_file = self.path(f"{label.replace(' ', '_')}.json")
        command = [sys.executable, os.path.join(PROJECT, "checks", script)] + arguments + ["--json", figure_file]
        print(f"{self.name}: {label}: {' '.join(command[1:])}", flush=True)

        # Pass the script's lines on as they come, since a gate-level run takes many minutes
        output = []
        timed_out = threading.Event()
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True, cwd=PROJECT)

        def stop():
            timed_out.set()
            child.kill()

        timer = threading.Timer(timeout_s, stop)
        timer.start()
        for line in child.stdout:
            if line.strip():
                output.append(line.strip())
                print(f"    {line.rstrip()}", flush=True)
        status = child.wait()
        timer.cancel()
        if timed_out.is_set():
            output = []
            status = None
        last = output[-1] if output else "(no output)"
        print(f"{self.name}: {label}: exit {status}, last line: {last}", flush=True)
        verdict = None
        if os.path.isfile(figure_file):
            with open(figure_file) as handle:
                verdict = json.load(handle).get("verdict")
        measurement = script.removesuffix(".py")
        ok = (status not in (0, None) and last.startswith(f"FAIL {measurement} ") and reason in last
              and verdict == "FAIL")
        self.item(label, ok, f"expected FAIL with '{reason}'")
        return output

    def item(self, label, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {self.name}: {label}" + ("" if ok else f": {detail}"), flush=True)

    def require(self, *paths):
        missing = [path for path in paths if not os.path.isfile(path)]
        for path in missing:
            self.item(f"input {os.path.relpath(path, PROJECT)}", False, "missing, so the test cannot run")
        return not missing

    def openroad(self, code, *arguments):
        """Run a short odb snippet under openroad -python."""
        snippet = self.path("snippet.py")
        with open(snippet, "w") as handle:
            handle.write(code)
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", snippet] + list(arguments),
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:], flush=True)
        else:
            # Show what the snippet did
            for line in result.stdout.splitlines():
                if line.strip() and not line.startswith("["):
                    print(f"{self.name}: {line.strip()}", flush=True)
        return result.returncode == 0

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed or not self.passed else 0)
