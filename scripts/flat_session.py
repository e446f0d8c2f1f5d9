"""Timing sessions on the flat design of both levels."""

import os
import re
import shlex
import subprocess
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


def lines(log, prefix):
    """Lines of a session's log that begin with the prefix."""
    return [line.rstrip("\n") for line in open(log) if line.startswith(prefix)]
