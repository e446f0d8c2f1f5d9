"""Timing sessions on the flat design of both levels."""

import os
import re
import shlex
import subprocess
import time
from pathlib import Path


def block_instances(netlist, block):
    """Names of the block's instances in the top's netlist."""
    text = Path(netlist).read_text()
    return [name.lstrip("\\") for name in re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M)]


def start(tool, script, log, settings):
    """Start a session of the timing tool on a script, with its settings in the environment."""
    environment = dict(os.environ)
    environment.update({key: " ".join(value) if isinstance(value, list) else str(value) for key, value in settings.items()})
    return subprocess.Popen(shlex.split(tool) + [script], stdout=open(log, "w"), stderr=subprocess.STDOUT,
                            env=environment)


def run_sessions(tool, script, sessions, limit=4, timeout=None):
    """Run sessions of the timing tool, at most limit at once, and return the exit status of each.

    sessions maps a name to its log and settings. A session that outlasts timeout seconds is killed
    and gets the status None.
    """
    waiting = list(sessions.items())
    running = {}
    statuses = {}
    begin = time.time()
    while waiting or running:
        while waiting and len(running) < limit:
            name, (log, settings) = waiting.pop(0)
            running[name] = (start(tool, script, log, settings), time.time())
            print(f"{name}: session started, log in {log}", flush=True)
        time.sleep(0.5)
        for name, (process, started) in list(running.items()):
            status = process.poll()
            if status is None and timeout and time.time() - started > timeout:
                process.kill()
                process.wait()
                print(f"{name}: session killed after {timeout:.0f} s", flush=True)
            elif status is not None:
                print(f"{name}: session ended with status {status} after {time.time() - started:.0f} s "
                      f"({time.time() - begin:.0f} s from the first start)", flush=True)
            else:
                continue
            statuses[name] = status
            del running[name]
    return statuses


def lines(log, prefix):
    """Lines of a session's log that begin with the prefix."""
    return [line.rstrip("\n") for line in open(log) if line.startswith(prefix)]
