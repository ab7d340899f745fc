"""Bad-input helpers for the simulation checks"""

import os
import pathlib
import re
import stat
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def run_check(script, arguments, path=None, timeout=3600):
    environment = dict(os.environ)
    if path is not None:
        environment["PATH"] = path
    result = subprocess.run([sys.executable, str(ROOT / script)] + [str(argument) for argument in arguments],
                            cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=timeout)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout


def fake_tool(folder, name, body):
    folder.mkdir(parents=True, exist_ok=True)
    tool = folder / name
    tool.write_text("#!/bin/sh\n" + body + "\n")
    tool.chmod(tool.stat().st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)
    return folder


def instance_blocks(lines):
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        end = index
        while not lines[end].rstrip().endswith(");"):
            end += 1
        name = match.group(2)
        yield match.group(1), name[1:] if name.startswith("\\") else name, index, end
        index = end + 1


def set_pin(lines, start, end, pin, value):
    pattern = re.compile(r"\.%s\((\\\S+ |[^()]*)\)" % pin)
    for index in range(start, end + 1):
        changed, count = pattern.subn(".%s(%s)" % (pin, value), lines[index])
        if count:
            lines[index] = changed
            return True
    return False


def expect(results, name, status, last, words, output="", details=()):
    good = status != 0 and last.startswith("FAIL") and all(word in last for word in words)
    missing = [detail for detail in details if detail not in output]
    results.append(good and not missing)
    print("%s %s: exit %d, %s" % ("ok  " if good and not missing else "MISS", name, status, last), flush=True)
    for detail in missing:
        print("     %r not reported" % detail, flush=True)
